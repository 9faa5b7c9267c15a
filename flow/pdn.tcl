source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

source [file join $flow_dir $level.pdn.tcl]
pdngen
check_supplies

save_stage 2_pdn
