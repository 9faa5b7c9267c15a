#!/usr/bin/env python3
"""Print the RTL or bench file list of a level, one path per line, from its design JSON."""
import json
import sys

level = sys.argv[1]
kind = sys.argv[2] if len(sys.argv) > 2 else "files"
with open(f"designs/{level}.json") as handle:
    design = json.load(handle)
if kind == "files":
    print("\n".join(design["files"]))
elif kind == "bench":
    print("\n".join(design["bench"]["files"]))
else:
    sys.exit(f"unknown list {kind}")
