#!/usr/bin/env python3
"""Fill the empty cells of a GDS, which stand for hardened blocks, with the blocks' own layouts."""
import argparse
import sys

import klayout.db as db


def content(layout, cell):
    """Shapes by layer and child instances of one cell, comparable across layouts."""
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes.extend((info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each())
    children = [(layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst()]
    return sorted(shapes), sorted(children)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file", help="layout whose blocks are still empty cells")
    parser.add_argument("merged_file")
    parser.add_argument("--block", action="append", default=[], help="GDS of a block, named as its cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_file)
    top_name = layout.top_cell().name
    empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}

    faults = 0
    for path in args.block:
        block = db.Layout()
        block.read(path)
        name = block.top_cell().name
        if name not in empty:
            print(f"error: {path}: {name} is no empty cell of {args.gds_file}")
            faults += 1
            continue
        if block.dbu != layout.dbu:
            print(f"error: {path}: database unit {block.dbu} against {layout.dbu}")
            faults += 1
            continue

        # the block brings library cells and vias too; where the layout has
        # a different cell of the same name, such as a generated via of
        # another size, the layout's own is renamed and both are kept
        for cell in block.each_cell():
            other = layout.cell(cell.name)
            if other is None or cell.name == name or other.is_empty():
                continue
            if content(layout, other) != content(block, cell):
                other.name = f"{cell.name}_{top_name}"
                print(f"note: {cell.name} differs in {path}; the layout's own is now {other.name}")
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(path, options)
        print(f"{name}: {sum(1 for _ in block.each_cell())} cells from {path}")

    for cell in layout.each_cell():
        if cell.is_empty() and not cell.name.startswith("fake"):
            print(f"error: {cell.name} has no layout")
            faults += 1
    if faults:
        return 1
    layout.write(args.merged_file)
    print(f"{args.merged_file}: {sum(1 for _ in layout.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
