#!/usr/bin/env python3
"""Clock arrivals of a level's sinks by group, from the table of clock_arrivals.tcl."""
import argparse
import collections
import csv
import re
import statistics
import sys


def group_of(row, blocks):
    if row["master"] in blocks:
        return "block clock pins"
    if row["master"].startswith("fake"):
        return "memory macros"
    if re.match(r"u_order\.g_queue\[", row["sink"]):
        return "apply queue"
    unit = row["sink"].split(".")[0]
    if "/" in unit or unit == row["sink"]:
        unit = "outside units"
    return unit + (", gated" if row["gated"] == "1" else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--tails", type=int, default=5, help="earliest and latest sinks listed")
    parser.add_argument("--blocks", action="append", default=[], metavar="MASTER",
                        help="masters of hardened blocks, whose clock pins are listed apart and left out of the spread")
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{args.table}: no sinks")
    for row in rows:
        row["arrival"] = float(row["arrival_ps"])

    groups = collections.defaultdict(list)
    for row in rows:
        groups[group_of(row, args.blocks)].append(row["arrival"])
    rows = [row for row in rows if row["master"] not in args.blocks]
    if not rows:
        sys.exit(f"{args.table}: no sinks outside the hardened blocks")
    arrivals = [row["arrival"] for row in rows]
    print(f"{len(rows)} sinks, arrival {min(arrivals):.1f} to {max(arrivals):.1f} ps, "
          f"mean {statistics.mean(arrivals):.1f}, spread {max(arrivals) - min(arrivals):.1f} ps")
    print(f"{'group':24} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7}")
    for name, values in sorted(groups.items(), key=lambda item: -max(item[1])):
        print(f"{name:24} {len(values):6d} {min(values):7.1f} {statistics.mean(values):7.1f} {max(values):7.1f}")

    rows.sort(key=lambda row: row["arrival"])
    for title, chosen in (("earliest", rows[:args.tails]), ("latest", rows[-args.tails:])):
        print(title)
        for row in chosen:
            print(f"  {row['arrival']:7.1f}  {row['sink']} at ({float(row['x_um']):.1f}, {float(row['y_um']):.1f}), "
                  f"leaf {row['leaf']} ({row['leaf_master']}) at ({float(row['leaf_x_um']):.1f}, {float(row['leaf_y_um']):.1f})")


if __name__ == "__main__":
    main()
