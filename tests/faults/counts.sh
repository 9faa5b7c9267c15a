#!/bin/sh
# deliberate test bug: one fault in the rejection counts, which the bench
# must catch
set -e
rtl=rtl/eca_completion.sv
cp "$rtl" "$rtl.clean"
case "$1" in
  wraps)        sed -i "s/step \&\& count != 16'hFFFF/step/" "$rtl" ;;
  clear_wins)   sed -i "s/return {15'd0, step};/return 16'd0;/" "$rtl" ;;
  no_clear)     sed -i "s/    if (clear) begin/    if (1'b0) begin/" "$rtl" ;;
  bad_register) sed -i "s/handover \&\& handover_status == ST_DUPLICATE,/handover \&\& (handover_status == ST_DUPLICATE || handover_status == ST_BAD_REGISTER),/" "$rtl" ;;
  no_reset)     sed -i "/reject_stale <= '0;/d" "$rtl" ;;
  swapped)      sed -i "s/ST_STALE: reject_value = reject_stale;/ST_STALE: reject_value = reject_beyond;/" "$rtl" ;;
  *) echo "unknown fault $1"; exit 2 ;;
esac
! cmp -s "$rtl" "$rtl.clean"
rm "$rtl.clean"
