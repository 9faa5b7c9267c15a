set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir $level.cfg.tcl]

set_thread_count $thread_count

proc read_libraries {} {
  global platform cell_flavors macro_masters extra_lefs extra_libs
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
  foreach flavor $cell_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# a constraint that matches nothing stops the run
proc read_constraints {sdc} {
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
  set failed [catch {read_sdc $sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

proc load_stage {name} {
  global results sdc_file dont_use_cells
  read_libraries
  read_db $results/$name.odb
  read_constraints $sdc_file
  source $::platform/setRC.tcl
  foreach {layer resistance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $dont_use_cells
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
