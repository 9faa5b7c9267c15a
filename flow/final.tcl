source [file join [file dirname [info script]] common.tcl]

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
report_design_area
report_scenes $results/timing_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
