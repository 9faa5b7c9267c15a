#!/bin/sh
# deliberate test bug: the fold lane takes A0 while a fold finish waits, so a
# fold's first pass goes ahead of its own stripe's record that waits in D2
# for a completion credit; only the wrapper benches of run_probes.sh see it
set -e
rtl=rtl/eca_fold_lane.sv
cp "$rtl" "$rtl.clean"
sed -i 's/assign next_take = next_ready & ~finish_waits & ~slot_queued;/assign next_take = next_ready \& ~slot_queued;/' "$rtl"
! cmp -s "$rtl" "$rtl.clean"
rm "$rtl.clean"
