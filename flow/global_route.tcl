source [file join [file dirname [info script]] common.tcl]

load_stage 7_cts $repair_modes $tree_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
global_route -congestion_report_file $results/congestion.rpt -verbose

estimate_parasitics -global_routing
follow_tree
report_scenes $results/timing_global_route_first.rpt

# repair on the global routes, whose changes are routed again at the end
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $route_setup_margin
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_clock_skew
report_design_area
report_scenes $results/timing_global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 8_global_route
