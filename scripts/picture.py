#!/usr/bin/env python3
"""Draw a DEF with its LEFs into a PNG."""
import argparse
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default="OUTLINE,M4,M6,M6.PIN,M7,M9", help="layers drawn, by name")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # the reader takes relative paths from the DEF's folder
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_regions = True
    options.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    shown = set(args.layers.split(","))
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source.split()[0]
        properties.visible = name in shown
        if name == "OUTLINE":
            # outlines only, so that macros stand out from the rows of cells
            properties.dither_pattern = 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.image, args.width, height)


if __name__ == "__main__":
    main()
