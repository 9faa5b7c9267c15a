source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]

# chains are the scan_in ports that still drive nothing, taken north to
# south by their pins, since ports wired to a hardened block carry its own
# chains
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend chains [list $index $y]
  }
}
set chains [lsort -integer -decreasing -index 1 $chains]
set chain_count [llength $chains]
if {$chain_count == 0} {
  error "no scan_in ports"
}
set needed [expr {($flop_count + $scan_flop_target - 1) / $scan_flop_target}]
if {$needed != $chain_count} {
  puts "WARNING: $flop_count scan flops want $needed chains of $scan_flop_target, the ports give $chain_count"
}
# chains over the limit are still stitched, so that placement goes on, and
# the floorplan check fails on them
if {$flop_count > $chain_count * $scan_flop_limit} {
  puts "WARNING: $flop_count scan flops exceed $chain_count chains of $scan_flop_limit"
}

# each chain takes a band of rows, north to south, and runs west along the
# upper half of its band and back east along the lower half, so that both
# ends lie near the pins on the east edge
set flops [lsort -integer -decreasing -index 2 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set report [open $results/scan_chains.rpt w]
foreach chain $chains {
  set index [lindex $chain 0]
  set length [expr {$base + ([lsearch -exact $chains $chain] < $extra ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set upper [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set lower [lsort -integer -increasing -index 1 [lrange $band $half end]]

  # a chain must not end on a synchronizer's first stage, nor on a flop that
  # case analysis holds, whose scan_out would then have no timing arc
  set order [concat $upper $lower]
  for {set end [expr {[llength $order] - 1}]} {$end > 0} {incr end -1} {
    set inst [lindex $order $end 0]
    set held [sta::pin_sim_logic_value [get_pins [$inst getName]/QN]]
    set synchronizer 0
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {$held ni {0 1} && !$synchronizer} {
      break
    }
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  set previous [port_net $block "scan_in\[$index\]"]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [pin_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    puts $report "$index $position [$inst getName]"
    incr position
  }

  # the RTL ties scan_out low, so the tie cell gives way to a buffer
  set out_net [port_net $block "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set last_flop [lindex $flop 0]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [$last_flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "chain $index: $length flops"
}
close $report

# the clock tree stage rewrites scan_chains.rpt in its own order, and reads
# the stitched order from this copy, so that it can run again on its own
file copy -force $results/scan_chains.rpt $results/scan_chains_stitched.rpt
global_connect

# scan_en tree
set_max_fanout $scan_fanout [get_ports scan_en]
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)

check_supplies 0
save_stage 5_scan_stitch
