#!/usr/bin/env python3
"""One module of a hierarchical netlist, with the modules it instantiates left out as black boxes."""
import argparse
import re
import sys

from netlist_statements import statements

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("module")
parser.add_argument("--widths", nargs="*", metavar="NAME=PORT",
                    help="print NAME=width of PORT for each, in place of the module")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# the module's statements, from its header to its endmodule
found = []
inside = False
for statement in statements(text):
    header = re.match(r"\s*module\s+(\S+?)\s*\(", statement)
    if header:
        inside = header.group(1) == args.module
    if inside:
        found.append(statement)
        if statement.rstrip().endswith("endmodule"):
            break

if not found:
    sys.exit(f"netlist_unit: no module {args.module} in {args.netlist}")

if args.widths is not None:
    widths = []
    for pair in args.widths:
        name, port = pair.split("=")
        declared = [re.match(r"\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*" + re.escape(port) + r"\s*;",
                             statement) for statement in found]
        declared = [match for match in declared if match]
        if not declared:
            sys.exit(f"netlist_unit: {args.module} has no port {port}")
        high, low = declared[0].group(1), declared[0].group(2)
        widths.append(f"{name}={abs(int(high) - int(low)) + 1 if high else 1}")
    print(" ".join(widths))
else:
    sys.stdout.write("".join(found) + "\n")
