source [file join [file dirname [info script]] top_common.tcl]

load_stage 7_cts $repair_modes $tree_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
global_route -congestion_report_file $results/congestion.rpt -verbose

estimate_parasitics -global_routing
follow_tree
report_scenes $results/timing_global_route_first.rpt

# repair on the global routes, whose changes are routed again at the end.
# Where setup repair has cost an input's or a slice output's paths hold,
# the port or pin takes a delay cell of its own, ahead of its fanout, before
# hold repair mends the rest.
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $route_setup_margin
port_hold_delay 10 -global_routing
port_hold_delay 10 -global_routing block
repair_hold

# the first setup repair can take itself back where it cost hold slack,
# which left the slices' scan paths to the top's ports 169 ps short, so
# setup and hold are repaired once more
repair_timing -setup -setup_margin $route_setup_margin
port_hold_delay 20 -global_routing
port_hold_delay 20 -global_routing block
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_clock_skew
report_slice_clocks $results/clock_slices.rpt
report_design_area
report_scenes $results/timing_global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 8_global_route
