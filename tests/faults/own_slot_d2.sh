#!/bin/sh
# deliberate test bug: the fold lane's own slot wait leaves out D2's
# operation while the apply queue is empty and the lane takes no pass, and
# its last pass no longer waits for a rejected packet's record that D2 owes,
# so a fold passes a stale copy's record that waits in D2 for a completion
# credit and its commit record leaves first
set -e
rtl=rtl/eca_order.sv
cp "$rtl" "$rtl.clean"
sed -i 's/assign d2_slot_hit = d2_valid & needs_a0 & ~fold_hold & (d2_tag\[7:0\] == lane_next_tag);/assign d2_slot_hit = d2_valid \& needs_a0 \& ~fold_hold \& ~from_d2 \& (d2_tag[7:0] == lane_next_tag);/' "$rtl"
cp "$rtl" "$rtl.half"
sed -i "s/assign lane_record_wait = lane_record_owed$/assign lane_record_wait = 1'b0/" "$rtl"
! cmp -s "$rtl" "$rtl.half"
! cmp -s "$rtl" "$rtl.clean"
rm "$rtl.clean" "$rtl.half"
