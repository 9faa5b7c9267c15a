source [file join $::env(FLOW_DIR) common.tcl]

# final layout at SS, extracted, mode func
set database $::env(CHECK_DB)
set ::env(SIGNOFF_MODE) func
read_libraries slow
read_db $database
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# macro data pins: inputs are endpoints, outputs start the read data paths
set inputs {}
set outputs {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
}
if {$macros == 0 || [llength $inputs] == 0 || [llength $outputs] == 0} {
  error "sram_slack: $macros macros, [llength $inputs] data inputs, [llength $outputs] outputs in $database"
}

# worst path to every macro input and to every register behind a macro
# output
set rows {}
set ends [find_timing_paths -path_delay max -to $inputs -group_path_count 100000 -endpoint_path_count 1]
set input_paths [llength $ends]
foreach end [find_timing_paths -path_delay max -through $outputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends $end
}
set read_paths [expr {[llength $ends] - $input_paths}]
if {$read_paths == 0} {
  error "sram_slack: no timed path from the macro outputs"
}
foreach end $ends {
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  lappend rows [list [sta::time_sta_ui [$end slack]] $start [get_full_name [$path pin]]]
}
set rows [lsort -real -index 0 $rows]

# an input without a path must be tied, such as the accumulators' write mask
set timed {}
foreach end [lrange $ends 0 [expr {$input_paths - 1}]] {
  dict set timed [get_full_name [[$end path] pin]] 1
}
set tied 0
foreach pin $inputs {
  if {[dict exists $timed [get_full_name $pin]]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tied
  } else {
    error "sram_slack: no timed path to [get_full_name $pin]"
  }
}

set min_slack $::env(MIN_SLACK_PS)
set listed $::env(LISTED_PATHS)
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%d macros, %d data input pins (%d tied), %d paths to them, %d read data paths, limit %.1f ps" \
  $macros [llength $inputs] $tied $input_paths $read_paths $min_slack]
puts $report [format "%10s  %s" "slack ps" "start -> end"]
foreach row [lrange $rows 0 [expr {$listed - 1}]] {
  lassign $row slack start finish
  puts $report [format "%10.1f  %s -> %s" $slack $start $finish]
}
set worst [lindex $rows 0 0]
set below 0
foreach row $rows {
  if {[lindex $row 0] < $min_slack} {
    incr below
  }
}
puts $report [format "worst %.1f ps, %d paths below %.1f ps: %s" $worst $below $min_slack \
  [expr {$below ? "FAIL" : "PASS"}]]
close $report

if {$below > 0} {
  exit 1
}
