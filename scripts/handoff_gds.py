#!/usr/bin/env python3
"""Reads the hand-off GDS back as a chip's merge would take it.

Usage: handoff_gds.py TOP.gds WIDTHxHEIGHT
"""
import sys

import klayout.db as db


def result(ok, name, text):
    print("%s  handoff/gds/%s: %s" % ("PASS" if ok else "FAIL", name, text))
    return ok


def main():
    path, outline = sys.argv[1], sys.argv[2]
    width, height = (float(value) for value in outline.split("x"))
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        result(False, "read", str(error).splitlines()[0])
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    ok = result(tops == ["cody_lss"], "top", "top cells %s" % tops)
    if "cody_lss" not in tops:
        return 1
    top = layout.cell("cody_lss")
    box = top.dbbox()
    ok &= result(box.left >= -0.001 and box.bottom >= -0.001 and abs(box.right - width) < 0.001
                 and abs(box.top - height) < 0.001, "outline",
                 "%.3f x %.3f um from (%.3f, %.3f), die %s um" % (box.width(), box.height(), box.left, box.bottom,
                                                                    outline))
    partition = layout.cell("lss_part")
    copies = 0 if partition is None else sum(1 for inst in top.each_inst() if inst.cell_index == partition.cell_index())
    layers = 0
    if partition is not None:
        layers = sum(1 for layer in layout.layer_indexes() if not partition.begin_shapes_rec(layer).at_end())
    ok &= result(copies == 4 and layers > 0, "partitions",
                 "%d instances of lss_part, shapes on %d layers" % (copies, layers))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
