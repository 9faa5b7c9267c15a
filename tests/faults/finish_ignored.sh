#!/bin/sh
# deliberate test bug: the fold lane takes A0 while a fold finish waits, and
# its own slot wait leaves out D2's operation while the apply queue is empty,
# so a fold's first pass goes ahead of its own stripe's record that waits in
# D2 for a completion credit; the last pass still waits for that record, so
# no port shows it, and only the wrapper benches of run_probes.sh see the
# pass go ahead
set -e
rtl=rtl/eca_order.sv
cp "$rtl" "$rtl.clean"
sed -i 's/assign d2_slot_hit = d2_valid & needs_a0 & ~fold_hold & (d2_tag\[7:0\] == lane_next_tag);/assign d2_slot_hit = d2_valid \& needs_a0 \& ~fold_hold \& ~from_d2 \& (d2_tag[7:0] == lane_next_tag);/' "$rtl"
! cmp -s "$rtl" "$rtl.clean"
rm "$rtl.clean"
rtl=rtl/eca_fold_lane.sv
cp "$rtl" "$rtl.clean"
sed -i 's/assign next_take = next_ready & ~finish_waits & ~slot_queued & ~(next_last & record_wait);/assign next_take = next_ready \& ~slot_queued \& ~(next_last \& record_wait);/' "$rtl"
! cmp -s "$rtl" "$rtl.clean"
rm "$rtl.clean"
