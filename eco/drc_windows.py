#!/usr/bin/env python3
"""Which windows of a sign-off DRC draw hold the cells that the ECO added or removed.

The die is cut into a grid of windows (columns and rows as the run's note
counts them), and each window's GDS in the run's drc folder is placed on
that grid by the middle of its routing metals. A cell counts in the window
that holds its origin: an added cell at its place in the ECO's DEF, a
removed one at its place in the release's.
"""
import argparse
import collections
import glob
import re
import sys

import klayout.db as db


def places(path):
    units = None
    inside = False
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    found[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return found


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("run", help="the sign-off run's folder")
parser.add_argument("--eco-def", required=True)
parser.add_argument("--release-def", required=True)
parser.add_argument("--changes", required=True)
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
args = parser.parse_args()

pitch_x = args.die[0] / args.grid[0]
pitch_y = args.die[1] / args.grid[1]


def window_of(x, y):
    return int(x // pitch_x), int(y // pitch_y)


# A window's GDS keeps whole cells and straps that reach into it, while
# the routing metals M2 to M5 (layers 25, 35, 45 and 55 of the kit's map)
# are clipped to the window and a small margin, so their middle places it.
ROUTING = (25, 35, 45, 55)
drawn = {}
for path in glob.glob(f"{args.run}/drc/window*.gds"):
    layout = db.Layout()
    layout.read(path)
    box = db.DBox()
    for number in ROUTING:
        layer = layout.find_layer(number, 0)
        if layer is not None:
            region = db.Region(layout.top_cell().begin_shapes_rec(layer))
            if not region.is_empty():
                box += region.bbox().to_dtype(layout.dbu)
    if box.empty() or box.width() > 1.5 * pitch_x or box.height() > 1.5 * pitch_y:
        sys.exit(f"drc_windows: the routing metals of {path} do not mark one window")
    window = window_of((box.left + box.right) / 2, (box.bottom + box.top) / 2)
    if window in drawn:
        sys.exit(f"drc_windows: {path} and {drawn[window]} fall on the same window")
    drawn[window] = path.rsplit("/", 1)[1][:-4]
if not drawn:
    sys.exit(f"drc_windows: no window GDS in {args.run}/drc")

eco = places(args.eco_def)
release = places(args.release_def)
cells = collections.Counter()
with open(args.changes) as handle:
    for line in handle:
        kind, name = line.split()[:2]
        if kind in ("added", "removed"):
            x, y = (eco if kind == "added" else release)[name]
            cells[window_of(x, y)] += 1

held = sum(count for window, count in cells.items() if window in drawn)
print(f"{len(drawn)} windows drawn; the {sum(cells.values())} added and removed cells lie in {len(cells)} windows, "
      f"{sum(1 for window in cells if window in drawn)} of them drawn, holding {held} cells")
print("column row cells window")
for window, count in sorted(cells.items()):
    print(f"{window[0]:6d} {window[1]:3d} {count:5d} {drawn.get(window, 'not drawn')}")
