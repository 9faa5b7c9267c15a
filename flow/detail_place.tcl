source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch $repair_modes slow

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_scenes $results/timing_global_place.rpt

# a buffer on every port, then repair on placement parasitics, every mode
# at once
buffer_ports
repair_limits
repair_timing -setup -setup_margin $setup_margin
report_scenes $results/timing_place_repair.rpt

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_design_area
report_scenes $results/timing_detail_place.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_detail_place
write_verilog $results/$level.placed.v
