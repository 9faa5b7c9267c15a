#!/bin/sh
# deliberate test bug: in the top's final netlist, the collar of hold buffer
# bank 1 in slice 2 (macro 24) never sees its select, so it never starts
set -e
netlist=build/layout/eca_top/final.v
python3 - "$netlist" <<'PY'
import shutil, sys, tempfile
from pathlib import Path
sys.path.insert(0, "scripts")
from mbist_sim import select_tied_low
netlist = Path(sys.argv[1])
copy = select_tied_low(netlist, "u_slice2", 2, Path(tempfile.mkdtemp()))
shutil.copy(copy, netlist)
PY
grep -q "1'b0" "$netlist"
