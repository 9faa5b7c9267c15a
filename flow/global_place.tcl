source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  -pad_left $pad_sites -pad_right $pad_sites

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
