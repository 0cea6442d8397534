#!/usr/bin/env python3
import sys

import klayout.db as db
import klayout.lay as lay

# Listed as drawn, bottom first. Cells are a light fill and macros dark by
# their obstruction. Of the wires only M6 and M7 are drawn, since the lower
# layers cover the cells at a small size.
LAYERS = [
    ("OUTLINE", 0xE4DFCF, 2),
    ("M3.OBS", 0x3B4A6B, 2),
    ("M6", 0x7570B3, 3),
    ("M7", 0xE7298A, 3),
]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py DEF PNG LEF...")
    design, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.produce_obstructions = True
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(design, options, True)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("text-visible", "false")
    # The reader numbers the layers as it meets them, so they are looked up
    # by name.
    layout = view.cellview(0).layout()
    numbers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers[info.name] = f"{info.layer}/{info.datatype}"
    view.clear_layers()
    for name, color, pattern in LAYERS:
        if name not in numbers:
            continue
        # a solid fill (pattern 0) comes out empty when drawn without a window
        properties = lay.LayerPropertiesNode()
        properties.source = numbers[name]
        properties.fill_color = properties.frame_color = 0xFF000000 | color
        properties.dither_pattern = pattern
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    # the picture takes the die's shape
    box = layout.top_cell().dbbox()
    width = 1200
    height = max(200, min(900, round(width * box.height() / box.width())))
    view.save_image(picture, width, height)


if __name__ == "__main__":
    main()
