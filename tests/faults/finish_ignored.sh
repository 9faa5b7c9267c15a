#!/bin/sh
# deliberate test bug: the fold lane takes A0 while a fold finish waits, and
# its own slot wait leaves out D2's operation while the apply queue is empty,
# so a fold's first pass goes ahead of its own stripe's record that waits in
# D2 for a completion credit while a finish waits; with the own slot wait
# intact the first change alone passes no record, and only the wrapper
# benches of run_probes.sh see the pass go ahead
set -e
sh tests/faults/own_slot_d2.sh
rtl=rtl/eca_fold_lane.sv
cp "$rtl" "$rtl.clean"
sed -i 's/assign next_take = next_ready & ~finish_waits & ~slot_queued;/assign next_take = next_ready \& ~slot_queued;/' "$rtl"
! cmp -s "$rtl" "$rtl.clean"
rm "$rtl.clean"
