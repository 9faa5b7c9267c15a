set platform $::env(PLATFORM_DIR)
set out $::env(FLAT_DIR)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set block_netlist $::env(BLOCK_NETLIST)
set block_spefs $::env(BLOCK_SPEFS)
set sdc_file $::env(SDC)
set modes {func mbist shift}
set corners {SS FF}
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

file mkdir $out
file delete -force $out/summary.txt

# every input is there before anything is read
foreach file [list $top_netlist $top_spef $block_netlist $sdc_file {*}[dict values $block_spefs]] {
  if {![file exists $file]} {
    error "flat timing: $file is missing"
  }
}

# cells of every threshold voltage, and the memories' one typical view,
# which serves every corner
proc corner_libraries {tag} {
  global platform memories
  set files {}
  foreach flavor {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_\[0-9\]*.lib*]
    }
  }
  foreach memory $memories {
    lappend files $platform/lib/NLDM/$memory.lib
  }
  return $files
}

foreach tag $corners {
  foreach lib [corner_libraries $tag] {
    read_liberty $lib
  }
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design eca_top

# the slice's own constraints hold its MBIST state at the pin register of
# bist_active and derate its memories, which have a typical view alone;
# the top's constraints can name neither, so both are repeated here for
# every slice, each mode as the slice's constraints set it
proc read_modes {} {
  foreach mode $::modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::sdc_file
    set_mode $mode
    set state_pins [get_pins u_slice*/bist_active_q*/QN]
    if {$mode eq "func"} {
      set_case_analysis 1 $state_pins
    } elseif {$mode eq "mbist"} {
      set_case_analysis 0 $state_pins
    }
    set memory_cells [get_lib_cells [lmap memory $::memories { string cat */ $memory }]]
    set_timing_derate -early -cell_delay 0.90 $memory_cells
    set_timing_derate -late -cell_delay 1.10 $memory_cells
  }
}
read_modes
foreach mode $modes {
  foreach tag $corners {
    define_scene ${mode}_$tag -mode $mode -liberty [corner_libraries $tag]
  }
}

# one extraction serves both corners, as in the layout flow
read_spef $top_spef
dict for {instance spef} $block_spefs {
  read_spef -path $instance $spef
}

# port delays count from the mean clock arrival once the tree is timed
set ::clock_tree_built 1
read_modes
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# every net with a load has parasitics; outputs that drive nothing, such
# as the unused carries of adders, have no net in the extraction
set faults {}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach name [lrange [split $annotation \n] 1 end] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
  }
}
puts "[lindex [split $annotation \n] 0] $bare of them drive loads."
if {$bare > 0} {
  lappend faults "$bare driven nets without parasitics"
}

# slice boundary at its minimum: for each input the earliest arrival, and
# for each output the least delay behind it that keeps the top's hold, both
# counted from the mean clock arrival at the slice's registers, as the
# slice's own constraints count their port delays. The slice checks hold
# from its own early clock against its late one, so the top's share of the
# clock is taken late for inputs and early for outputs. The output side
# gives back the credit for the shared clock path and leaves the hold
# uncertainty in, so both err on the safe side.
proc clock_entry {instance scene min_max} {
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    if {[string match $instance/*/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      break
    }
  }
  set entry ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $scene} {
      set entry [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  return $entry
}

# mean clock arrival at the registers, early (setup's capture clock) or late
# (hold's), and the arrival at the instance's clock entry
proc clock_arrivals {instance scene side} {
  set min_max [dict get {early max late min} $side]
  set ends [find_timing_paths -path_delay $min_max -to [get_pins $instance/*/D] -scene $scene \
    -endpoint_path_count 1 -group_path_count 1000000]
  set sum 0.0
  foreach end $ends {
    set sum [expr {$sum + [$end target_clk_arrival] - [$end target_clk_time]}]
  }
  set entry [clock_entry $instance $scene [dict get {early min late max} $side]]
  return [list [expr {1e12 * $sum / [llength $ends]}] $entry]
}

# the first leaf pin of a path inside the instance for an input, the last
# one for an output, with its arrival and the port whose net it is on
proc boundary_point {end instance side} {
  set found {}
  foreach point [$end points] {
    set pin [$point pin]
    if {![string match $instance/* [get_full_name $pin]]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set found [list [expr {1e12 * [$point arrival]}] [string range $net [string length $instance/] end]]
    if {$side eq "input"} {
      break
    }
  }
  return $found
}

set budgets [open $out/slice_budgets.rpt w]
puts $budgets [format "%-6s %-6s %-9s %-7s %-5s %9s  %s" mode corner instance side group min_ps port]
set least {}
foreach mode $modes {
  foreach tag $corners {
    set scene ${mode}_$tag
    foreach instance [dict keys $block_spefs] {
      lassign [clock_arrivals $instance $scene early] early_mean early_entry
      lassign [clock_arrivals $instance $scene late] late_mean late_entry
      set spread [expr {$late_entry - $early_entry}]
      puts $budgets [format "%-6s %-6s %-9s %-7s %-5s %9.1f  mean early, late %.1f, entry early %.1f, late %.1f" \
        $mode $tag $instance clock - $early_mean $late_mean $early_entry $late_entry]
      foreach side {input output} {
        set found {}
        foreach end [find_timing_paths -path_delay min -scene $scene \
            -through [get_pins $instance/* -filter "direction == $side"] \
            -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint] {
          lassign [boundary_point $end $instance $side] arrival port
          if {$port eq ""} {
            continue
          }
          if {$side eq "input"} {
            set room [expr {$arrival - $early_mean - $spread}]
          } else {
            set room [expr {1e12 * ([$end slack] - abs([$end check_crpr])) - ($arrival - $late_mean) - $spread}]
          }
          regexp {^[a-z]+} $port group
          if {![dict exists $found $group] || $room < [lindex [dict get $found $group] 0]} {
            dict set found $group [list $room $port]
          }
        }
        foreach group [lsort [dict keys $found]] {
          lassign [dict get $found $group] room port
          puts $budgets [format "%-6s %-6s %-9s %-7s %-5s %9.1f  %s" $mode $tag $instance $side $group $room $port]
          set key [list $mode $side $group]
          if {![dict exists $least $key] || $room < [dict get $least $key]} {
            dict set least $key $room
          }
        }
      }
    }
  }
}
puts $budgets "\nleast over corners and instances, ps"
foreach key [lsort [dict keys $least]] {
  puts $budgets [format "%-6s %-7s %-5s %9.1f" {*}$key [dict get $least $key]]
}
close $budgets

# worst setup and hold path of each scene, of all and of those through
# a slice port, with the slice ports that it crosses
proc crossings {end} {
  set steps {}
  set inside ""
  set last_port ""
  set first 1
  foreach point [$end points] {
    set name [get_full_name [$point pin]]
    set instance ""
    regexp {^(u_slice[0-9]+)/} $name -> instance
    set port ""
    if {$instance ne ""} {
      set net [get_full_name [get_nets -of_objects [$point pin]]]
      set port [string range $net [string length $instance/] end]
    }
    if {$instance ne $inside} {
      if {$inside ne ""} {
        lappend steps "out $inside/$last_port"
      }
      if {$instance ne "" && $first} {
        lappend steps "starts in $instance"
      } elseif {$instance ne ""} {
        lappend steps "in $instance/$port"
      }
      set inside $instance
    }
    set last_port $port
    set first 0
  }
  if {$inside ne ""} {
    lappend steps "ends in $inside"
  }
  return [expr {[llength $steps] ? [join $steps ", "] : "none"}]
}

# clock arrival at the registers of the top and of each slice, mode func,
# midway between the early arrival (setup's capture clock) and the late
# one (hold's) at each register with a timed data pin, in ps: a table,
# which fails only where a group has no register
set arrivals [open $out/clock_arrivals.rpt w]
puts $arrivals [format "%-6s %-9s %9s %9s %9s %9s" corner group registers min_ps mean_ps max_ps]
set data_pins [all_registers -data_pins]
foreach tag $corners {
  set sides {}
  foreach min_max {max min} {
    foreach end [find_timing_paths -path_delay $min_max -to $data_pins -scene func_$tag \
        -endpoint_path_count 1 -group_path_count 10000000] {
      set name [get_full_name [$end pin]]
      dict set sides [file dirname $name] $min_max [expr {1e12 * ([$end target_clk_arrival] - [$end target_clk_time])}]
    }
  }
  set groups {}
  dict for {register times} $sides {
    if {[dict size $times] != 2} {
      continue
    }
    set group top
    regexp {^(u_slice[0-9]+)/} $register -> group
    dict lappend groups $group [expr {([dict get $times max] + [dict get $times min]) / 2}]
  }
  foreach group [concat top [lsort [lsearch -all -inline [dict keys $groups] u_slice*]]] {
    if {![dict exists $groups $group]} {
      lappend faults "no register of $group has a clock arrival at $tag"
      continue
    }
    set times [lsort -real [dict get $groups $group]]
    puts $arrivals [format "%-6s %-9s %9d %9.1f %9.1f %9.1f" $tag $group [llength $times] [lindex $times 0] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
  }
}
close $arrivals

set worst [open $out/worst_paths.rpt w]
puts $worst [format "%-6s %-6s %-5s %-5s %8s  %s" mode corner check paths slack_ps \
  "startpoint -> endpoint (slice pins crossed)"]
foreach mode $modes {
  foreach tag $corners {
    set scene ${mode}_$tag
    foreach {check min_max} {setup max hold min} {
      foreach {kind through} [list all {} slice [list -through [get_pins u_slice*/*]]] {
        set end [lindex [find_timing_paths -path_delay $min_max -scene $scene -path_group clk {*}$through \
          -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} {
          lappend faults "$scene has no $check path ($kind)"
          continue
        }
        set points [$end points]
        puts $worst [format "%-6s %-6s %-5s %-5s %8.1f  %s -> %s (%s)" $mode $tag $check $kind \
          [expr {1e12 * [$end slack]}] [get_full_name [[lindex $points 0] pin]] \
          [get_full_name [[lindex $points end] pin]] [crossings $end]]
      }
    }
  }
}
puts $worst ""
foreach mode $modes {
  foreach tag $corners {
    foreach min_max {max min} {
      with_output_to_variable text {
        report_checks -scene ${mode}_$tag -path_delay $min_max -path_group clk -format full_clock_expanded \
          -fields {input_pins} -digits 1
      }
      puts $worst $text
    }
  }
}
close $worst

set summary [open $out/summary.txt w]
puts $summary [format "%-6s %-6s %10s %12s %10s %12s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach mode $modes {
  foreach tag $corners {
    set scene ${mode}_$tag
    set values [list [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    foreach value $values {
      if {abs($value) > 1e20} {
        lappend faults "$scene has no timed path"
      } elseif {$value < 0} {
        lappend faults "$scene misses by [format %.1f $value] ps"
      }
    }
    puts $summary [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $tag {*}$values]
    report_checks -scene $scene -path_delay max -format end -group_path_count 5 > $out/setup_$scene.rpt
    report_checks -scene $scene -path_delay min -format end -group_path_count 5 > $out/hold_$scene.rpt
  }
}
puts $summary [expr {[llength $faults] ? "FAIL: [join [lsort -unique $faults] {, }]" : "PASS"}]
close $summary

set handle [open $out/summary.txt]
puts [read $handle]
close $handle
if {[llength $faults]} {
  exit 1
}
