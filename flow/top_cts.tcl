source [file join [file dirname [info script]] top_common.tcl]

load_stage 6_detail_place $repair_modes $tree_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# one tree down the spine for the top's registers and the slices' clock
# pins, which it balances by the insertion delay of the slices' views
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_LIMITS)
follow_tree
estimate_parasitics -placement
source [file join $flow_dir scan_order.tcl]
global_connect
detailed_placement

follow_tree
estimate_parasitics -placement
report_clock_skew
report_slice_clocks $results/clock_slices_tree.rpt

# the tree builder takes a slice's insertion delay from its view's latest
# register, so it clocked the slices' registers about 30 ps ahead of the
# top's own: on the mean of those, the top's ports and the flat design count
# from different references, and paths out of the slices took hold buffers.
# Buffers ahead of each slice's clock pin bring its registers' mean arrival
# (the slice's view session reports it) to the mean of the top's registers
set handle [open $slice_clock_report]
if {![regexp {mean ([0-9.]+)} [read $handle] -> slice_mean]} {
  error "no mean clock arrival in $slice_clock_report"
}
close $handle
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set own {}
foreach pin [all_registers -clock_pins] {
  if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    lappend own [get_property $pin arrival_max_rise]
  }
}
set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
set target [expr {$own_mean - $slice_mean}]
puts [format "slice clock pins: target %.1f ps (top registers %.1f, slice registers %.1f after the pin)" \
  $target $own_mean $slice_mean]
set index 0
foreach pin [get_pins u_slice*/clk] {
  set name [get_full_name $pin]
  lassign [[$block findITerm $name] getAvgXY] found x y
  set step $slice_clock_step
  for {set count 0} {$count < $slice_clock_buffers_max} {incr count} {
    set before [get_property $pin arrival_max_rise]
    if {$target - $before < $step / 2} {
      break
    }
    set buffer [insert_buffer -buffer_cell $slice_clock_buffer -load_pins [list $pin] \
      -buffer_name clkbal_$index -net_name clknet_bal_$index \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    incr index
    [[$block findITerm $name] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set step [expr {max([get_property $pin arrival_max_rise] - $before, 1.0)}]
  }
  puts [format "%s: %d buffers, arrival %.1f ps" $name $count [get_property $pin arrival_max_rise]]
}

port_hold_delay
detailed_placement

estimate_parasitics -placement
report_slice_clocks $results/clock_slices.rpt
report_scenes $results/timing_cts_tree.rpt

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew
report_slice_clocks $results/clock_slices.rpt
report_design_area
report_scenes $results/timing_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 7_cts
