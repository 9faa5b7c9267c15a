source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

check_supplies
check_constraints

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_detail_place
write_verilog $results/$level.placed.v
