#!/usr/bin/env python3
"""Cells, flops and threshold-voltage shares of a flat netlist, by unit (the first level of each name)."""
import collections
import sys

from netlist_statements import instance, statements

netlist, top, *boxes = sys.argv[1:]
FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def kind(cell):
    if cell in boxes:
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "gate"
    return "logic"


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def unit(name):
    first = name.split(".")[0]
    return first if "." in name and first.startswith("u_") else "(top)"


units = collections.defaultdict(collections.Counter)
flavours = collections.Counter()
cells = collections.Counter()
with open(netlist) as handle:
    for statement in statements(handle.read()):
        found = instance(statement)
        if not found:
            continue
        cell, name = found
        counts = units[unit(name)]
        counts["cells"] += 1
        counts[kind(cell)] += 1
        if cell.startswith("DFFASR"):
            counts["async"] += 1
        if flavour(cell):
            flavours[flavour(cell)] += 1
        cells[cell] += 1

columns = ["cells", "flop", "async", "gate", "latch", "macro"]
print(f"{top}: cells and flops by unit")
print(f"{'unit':<18}" + "".join(f"{column:>8}" for column in columns))
total = collections.Counter()
for name in sorted(units):
    total.update(units[name])
    print(f"{name:<18}" + "".join(f"{units[name][column]:>8}" for column in columns))
print(f"{'total':<18}" + "".join(f"{total[column]:>8}" for column in columns))
print()
standard = sum(flavours.values())
print("threshold voltage of the standard cells")
for name in ("LVT", "RVT", "SLVT"):
    share = 100.0 * flavours[name] / standard if standard else 0.0
    print(f"{name:<6}{flavours[name]:>8}{share:>8.1f}%")
print()
print("flop cells")
for cell, count in sorted(cells.items()):
    if kind(cell) in ("flop", "latch", "gate", "macro"):
        print(f"{cell:<28}{count:>8}")
