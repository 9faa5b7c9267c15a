#!/bin/sh
# deliberate test bug: a fault that one of the RTL's assertions must catch in
# the bench
set -e
case "$1" in
  wait_bound_2)
    # the fold pass's wait bound cut to 2 cycles, which streaming plain
    # updates behind a commit exceed
    rtl=rtl/eca_fold_lane.sv
    cp "$rtl" "$rtl.clean"
    sed -i '/wait_bound: assert/,/}));/{/\$past(waiting, [3-9])\|\$past(waiting, 1[0-9])/d}' "$rtl"
    sed -i 's/\$past(waiting, 2),/$past(waiting, 2)}));/' "$rtl"
    ;;
  malformed_counted)
    rtl=rtl/eca_completion.sv
    cp "$rtl" "$rtl.clean"
    sed -i "s/handover \&\& handover_status == ST_DUPLICATE,/handover \&\& (handover_status == ST_DUPLICATE || handover_status == ST_MALFORMED),/" "$rtl"
    ;;
  walk_counted)
    rtl=rtl/eca_completion.sv
    cp "$rtl" "$rtl.clean"
    sed -i "s/reject_full <= count_next(reject_full, handover \&\& handover_status == ST_TABLE_FULL,/reject_full <= count_next(reject_full, (handover \&\& handover_status == ST_TABLE_FULL) || !walk_done,/" "$rtl"
    ;;
  *) echo "unknown fault $1"; exit 2 ;;
esac
! cmp -s "$rtl" "$rtl.clean"
rm "$rtl.clean"
