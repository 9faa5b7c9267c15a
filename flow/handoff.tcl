set flow_dir [file dirname [file normalize [info script]]]
if {$::env(LEVEL) eq "eca_top"} {
  source [file join $flow_dir top_common.tcl]
} else {
  source [file join $flow_dir common.tcl]
}

# one mode and one corner a session, as sign-off times them
set tag $::env(HANDOFF_CORNER)
set corner [dict get {ss slow tt typical ff fast} $tag]
set mode $::env(SIGNOFF_MODE)
set write $::env(HANDOFF_WRITE)
set out $::env(HANDOFF_OUT)
file mkdir $out

read_libraries $corner
read_db $results/10_final.odb
source $platform/setRC.tcl
read_spef $results/final.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "worst slack setup %.1f hold %.1f" $setup $hold]

# the constraints as this layout resolves them: port delays against a
# register of mean clock arrival, every figure a number
if {$write eq "sdc"} {
  write_sdc -no_timestamp -digits 1 $out/${level}_$mode.sdc
}

# slack of the session, which the session that reads the written file
# back must match
if {$write in {sdc check}} {
  set report [open $out/${level}_${mode}_[dict get {sdc written check read} $write].slack w]
  puts $report [format "setup %.1f hold %.1f" $setup $hold]
  close $report
}

# clock arrival at the registers, late, rising, in ps; macros and
# hardened blocks are left out
if {$write eq "clock"} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set report [open $out/${level}_clock_$tag.rpt w]
  puts $report [format "registers %d min %.1f mean %.1f max %.1f" [llength $arrivals] [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
  foreach pin [get_pins -quiet u_slice*/clk] {
    puts $report [format "block %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $report
}
