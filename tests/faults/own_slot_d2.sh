#!/bin/sh
# deliberate test bug: the fold lane's own slot wait leaves out D2's
# operation while the apply queue is empty and the lane takes no pass, as
# before the RTL was corrected, so a fold passes a stale copy's record that
# waits in D2 for a completion credit and its commit record leaves first
set -e
rtl=rtl/eca_order.sv
cp "$rtl" "$rtl.clean"
sed -i 's/assign d2_slot_hit = d2_valid & needs_a0 & (d2_tag\[7:0\] == lane_next_tag);/assign d2_slot_hit = d2_valid \& needs_a0 \& ~from_d2 \& (d2_tag[7:0] == lane_next_tag);/' "$rtl"
! cmp -s "$rtl" "$rtl.clean"
rm "$rtl.clean"
