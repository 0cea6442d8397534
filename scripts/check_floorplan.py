#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan rules of its level.

Usage: check_floorplan.py LEVEL PLACED.def LEF... [--synth SYNTHESIZED.v]

Prints one line for each rule and exits 1 if any fails, or if the files
cannot be read.
"""
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
BUFFERS = re.compile(r"^(CK)?(BUF|HB)\w*_ASAP7")
INVERTERS = re.compile(r"^(CK)?INV\w*_ASAP7")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        box = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
        self.die = [v / self.units for v in box]
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        self.core = [min(int(r[0]) for r in rows) / self.units, min(int(r[1]) for r in rows) / self.units,
                     max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / self.units,
                     max(int(r[1]) for r in rows) / self.units + 0.27]
        self.cells = {}
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match[3])
            location = (int(place[1]) / self.units, int(place[2]) / self.units, place[3]) if place else None
            self.cells[self._name(match[1])] = (match[2], location)
        self.pins = {}
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", self._section(text, "PINS"), re.M | re.S):
            layer = re.search(r"LAYER (\S+)", match[3])
            place = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", match[3])
            self.pins[match[1]] = (layer[1] if layer else None,
                                   (int(place[1]) / self.units, int(place[2]) / self.units) if place else None)
        self.nets = {}
        self.net_of = {}
        for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", self._section(text, "NETS"), re.M):
            terms = [tuple(term.split()) for term in re.findall(r"\( ([^)]*) \)", match[2])]
            terms = [(self._name(inst), pin) for inst, pin in terms]
            self.nets[match[1]] = terms
            for term in terms:
                self.net_of[term] = match[1]

    @staticmethod
    def _section(text, name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        end = re.search(rf"^END {name}", text, re.M)
        if not start or not end:
            raise ValueError(f"the DEF has no {name} section")
        return text[start.end():end.start()]

    @staticmethod
    def _name(name):
        return name.replace("\\", "")

    def master(self, inst):
        return self.cells[inst][0]

    def loads(self, net):
        """The input pins that a net reaches through buffers and pairs of inverters."""
        found, waiting, seen = [], [(net, 0)], set()
        while waiting:
            net, inverted = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inverted))
                elif BUFFERS.match(self.master(inst)) and pin == "A":
                    waiting.append((self.net_of.get((inst, "Y")), inverted))
                elif INVERTERS.match(self.master(inst)) and pin == "A":
                    waiting.append((self.net_of.get((inst, "Y")), 1 - inverted))
                elif pin not in ("Y",) and not (pin == "QN" and inst != "PIN"):
                    found.append((inst, pin, inverted))
        return found


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        self.failed += not passed


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def box_of(design, sizes, inst):
    master, (x, y, orient) = design.cells[inst]
    width, height = sizes[master]
    return (x, y, x + width, y + height)


def check_scan(design, report, chains, first, sizes):
    flops = {inst for inst, (master, _) in design.cells.items() if master.startswith("SDFH")}
    plain = sorted(inst for inst, (master, _) in design.cells.items()
                   if re.match(r"DFF|ASYNC", master) and "_sync." not in inst)
    report.rule("scan/every_flop", not plain, f"{len(plain)} plain flops outside the synchronizers" if plain else
                f"{len(flops)} scan flops")
    enable = {inst for inst, pin, inverted in design.loads(design.net_of.get(("PIN", "scan_en"), "")) if pin == "SE" and not inverted}
    report.rule("scan/enable", flops <= enable, f"{len(flops - enable)} scan flops not on scan_en" if flops - enable else "")
    visited, lengths = set(), []
    for port in range(first, first + chains):
        net, length, ended = design.net_of.get(("PIN", f"scan_in[{port}]")), 0, False
        while net and length <= len(flops):
            loads = design.loads(net)
            inputs = [(inst, pin) for inst, pin, _ in loads if pin == "SI" and inst in flops]
            if any(inst == "PIN" and pin == f"scan_out[{port}]" for inst, pin, _ in loads):
                ended = True
                break
            if len(inputs) != 1 or inputs[0][0] in visited:
                break
            inst = inputs[0][0]
            visited.add(inst)
            length += 1
            net = design.net_of.get((inst, "QN"))
        lengths.append(length)
        report.rule(f"scan/chain_{port}", ended and length > 0, f"{length} flops" + ("" if ended else ", broken"))
    report.rule("scan/all_stitched", visited == flops, f"{len(flops - visited)} scan flops on no chain" if flops - visited else "")
    if lengths and min(lengths):
        report.rule("scan/balance", max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)), f"{min(lengths)} to {max(lengths)} flops")

    # the stitcher cuts the location order evenly
    even = {len(flops) // chains, -(-len(flops) // chains)}
    report.rule("scan/lengths", set(lengths) <= even and sum(lengths) == len(flops),
                f"{len(lengths)} chains of {' or '.join(map(str, sorted(set(lengths))))} flops, {sum(lengths)} of "
                f"{len(flops)} scan flops (even cut: {' or '.join(map(str, sorted(even)))})")

    # every scan_in port starts one chain of this level or reaches a partition
    ports = sorted(int(name[8:-1]) for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name))
    own, through, stray = [], [], []
    for port in ports:
        loads = design.loads(design.net_of.get(("PIN", f"scan_in[{port}]"), ""))
        if any(pin == "SI" and inst in flops for inst, pin, _ in loads):
            own.append(port)
        elif any(inst.startswith("u_part") and pin.startswith("scan_in[") for inst, pin, _ in loads):
            through.append((port, loads))
        else:
            stray.append(port)
    partition_ports = 0
    for port, loads in through:
        inst, pin = f"u_part{port // chains}", f"scan_in[{port % chains}]"
        back = design.loads(design.net_of.get((inst, f"scan_out[{port % chains}]"), ""))
        partition_ports += (inst, pin, 0) in loads and ("PIN", f"scan_out[{port}]", 0) in back
    expected_own = list(range(first, first + chains))
    detail = f"{len(own)} chains of this level on scan_in[{own[0] if own else '-'}] to [{own[-1] if own else '-'}]"
    if first:
        detail += f", {partition_ports} of {first} partition chains joined at the partitions' pins"
    if stray:
        detail += f", {' and '.join(f'scan_in[{port}]' for port in stray)} reaching no chain"
    report.rule("scan/count", own == expected_own and partition_ports == len(through) == first and not stray, detail)


def check_threshold_mix(design, report):
    cells = [master for master, place in design.cells.values() if re.search(r"_ASAP7_75t_\w+$", master)
             and not master.startswith("TAPCELL")]
    share = sum(master.endswith("_SL") for master in cells) / max(1, len(cells))
    report.rule("vt/slvt_share", share <= 0.25, f"{share:.1%} of {len(cells)} cells are SLVT (at most 25%)")


def check_layers(design, report, top_layer):
    allowed = {f"M{n}" for n in range(1, int(top_layer[1:]) + 1)}
    high = sorted(name for name, (layer, _) in design.pins.items() if layer not in allowed and name not in ("VDD", "VSS"))
    report.rule("layers/pins", not high, f"{len(high)} pins above {top_layer}" if high else f"all signal pins on {top_layer} or below")


def keep_outs(design, report, sizes, halo):
    macros = [inst for inst, (master, place) in design.cells.items() if place and master in sizes and sizes[master][0] > 5]
    boxes = [box_of(design, sizes, inst) for inst in macros]
    grown = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes]
    inside = 0
    for inst, (master, place) in design.cells.items():
        if not place or inst in macros or master not in sizes:
            continue
        box = box_of(design, sizes, inst)
        inside += any(overlap(box, other) for other in grown)
    report.rule("keep_outs", inside == 0, f"{inside} cells inside a macro halo of {halo} um" if inside else f"no cell within {halo} um of a macro")


def rows_area(design, sizes, macro_halo):
    core = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
    macros = sum((width + 2 * macro_halo) * (height + 2 * macro_halo) for width, height in
                 (sizes.get(master, (0, 0)) for master, _ in design.cells.values()) if width > 5)
    return core - macros


def utilization(design, sizes, macro_halo):
    cells = sum(width * height for width, height in
                (sizes.get(master, (0, 0)) for master, _ in design.cells.values()) if width <= 5)
    return cells / rows_area(design, sizes, macro_halo)


def synthesized_area(path, sizes):
    area, cells = 0.0, 0
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", open(path).read(), re.M):
        width, height = sizes.get(match[1], (0, 0))
        if 0 < width <= 5:
            area += width * height
            cells += 1
    if not cells:
        raise ValueError(f"{path} holds no cells of the kit")
    return area, cells


def check_partition(design, report, sizes, synthesized):
    width = design.die[2]
    fill = utilization(design, sizes, 2.0)
    report.rule("utilization", 0.55 <= fill <= 0.75, f"{fill:.1%} of the core outside the macro halos, placed")

    # start utilization, synthesized cells over the outline less the register files
    if synthesized:
        area, cells = synthesized_area(synthesized, sizes)
        macros = sum(sizes[master][0] * sizes[master][1] for master, _ in design.cells.values()
                     if sizes.get(master, (0, 0))[0] > 5)
        outline = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
        start = area / (outline - macros)
        rows = area / rows_area(design, sizes, 2.0)
        report.rule("utilization/start", start <= 0.62,
                    f"{start:.1%} of the outline less the register files by {area:,.0f} um2 of {cells:,} synthesized "
                    f"cells (at most 62%), {rows:.1%} of the rows outside the macro halos")
    else:
        report.rule("utilization/start", False, "no synthesized netlist given")
    expected = {"fakeregfile_64x64": "R0", "fakeregfile_128x64": "MY"}
    for inst, (master, place) in design.cells.items():
        if master in expected:
            top = place[1] + sizes[master][1]
            report.rule(f"macros/{inst}", ORIENT.get(place[2]) == expected[master] and design.core[3] - top < 0.5,
                        f"{ORIENT.get(place[2])}, top edge {design.core[3] - top:.2f} um below the core's")
    sides = defaultdict(list)
    misplaced, off_layer = [], []
    for name, (layer, at) in design.pins.items():
        if name in ("VDD", "VSS") or not at:
            continue
        side = "south" if at[1] < 1 else "north" if at[1] > design.die[3] - 1 else "west" if at[0] < 1 else "east"
        sides[side].append(name)
        # in database units, since the pin placer may put a pin on the
        # region's edge, which the floating-point product can miss by a hair
        if re.match(r"(req|tap)_", name) and (
                side != "south" or round(at[0] * design.units) < round(0.55 * width * design.units)):
            misplaced.append(name)
        if layer != "M5":
            off_layer.append(name)
    report.rule("pins/south", set(sides) <= {"south"}, f"{len(sides['south'])} on the south edge"
                + "".join(f", {len(names)} on the {side}" for side, names in sides.items() if side != "south"))
    report.rule("pins/requests", not misplaced, "request and return pins east of 55% of the width"
                + (f"; not: {', '.join(misplaced[:5])}" if misplaced else ""))
    report.rule("pins/layer", not off_layer, "all on M5" + (f"; not: {', '.join(off_layer[:5])}" if off_layer else ""))


def check_top(design, report, sizes):
    width, height = design.die[2], design.die[3]
    report.rule("outline", 1.35 <= width / height <= 1.45, f"{width:.2f} x {height:.2f} um, {width / height:.2f}:1")
    parts = {inst: place for inst, (master, place) in design.cells.items() if master == "lss_part"}
    expected = {"u_part0": ("R0", "north", "west"), "u_part1": ("MY", "north", "east"),
                "u_part2": ("MX", "south", "west"), "u_part3": ("R180", "south", "east")}
    for inst, (orient, band, side) in expected.items():
        place = parts.get(inst)
        found = place and ORIENT.get(place[2]) == orient and (place[1] > height / 2) == (band == "north") and \
            (place[0] < width / 2) == (side == "west")
        report.rule(f"partitions/{inst}", bool(found), f"{ORIENT.get(place[2]) if place else 'missing'}, {band} {side}")
    for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
        if west in parts and east in parts:
            gap = design.cells[east][1][0] - box_of(design, sizes, west)[2]
            report.rule(f"channels/{west}_{east}", 0 < gap <= 12.0, f"{gap:.2f} um")
    macros = [box_of(design, sizes, inst) for inst, (master, place) in design.cells.items()
              if master.startswith("fakeram7") and place]
    for inst in sorted(parts):
        part = box_of(design, sizes, inst)
        facing = [box for box in macros if box[0] < part[2] and part[0] < box[2]]
        if part[1] > height / 2:
            gap = part[1] - max((box[3] for box in facing if box[3] <= part[3]), default=float("-inf"))
        else:
            gap = min((box[1] for box in facing if box[1] >= part[1]), default=float("inf")) - part[3]
        report.rule(f"channels/{inst}_banks", 0 < gap <= 12.0, f"{gap:.2f} um to the bank row")
    rows = {}
    for bank in range(8):
        low, high = design.cells.get(f"u_bank{bank}.u_low.u_macro"), design.cells.get(f"u_bank{bank}.u_high.u_macro")
        if not low or not high:
            report.rule(f"banks/{bank}", False, "macro missing")
            continue
        column = high[1][0] - box_of(design, sizes, f"u_bank{bank}.u_low.u_macro")[2]
        facing = ORIENT.get(low[1][2]) == "MY" and ORIENT.get(high[1][2]) == "R0"
        rows[bank] = low[1][1]
        report.rule(f"banks/{bank}", facing and 8.0 <= column <= 12.0,
                    f"{ORIENT.get(low[1][2])} and {ORIENT.get(high[1][2])} across a {column:.2f} um column")
    if len(rows) == 8:
        report.rule("banks/rows", min(rows[b] for b in range(4)) > max(rows[b] for b in range(4, 8)),
                    "banks 0 to 3 north of banks 4 to 7")
    sides = defaultdict(list)
    misplaced, off_layer = [], []
    for name, (layer, at) in design.pins.items():
        if name in ("VDD", "VSS") or not at:
            continue
        side = "south" if at[1] < 1 else "north" if at[1] > height - 1 else "west" if at[0] < 1 else "east"
        wanted = ("west" if name.startswith("npu_w_") else "east" if name.startswith("npu_e_") else
                  "south" if re.match(r"(feat|prob|scan)_", name) else "north")
        layers = ("M4", "M6") if side in ("west", "east") else ("M7",)
        if side != wanted or layer not in layers:
            sides["misplaced"].append(name)
    report.rule("pins/sides", not sides["misplaced"],
                f"{len(sides['misplaced'])} pins off their edge or layer, such as {sides['misplaced'][:3]}" if sides["misplaced"]
                else "north and south on M7, through-bus west and east on M4 and M6")


def main(arguments):
    synthesized = None
    if "--synth" in arguments[:-1]:
        at = arguments.index("--synth")
        synthesized = arguments[at + 1]
        arguments = arguments[:at] + arguments[at + 2:]
    if len(arguments) < 3 or arguments[0] not in ("lss_part", "cody_lss"):
        print("usage: check_floorplan.py lss_part|cody_lss PLACED.def LEF... [--synth SYNTHESIZED.v]")
        return 1
    level, path, lefs = arguments[0], arguments[1], arguments[2:]
    try:
        sizes = read_lef_sizes(lefs)
        design = Design(path)
    except (OSError, ValueError, TypeError) as error:
        print(f"FAIL  read: {error}")
        return 1
    report = Report()
    try:
        if level == "lss_part":
            check_partition(design, report, sizes, synthesized)
            keep_outs(design, report, sizes, 1.9)
            check_layers(design, report, "M6")
            check_threshold_mix(design, report)
            check_scan(design, report, 8, 0, sizes)
        else:
            check_top(design, report, sizes)
            keep_outs(design, report, sizes, 0.9)
            check_layers(design, report, "M7")
            check_threshold_mix(design, report)
            check_scan(design, report, 8, 32, sizes)
    except Exception as error:
        report.rule("run", False, f"the check stopped: {error!r}")
    print(f"{'FAIL' if report.failed else 'PASS'}  {level}: {report.failed} rules failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
