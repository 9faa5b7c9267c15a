#!/bin/sh
# deliberate test bug: every cell of a final netlist, the slice's unless a
# path is given, turned SLVT
set -e
netlist=${1:-build/layout/eca_slice/final.v}
sed -i -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' "$netlist"
! grep -q -E '_ASAP7_75t_(R|L) ' "$netlist"
