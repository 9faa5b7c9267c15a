#!/bin/sh
# deliberate test bug: write data bit 63 of accumulator macro 5 tied low in
# the slice's final netlist, so every slice's macro 5 stores a stuck bit
set -e
netlist=build/layout/eca_slice/final.v
sed -i '/u_accum\.g_macro\[5\]\.u_rf\.u_macro /,/\.raddr_in/s/\.wdata_in({[^,]*,/.wdata_in({1'"'"'b0,/' "$netlist"
grep -q "wdata_in({1'b0," "$netlist"
