source [file join [file dirname [info script]] common.tcl]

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

# the registers' mean clock arrival, late and rising as the top's tree
# measures its own, so that the top can clock the slice's registers at the
# mean of its own; macros are left out
set arrivals {}
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins] {
  if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  error "no register clock pins in $results/10_final.odb"
}
set report [open $views/${level}_clock_$tag.txt w]
puts $report [format "registers %d mean %.1f" [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $report

if {$tag eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  file copy -force $results/final.v $views/$level.v
  file copy -force $results/final.spef $views/$level.spef
}
