source [file join [file dirname [info script]] common.tcl]

# the slices are timed by their view of each corner, where the settings
# name only the slow one, which placement reads alone
rename corner_libraries platform_libraries
proc corner_libraries {corner} {
  set tag [dict get {slow ss typical tt fast ff} $corner]
  return [string map [list _ss.lib _$tag.lib] [platform_libraries $corner]]
}

# clock arrival at the slices' pins and at the top's own registers, slow
# corner, in ps; a slice's pin should lead the registers by the slice's
# own insertion delay
proc report_slice_clocks {file} {
  set own {}
  foreach pin [all_registers -clock_pins] {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend own [get_property $pin arrival_max_rise]
    }
  }
  set own [lsort -real $own]
  set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  set report [open $file w]
  puts $report [format "top registers %d: min %.1f mean %.1f max %.1f" [llength $own] \
    [lindex $own 0] $mean [lindex $own end]]
  foreach pin [get_pins u_slice*/clk] {
    puts $report [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $report
  set handle [open $file]
  puts [read $handle]
  close $handle
}

# an input's hold requirement counts from the register of mean arrival at
# the early derate against each capture register at the late one, which
# asks the same delay of every register that the input reaches: buffers
# right behind the port give it once for all of them, where repair would
# give a chain to each register. Rounds of one buffer at each port that
# still misses the hold margin, as long as its setup slack stays above the
# setup margin by a reserve. A port's buffers stand at the centre of its
# first loads: at the pins, two thousand of them crowded the edge, and
# detailed routing left 2,160 markers there after seven iterations
proc load_centre {name} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "port_hold_delay: $name has no loads"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the least slack of the paths from a port over every scene of the session:
# a property of the port gives the first scene's alone
proc port_slack {port min_max {way -from}} {
  set least ""
  foreach mode $::stage_modes {
    foreach corner $::stage_corners {
      foreach end [find_timing_paths $way $port -path_delay $min_max -scene ${mode}_$corner \
          -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$least eq "" || $slack < $least} {
          set least $slack
        }
      }
    }
  }
  return $least
}

# with "block", the same behind the slices' outputs, whose paths hold repair
# on the global routes buffered many times over: after it, a chain of three
# delay cells that it had put behind a slice's cpl_data bit for a 7 ps miss
# left 97 ps of hold slack at FF and 259 at SS
proc port_hold_delay {{first_round 0} {estimate -placement} {kind port}} {
  global port_hold_ports port_hold_rounds port_hold_step port_hold_buffer port_hold_delay_cell \
    port_hold_delay_cells port_hold_setup_reserve hold_margin setup_margin
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set places {}
  set delay_cells {}
  set delay_masters [lmap pair $port_hold_delay_cells { lindex $pair 0 }]
  unset_dont_use [get_lib_cells $delay_masters]
  if {$kind eq "port"} {
    set inputs [get_ports $port_hold_ports]
    set way -from
    set prefix port_hold
  } else {
    set inputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
    set way -through
    set prefix block_hold
  }
  for {set round $first_round} {$round < $first_round + $port_hold_rounds} {incr round} {
    set added 0
    foreach port $inputs {
      if {$kind eq "port"} {
        set name [get_full_name $port]
      } else {
        set name [get_full_name [get_nets -of_objects $port]]
      }
      set hold [port_slack $port min $way]
      if {$hold eq "" || $hold > 1e6 || $hold >= $hold_margin} {
        continue
      }
      set setup [port_slack $port max $way]
      if {$setup eq "" || $setup - $port_hold_step < $setup_margin + $port_hold_setup_reserve} {
        continue
      }
      set first [expr {![dict exists $places $name]}]
      if {$first} {
        dict set places $name [load_centre $name]
      }
      lassign [dict get $places $name] x y
      # the first cell of the tree stage, and the first behind a slice's
      # output, drives the loads and is a buffer; a later stage adds to a
      # chain that stands, with the least delay cell whose delay at FF
      # covers the miss
      if {$round == 0 || ($kind eq "block" && $first)} {
        set cell $port_hold_buffer
      } elseif {$first_round == 0} {
        set cell $port_hold_delay_cell
      } else {
        set cell [lindex $port_hold_delay_cells end 0]
        foreach {candidate delay} [join $port_hold_delay_cells] {
          if {$delay >= $hold_margin - $hold} {
            set cell $candidate
            break
          }
        }
      }
      set inst [insert_buffer -buffer_cell $cell -net [get_nets $name] \
        -buffer_name ${prefix}_${round}_$added -net_name ${prefix}_net_${round}_$added \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      if {$cell ne $port_hold_buffer} {
        lappend delay_cells [expr {[catch {$inst getName} inst_name] ? [get_full_name $inst] : $inst_name}]
      }
      incr added
    }
    puts "$kind hold round $round: $added cells"
    if {$added == 0} {
      break
    }
    estimate_parasitics $estimate
  }
  set_dont_use [get_lib_cells $delay_masters]
  # the delay cells stay as they are: setup repair would size them up
  if {[llength $delay_cells] > 0} {
    set_dont_touch $delay_cells
  }
}
