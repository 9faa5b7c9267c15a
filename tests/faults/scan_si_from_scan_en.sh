#!/bin/sh
# deliberate test bug: the first scan flop of a level's final netlist shifts
# in scan_en, so its chain shifts ones from there on
set -e
netlist=build/layout/$1/final.v
sed -i '0,/\.SI([^)]*)/s//.SI(scan_en)/' "$netlist"
grep -q '\.SI(scan_en)' "$netlist"
