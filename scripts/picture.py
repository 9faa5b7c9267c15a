#!/usr/bin/env python3
"""Draw a DEF with its LEFs into a PNG: macros, cells, pins and chosen metal layers."""
import argparse
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from check_floorplan import box, read_def, read_lef_sizes

# colours of the drawn groups, as fill and frame
GROUPS = {
    "macros": 0x4060c0,
    "cells": 0xd0d0d0,
    "clock": 0xffa020,
    "taps": 0x608060,
    "pins": 0xff3030,
}


def block_pins(paths, masters):
    """Signal pin rectangles of the named masters, in their own frame."""
    found = {master: [] for master in masters}
    master = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in found else None
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin = None
            elif master and pin and words[0] == "RECT":
                found[master].append(tuple(float(value) for value in words[1:5]))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return found


def turned(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return x1, y1, x2, y2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default="", help="metal layers drawn under the cells, by name")
    parser.add_argument("--clock", default="clkbuf_*,clkload*", help="instance name patterns of the clock tree")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # the reader takes relative paths from the DEF's folder
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    options.lefdef_config = config
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    # a plain layout of boxes, one layer a group, so that the picture shows
    # where cells stand rather than their names
    sizes, classes, _ = read_lef_sizes(args.lef)
    _, components, pins, _, _ = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = source.dbu
    picture = layout.create_cell(top.name)
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(GROUPS)}
    clock_patterns = [pattern.replace("*", "") for pattern in args.clock.split(",")]
    for name, component in components.items():
        master = component[0]
        kind = classes.get(master, "")
        if master.startswith(("FILLER", "DECAP")) or component[1] == "UNPLACED":
            continue
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif any(name.startswith(pattern) for pattern in clock_patterns):
            group = "clock"
        else:
            group = "cells"
        picture.shapes(layers[group]).insert(db.DBox(*box(component, sizes)))
    # the pins of macros and hardened blocks, as they are turned
    blocks = {name: c for name, c in components.items() if classes.get(c[0], "").startswith("BLOCK")}
    shapes = block_pins(args.lef, {c[0] for c in blocks.values()})
    for component in blocks.values():
        master, _, x, y, orient = component
        width, height = sizes[master]
        for rect in shapes[master]:
            x1, y1, x2, y2 = turned(rect, orient, width, height)
            picture.shapes(layers["pins"]).insert(db.DBox(x + x1 - 0.2, y + y1, x + x2 + 0.2, y + y2))
    for layer, x, y in pins.values():
        if x is not None:
            picture.shapes(layers["pins"]).insert(db.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))
    wanted = [name for name in args.layers.split(",") if name]
    metal = {}
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name in wanted or f"{info.name}" in [w + ".PIN" for w in wanted]:
            target = metal.setdefault(info.name, layout.layer(100 + len(metal), 0, info.name))
            picture.shapes(target).insert(top.begin_shapes_rec(index))
    outline = layout.layer(200, 0, "outline")
    picture.shapes(outline).insert(top.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.add_missing_layers()
    shades = dict(GROUPS)
    for offset, name in enumerate(metal):
        shades[name] = [0x80c0ff, 0xa0e0a0, 0xe0a0e0, 0xc0c080, 0x80e0e0, 0xe0c0a0][offset % 6]
    shades["outline"] = 0x000000
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
        colour = shades.get(name, 0x808080)
        properties.fill_color = colour
        properties.frame_color = colour if name != "cells" else 0xa0a0a0
        # metal is drawn thin and see-through, so that cells show under it
        properties.dither_pattern = 1 if name == "outline" else (5 if name in metal else 0)
        properties.transparent = name in metal
        properties.width = 2 if name in ("outline", "pins", "macros") else 0
        view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    bounds = picture.dbbox()
    height = int(args.width * bounds.height() / bounds.width())
    view.save_image(args.image, args.width, height)


if __name__ == "__main__":
    main()
