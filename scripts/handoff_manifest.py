#!/usr/bin/env python3
"""List every hand-off view with its corner or mode and its making, and check that each is there and stands alone."""
import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

CORNER_NAMES = {"ss": "SS 0.63 V 100 C", "tt": "TT 0.70 V 25 C", "ff": "FF 0.77 V 0 C"}

# anything that ties a constraints file to this machine or to a tool
NOT_PORTABLE = re.compile(r"^\s*source\b|/opt/|/work/|/var/|\$::?env|\bat_mean_arrival\b|\bSIGNOFF_MODE\b|\[expr\b")


def views(level, corners, modes):
    """(file, kind, corner or mode, making) of one level."""
    rows = [(f"{level}.gds", "layout", "",
             "streamed from the final DEF" + (", the slices' own GDS merged in" if level == "eca_top" else ""))]
    rows.append((f"{level}.lef", "abstract", "", "written from the final database, occupied layers bloated"))
    rows.append((f"{level}.v", "netlist", "", "final netlist, fillers left out"))
    for corner in corners:
        rows.append((f"{level}_{corner}.lib", "timing view", CORNER_NAMES[corner],
                     "written from the final database and parasitics in a session of this corner alone, "
                     "constraints of mode func without input drivers"))
    for corner in corners:
        rows.append((f"{level}_{corner}.spef", "parasitics", CORNER_NAMES[corner],
                     "extracted once in the final stage; the kit has one set of extraction rules, "
                     "so every corner's file is that extraction"))
    for mode in modes:
        rows.append((f"{level}_{mode}.sdc", "constraints", mode,
                     "written from the final database with the mode's constraints read at SS after the clock "
                     "tree, port delays against a register of mean clock arrival; read back alone in a second "
                     "session with the same worst setup and hold slack"))
    for corner in corners:
        rows.append((f"{level}_clock_{corner}.rpt", "clock arrival", CORNER_NAMES[corner],
                     "late clock arrival at the registers, mode func, from the final database and parasitics, "
                     "without the ports' drivers"))
    rows.append((f"{level}.pins", "pin order", "", "written by the floorplan stage (scripts/floorplan.py)"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    rows = [(level,) + row for level in args.levels for row in views(level, args.corners, args.modes)]
    for budgets in ("eca_slice_budgets.csv", "eca_slice_budgets.rst"):
        if "eca_slice" in args.levels:
            rows.append(("eca_slice", budgets, "budgets", "every mode, every corner",
                         "port budgets read from the stand-alone constraints, insertion delay from the clock "
                         "arrival files (scripts/handoff_budgets.py)"))
    faults = []
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "file", "view", "corner or mode", "made", "bytes", "sha256"])
        for level, name, kind, where, making in rows:
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                faults.append(f"{path} is missing or empty")
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    digest.update(block)
            if kind == "constraints":
                for number, line in enumerate(path.read_text().splitlines(), 1):
                    if NOT_PORTABLE.search(line):
                        faults.append(f"{path}:{number} does not stand alone: {line.strip()[:80]}")
            writer.writerow([level, name, kind, where, making, path.stat().st_size, digest.hexdigest()])
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"manifest {args.out}: {len(rows) - len(faults)} files listed, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
