source [file join [file dirname [info script]] top_common.tcl]

load_stage 6_detail_place $repair_modes $tree_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# one tree down the spine for the top's registers and the slices' clock
# pins, which it balances by the insertion delay of the slices' views
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_LIMITS)
source [file join $flow_dir scan_order.tcl]
global_connect
detailed_placement

follow_tree
estimate_parasitics -placement
report_clock_skew
report_slice_clocks $results/clock_slices.rpt
report_scenes $results/timing_cts_tree.rpt

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew
report_slice_clocks $results/clock_slices.rpt
report_design_area
report_scenes $results/timing_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 7_cts
