source [file join [file dirname [info script]] top_common.tcl]

load_stage 9_detail_route $repair_modes $tree_corners

# fill every gap in the rows, each with fillers of the threshold voltage
# that its neighbours have
set fill_masters {}
foreach flavor $cell_flavors {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_$flavor
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

set antenna_faults [check_antennas -report_file $results/antenna.rpt]
puts "antenna faults: $antenna_faults"

# the database and DEF come ahead of extraction, which drops the router's
# patches
save_stage 10_final
write_def $results/final.def
write_verilog -remove_cells $fill_masters $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
follow_tree
report_clock_skew
report_slice_clocks $results/clock_slices.rpt
report_design_area
report_scenes $results/timing_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# static drop, fed at the bumps: a source every bump pitch along every
# other M9 strap of the net, from the net's first bump row on
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($units)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power $master]
  }
}
foreach {net_name first_row} $bump_rows {
  set columns {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $grid_pin_layer} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      }
    }
  }
  set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set sources $results/bumps_$net_name.vsrc
  set handle [open $sources w]
  set last ""
  foreach x [lsort -unique -real $columns] {
    if {$last ne "" && $x < $last + $bump_pitch - 0.5} {
      continue
    }
    set last $x
    for {set y $first_row} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $handle "$x, $y, $bump_size, $volts"
    }
  }
  close $handle
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $results/drop_$net_name.csv
}
