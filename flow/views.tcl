source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/$level.lef
write_timing_model -library_name $level $results/$level.lib
