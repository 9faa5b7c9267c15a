#!/bin/sh
# deliberate test bug: the north pair of slices moved up by 2 um in the
# top's final DEF widens the middle channel to 10 um
set -e
def=${1:-build/layout/eca_top/final.def}
awk '$2 ~ /^u_slice[01]$/ && $3 == "eca_slice" && $5 == "FIXED" { $8 += 2000; moved++ } 1
     END { if (moved != 2) exit 1 }' "$def" > "$def.planted"
mv "$def.planted" "$def"
