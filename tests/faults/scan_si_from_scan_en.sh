#!/bin/sh
# deliberate test bug: the first scan flop of a level's final netlist shifts
# in scan_en, so its chain shifts ones from there on; a level names its
# final.v, or a path names the netlist
set -e
case $1 in
  */*) netlist=$1 ;;
  *) netlist=build/layout/$1/final.v ;;
esac
sed -i '0,/\.SI([^)]*)/s//.SI(scan_en)/' "$netlist"
grep -q '\.SI(scan_en)' "$netlist"
