set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir $level.cfg.tcl]

set_thread_count $thread_count

# Liberty of each corner, by file name
set corner_tags {slow SS typical TT fast FF}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc corner_libraries {corner} {
  global platform cell_flavors macro_masters extra_libs corner_tags library_dates
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavor $cell_flavors {
    dict for {group date} $library_dates {
      set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_${date}.lib
      lappend files [lindex [glob $name $name.gz] 0]
    }
  }
  # the macros have one typical view, which serves every corner
  foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return [concat $files $extra_libs]
}

proc read_libraries {{corners slow}} {
  global platform cell_flavors macro_masters extra_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $cell_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  set read {}
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
}

# a constraint that matches nothing stops the run
proc read_constraints {sdc {mode ""}} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::strict_@ {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "@ $args matches nothing in [info script]"
      }
      return $found
    }]
  }
  if {$mode eq ""} {
    set failed [catch {read_sdc $sdc} message]
  } else {
    set ::SIGNOFF_MODE $mode
    set failed [catch {read_sdc -mode $mode $sdc} message]
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# one scene for each mode and corner, named MODE_CORNER, where a stage
# times more than one mode; else the mode of the environment
proc load_stage {name {modes ""} {corners slow}} {
  global results sdc_file dont_use_cells
  set ::stage_modes $modes
  set ::stage_corners $corners
  read_libraries $corners
  read_db $results/$name.odb
  source $::platform/setRC.tcl
  foreach {layer resistance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  read_modes
  set_dont_use $dont_use_cells
}

proc read_modes {} {
  if {$::stage_modes eq ""} {
    read_constraints $::sdc_file
    return
  }
  foreach mode $::stage_modes {
    read_constraints $::sdc_file $mode
  }
  if {[info exists ::scenes_defined]} {
    return
  }
  foreach mode $::stage_modes {
    foreach corner $::stage_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  set ::scenes_defined 1
}

# port budgets follow the tree: the SDC is read again once the tree is
# built, so that its delays count from the registers' mean clock arrival
proc follow_tree {} {
  set ::clock_tree_built 1
  read_modes
  foreach mode $::stage_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# the timer gives a net that case analysis holds no slew, so repair_design
# leaves the scan_en tree as it is, while sign-off holds it to the slew
# limit: the case analysis is lifted for the repair and then read again
proc repair_limits {} {
  foreach mode $::stage_modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
  if {[info exists ::clock_tree_built]} {
    follow_tree
  } else {
    read_modes
  }
}

# setup and hold by mode and corner, in ps
proc report_scenes {file} {
  set report [open $file w]
  puts $report [format "%-6s %-5s %10s %12s %10s %12s" mode corner setup_wns setup_tns hold_wns hold_tns]
  foreach mode $::stage_modes {
    foreach corner $::stage_corners {
      set scene ${mode}_$corner
      puts $report [format "%-6s %-5s %10.1f %12.1f %10.1f %12.1f" $mode $corner \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
  }
  close $report
  set handle [open $file]
  puts [read $handle]
  close $handle
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# the grid itself is checked only where every cell sits legally on a row
proc check_supplies {{with_grid 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  if {$with_grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file $::results/grid_$net.rpt
    }
  }
}

proc check_constraints {} {
  set report $::results/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  puts $text
  if {[regexp -line {^Warning: There (is|are) \d+ } $text]} {
    error "constraint check failed, see $report"
  }
}

# hold repair may take the kit's delay cells, which the general list of
# cells not to use bars with the other weak cells: one of them gives the
# delay of two to three buffers, so chains need fewer cells. Other repairs
# keep to buffers. Repair mends the ends that miss the margin and pads no
# others (-hold_missed_only): the router's repair else pads ends that meet
# the margin narrowly for coupling and variation, which sign-off does not
# time, and in the top's stage on the global routes that took some 1,900
# buffers for 21 ends that missed
proc repair_hold {} {
  global hold_cells hold_margin
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set_dont_use [get_lib_cells $hold_cells]
}
