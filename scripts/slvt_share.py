#!/usr/bin/env python3
"""Share of SLVT cells in the final netlist of each level; exit 1 above the limit."""
import argparse
import re
import sys
from collections import Counter

from netlist_connections import Netlist

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    failed = False
    print(f"{'level':10} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}  netlist")
    for entry in args.netlists:
        level, path = entry.split("=", 1)
        try:
            netlist = Netlist(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue

        # kit cells with a function; macros and hardened blocks count at
        # their own level
        counts = Counter()
        for cell, _ in netlist.instances.values():
            threshold = KIT_CELL.search(cell)
            if threshold and not PHYSICAL.match(cell):
                counts[threshold.group(1)] += 1
        total = sum(counts.values())
        if not total:
            print(f"FAIL {level}: no kit cells in {path}")
            failed = True
            continue
        share = 100 * counts["SL"] / total
        print(f"{level:10} {total:7d} {counts['R']:7d} {counts['L']:7d} {counts['SL']:7d} {share:7.2f}  {path}")
        if share > args.max_pct:
            print(f"FAIL {level}: {share:.2f}% SLVT cells, limit {args.max_pct:.0f}%")
            failed = True
    print(f"slvt share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
