#!/usr/bin/env python3
"""Copy a flat netlist for an equivalence check: outputs become wires, and cells without function go."""
import argparse
import fnmatch
import re
import sys

from netlist_statements import instance, statements

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--drop-output", action="append", default=[])
parser.add_argument("--drop-cells", default="", help="patterns of cell names, blank-separated")
args = parser.parse_args()

patterns = args.drop_cells.split()
dropped = 0
out = []
with open(args.netlist) as handle:
    text = handle.read()
for statement in statements(text):
    found = instance(statement)
    if found and any(fnmatch.fnmatchcase(found[0], pattern) for pattern in patterns):
        dropped += 1
        continue
    for port in args.drop_output:
        if re.match(r"\s*module\b", statement):
            statement = re.sub(r"([(,]\s*)" + re.escape(port) + r"\s*,", r"\1", statement)
            statement = re.sub(r",\s*" + re.escape(port) + r"(\s*\))", r"\1", statement)
        statement = re.sub(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                           r"\1wire\2", statement)
    out.append(statement)
sys.stdout.write("".join(out) + "\n")
if dropped:
    print(f"netlist_copy: {dropped} cells without function left out", file=sys.stderr)
