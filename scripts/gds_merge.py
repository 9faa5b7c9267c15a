#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' own layouts merged in as instances."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a layout")
    args = parser.parse_args()

    platform = Path(args.platform)
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # the technology's LEF paths count from the DEF's folder, so they are
    # given here in full, or the signal vias are lost with a warning only
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # the cells keep their abstracts' names, so the platform's layouts fill
    # them and the instances stay as they are
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")):
        layout.read(str(gds))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays empty")
            else:
                print(f"error: {cell.name} has no layout")
                faults += 1
        elif cell.name != top.name and cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            faults += 1
    if faults:
        return 1
    merged.write(args.gds_file)
    print(f"{args.gds_file}: {sum(1 for _ in merged.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
