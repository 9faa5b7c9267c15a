#!/bin/sh
# deliberate test bug: the collar of hold buffer bank 1 in slice 2 (macro 24)
# never sees its select, so it never starts a run and keeps done low
set -e
rtl=${1:-rtl/eca_top.sv}
sed -i 's/\.bist_select    (slice_lane\[2\]\.bist_select),/.bist_select    (slice_lane[2].bist_select \& ~11'"'"'b100),/' "$rtl"
grep -q "slice_lane\[2\]\.bist_select & ~11'b100" "$rtl"
