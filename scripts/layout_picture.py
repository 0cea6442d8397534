#!/usr/bin/env python3
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py DEF PNG LEF...")
    design, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.produce_cell_outlines = True
    view = lay.LayoutView()
    view.load_layout(design, options, True)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 650)
    if not os.path.getsize(picture):
        sys.exit("layout_picture.py: empty picture")


if __name__ == "__main__":
    main()
