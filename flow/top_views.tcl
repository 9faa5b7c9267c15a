source [file join [file dirname [info script]] top_common.tcl]

# one corner a session, since a session with several gives every view the
# slow corner's clock to output
set tag $::env(VIEW_CORNER)
set corner [dict get {ss slow tt typical ff fast} $tag]
set views $results/views
file mkdir $views

read_libraries $corner
read_db $results/10_final.odb
source $platform/setRC.tcl
read_spef $results/final.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${level}_$tag $views/${level}_$tag.lib

if {$tag eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  file copy -force $results/final.v $views/$level.v
  file copy -force $results/final.spef $views/$level.spef
}
