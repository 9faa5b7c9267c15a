# Hold requirement behind each class of hold buffers of a final layout, at
# one corner (fast by default) and mode func: for each class of chain, by
# what starts it and what it ends on, the few paths through a chain with the
# least hold slack, each split into the launch and capture clock arrivals,
# the capture pin's hold time, the uncertainty, the reconvergence credit, the
# delay of the chain itself and the share of the derates. A table, not a
# check: it stops with an error where it finds no hold buffer or no path.
source [file join $::env(FLOW_DIR) $::env(CHECK_COMMON)]

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "fast"}]
set per_class [expr {[info exists ::env(PATHS_PER_CLASS)] ? $::env(PATHS_PER_CLASS) : 3}]
set ::env(SIGNOFF_MODE) func
read_libraries $corner
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
foreach {layer resistance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
proc is_hold {inst} {
  return [regexp {^(hold\d+|(port|block)_hold_\d+(_\d+)*)$} [$inst getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# chains: the first hold buffer of each, what drives it and what the last
# one drives
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set driver [driver_of $in_net]
  if {$driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }
  if {$driver eq ""} {
    set start_kind [expr {[llength [$in_net getBTerms]] > 0 ? "input port" : "undriven"}]
  } else {
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      set start_kind "block output"
    } elseif {[$master isSequential]} {
      set start_kind "flop"
    } else {
      set start_kind "logic"
    }
  }
  # walk the chain to its last buffer
  set last $inst
  set length 1
  while 1 {
    set next ""
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set last $next
    incr length
  }
  set end_kinds {}
  set out_net [[$last findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend end_kinds "macro input"
    } elseif {[$master isSequential]} {
      lappend end_kinds [expr {$pin eq "SI" ? "scan input" : "flop data"}]
    } else {
      lappend end_kinds "logic"
    }
  }
  if {[llength [$out_net getBTerms]] > 0} {
    lappend end_kinds "output port"
  }
  set end_kind [join [lsort -unique $end_kinds] "+"]
  dict lappend chains "$start_kind -> $end_kind" [list [$last getName] $length]
}
if {[dict size $chains] == 0} {
  error "no hold buffers in $::env(CHECK_DB)"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# the worst paths through the last buffer of a class's chains
proc class_paths {lasts count} {
  set pins [lmap name $lasts { get_pins $name/Y }]
  return [find_timing_paths -path_delay min -through $pins -group_path_count $count -endpoint_path_count 1]
}

proc launch_arrival {end} {
  set start [[$end path] start_path]
  set pin [$start pin]
  if {[$pin is_top_level_port]} {
    return [list port [ps [$start arrival]]]
  }
  set inst [$pin instance]
  foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
    return [list [get_full_name $clock_pin] [get_property $clock_pin arrival_min_rise]]
  }
  return [list [get_full_name $pin] [ps [$start arrival]]]
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# hold requirement by class of hold buffer chain, corner $corner, mode func, in ps"
puts $report "# class: chains, buffers; then per path: slack, launch clock, capture clock, hold time,"
puts $report "# uncertainty, reconvergence credit, data path, of it the chain, slack without derates"
set rows {}
dict for {class members} $chains {
  set buffers 0
  foreach member $members {
    incr buffers [lindex $member 1]
  }
  set lasts [lmap member $members { lindex $member 0 }]
  set ends [class_paths $lasts $per_class]
  if {[llength $ends] == 0} {
    error "class $class: no timed path through its chains"
  }
  puts $report [format "%s: %d chains, %d buffers" $class [llength $members] $buffers]
  foreach end $ends {
    set endpoint [get_full_name [[$end path] pin]]
    lassign [launch_arrival $end] launch_pin launch
    set capture [ps [$end target_clk_arrival]]
    set margin [ps [$end margin]]
    set crpr [ps [$end check_crpr]]
    set required [ps [$end data_required_time]]
    set arrival [ps [$end data_arrival_time]]
    set uncertainty [expr {$required - $capture - $crpr - $margin}]
    set chain 0.0
    set previous ""
    set through ""
    foreach point [$end points] {
      set pin [$point pin]
      set here [ps [$point arrival]]
      if {![$pin is_top_level_port] && [regexp {^(hold\d+|(port|block)_hold_\d+(_\d+)*)$} [get_name [$pin instance]]] \
          && [get_property $pin direction] eq "output" && $previous ne ""} {
        set chain [expr {$chain + $here - $previous}]
        set through [get_full_name $pin]
      }
      set previous $here
    }
    lappend rows [list $class $endpoint $through]
    puts $report [format "  %-70s slack %6.1f launch %6.1f capture %6.1f hold %5.1f unc %4.1f crpr %5.1f data %6.1f chain %5.1f" \
      $endpoint [ps [$end slack]] $launch $capture $margin $uncertainty $crpr [expr {$arrival - $launch}] $chain]
  }
}

# the same endpoints without derates: the difference is the derates' share
unset_timing_derate
puts $report "# without derates"
foreach row $rows {
  lassign $row class endpoint through
  set to [get_pins -quiet $endpoint]
  if {$to eq ""} {
    set to [get_ports $endpoint]
  }
  set end [lindex [find_timing_paths -path_delay min -through [get_pins $through] -to $to \
    -group_path_count 1] 0]
  if {$end eq ""} {
    error "no path through $through to $endpoint without derates"
  }
  puts $report [format "  %-70s slack %6.1f capture %6.1f crpr %5.1f" $endpoint \
    [ps [$end slack]] [ps [$end target_clk_arrival]] [ps [$end check_crpr]]]
}
close $report
puts "hold requirements: $::env(CHECK_REPORT)"
