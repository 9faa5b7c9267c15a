source [file join [file dirname [info script]] .. flow top_common.tcl]

set eco_results $::env(ECO_RESULTS)
set patch_file $::env(ECO_PATCH)
set chain_file $results/scan_chains.rpt
set start_spef $results/final.spef

load_stage 10_final $repair_modes $tree_corners
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# release timing, from its own parasitics
read_spef $start_spef
follow_tree
report_scenes $eco_results/timing_start.rpt

# start state: every cell but the fill, with its master
set fill_masters {}
foreach flavor $cell_flavors {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_$flavor
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_masters} {
    dict set start_cells [$inst getName] $master
  }
}
remove_fillers

# the global router follows every edit from here on, so that the nets whose
# wires are made anew get guides at the end
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# registers by name, without the suffix that tells their reset and enable
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    dict set registers [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

# names as the netlist reader stores them, with bus brackets escaped, so
# that the DEF and the netlist written from the database name the same cell
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_name {name} {
  if {[regexp {^([^.]+)\.(.*)$} $name -> unit rest]} {
    return [layout_name "$unit.eco_$rest"]
  }
  return [layout_name "eco_$name"]
}

# a net of the patch, found by its owner in the layout
set patch_nets {}
set touched {}
proc layout_net {kind reference} {
  global block registers patch_nets touched
  switch $kind {
    register {
      set iterm [[dict get $registers $reference] findITerm QN]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_qn"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $reference] getNet]
      # the port buffer's output carries the port into the core
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    block {
      lassign [split $reference /] name pin
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    kept {
      set net [$block findNet $reference]
    }
    net {
      if {![dict exists $patch_nets $reference]} {
        dict set patch_nets $reference [odb::dbNet_create $block "eco_$reference"]
      }
      set net [dict get $patch_nets $reference]
    }
  }
  if {$net eq "NULL"} {
    error "patch net $kind $reference is not in the layout"
  }
  dict set touched [$net getName] 1
  return $net
}

proc reconnect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  return $old
}

# new registers as their scan twins, as the scan swap made the others
set handle [open $patch_file]
set patch [split [string trim [read $handle]] \n]
close $handle
set added {}
set new_registers {}
foreach line $patch {
  if {[lindex $line 0] eq "register"} {
    lassign $line - key name master
    regsub {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master {SDFH\1_ASAP7_75t_\2} twin
    set inst [odb::dbInst_create $block [$db findMaster $twin] [layout_name $name]]
    dict set registers $key $inst
    lappend added $inst
    lappend new_registers $inst
  }
}

# cone gates
foreach line $patch {
  switch [lindex $line 0] {
    cell {
      lassign $line - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
      dict set cone_cells $name $inst
      lappend added $inst
    }
    pin {
      lassign $line - name pin kind reference
      [[dict get $cone_cells $name] findITerm $pin] connect [layout_net $kind $reference]
    }
  }
}

# end points take the new cones; what they drove before is swept below
set freed {}
foreach line $patch {
  if {[lindex $line 0] ne "end"} {
    continue
  }
  lassign $line - kind owner pin net_kind reference
  set net [layout_net $net_kind $reference]
  switch $kind {
    register {
      lappend freed [reconnect [[dict get $registers $owner] findITerm $pin] $net]
    }
    block {
      lassign [split $owner /] name
      lappend freed [reconnect [[$block findInst $name] findITerm $pin] $net]
    }
    port {
      set port_buffer [[lindex [[[$block findBTerm $owner] getNet] getITerms] 0] getInst]
      lappend freed [reconnect [$port_buffer findITerm A] $net]
    }
  }
}
foreach line $patch {
  if {[lindex $line 0] eq "remove"} {
    set inst [dict get $registers [lindex $line 1]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend freed [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}

# dead logic: gates whose outputs drive nothing any more, back from the
# nets that lost their loads
set removed {}
while {[llength $freed] > 0} {
  set next {}
  foreach net [lsort -unique $freed] {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set live 1
          }
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  set freed $next
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
global_connect
puts "patch: [llength $added] cells added, of them [llength $new_registers] registers,\
  [llength $removed] removed"

# places: each new cell at the mean of the pins it joins, a few rounds so
# that cells of one cone pull together; then legal places, with every other
# cell locked
proc place_by_neighbours {cells rounds} {
  set core [[ord::get_db_block] getCoreArea]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst ne $inst && [$other_inst isPlaced]} {
            set box [$other_inst getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setLocation [expr {max([$core xMin], min($x, [$core xMax]))}] [expr {max([$core yMin], min($y, [$core yMax]))}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
place_by_neighbours $added 4
foreach inst $added {
  if {![$inst isPlaced]} {
    error "[$inst getName] joins no placed cell"
  }
}

set statuses {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst isPlaced] && ![$inst isFixed]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# new registers join the clock at the nearest leaf of their own root, at
# most a few on a leaf, and scan_en at the nearest scan flop
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set root ""
  for {set step 0} {$step < 64 && $root eq ""} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      set root "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set root "register [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$driver getName]] ""]"
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_roots($start) $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && $inst ni $new_registers} {
    lappend flops $inst
  }
}
proc by_distance {inst candidates} {
  set box [$inst getBBox]
  set keyed {}
  foreach other $candidates {
    set other_box [$other getBBox]
    lappend keyed [list [expr {abs([$box xCenter] - [$other_box xCenter]) + abs([$box yCenter] - [$other_box yCenter])}] $other]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

set leaf_share 4
set clock_sources {}
foreach line $patch {
  if {[lindex $line 0] eq "clock"} {
    dict set clock_sources [lindex $line 1] [lrange $line 2 end]
  }
}
set leaf_added {}
dict for {key source} $clock_sources {
  set inst [dict get $registers $key]
  set joined 0
  foreach other [by_distance $inst $flops] {
    set leaf [[$other findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {[clock_root $leaf] eq $source && (![dict exists $leaf_added $leaf_name] || [dict get $leaf_added $leaf_name] < $leaf_share)} {
      reconnect [$inst findITerm CLK] $leaf
      dict incr leaf_added [$leaf getName]
      set joined 1
      break
    }
  }
  if {!$joined} {
    error "no clock leaf of $source near [$inst getName]"
  }
}

# each new scan flop goes into the chain of its nearest scan flop, just
# ahead of it, unless that chain is full
set chains {}
set chain_of {}
set handle [open $chain_file]
foreach line [split [string trim [read $handle]] \n] {
  lassign [regexp -inline -all {\S+} $line] index position name
  dict lappend chains $index $name
  dict set chain_of $name $index
}
close $handle
foreach inst $new_registers {
  set room 0
  foreach other [by_distance $inst $flops] {
    set index [dict get $chain_of [$other getName]]
    if {[llength [dict get $chains $index]] < $scan_flop_limit} {
      set room 1
      break
    }
  }
  if {!$room} {
    error "no scan chain has room for [$inst getName]"
  }
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_qn"]
  }
  reconnect [$inst findITerm SE] [[$other findITerm SE] getNet]
  reconnect [$inst findITerm SI] [[$other findITerm SI] getNet]
  reconnect [$other findITerm SI] [$output getNet]
  set order [dict get $chains $index]
  set at [lsearch -exact $order [$other getName]]
  dict set chains $index [linsert $order $at [$inst getName]]
  dict set chain_of [$inst getName] $index
}
set report [open $eco_results/scan_chains.rpt w]
dict for {index order} $chains {
  set position 0
  foreach name $order {
    puts $report "$index $position $name"
    incr position
  }
}
close $report
global_connect

# repair on the new paths only: every cell of the release and every net
# that the patch left alone keep still. Repair also moves cells to make
# room, so the release's cells stay locked until the last legalization.
set held_cells {}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
    if {[$inst isPlaced] && ![$inst isFixed]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "repair: [llength $added] new cells, [dict size $touched] nets free,\
  [llength $held_cells] cells and [llength $held_nets] nets held"

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_scenes $eco_results/timing_patch.rpt
repair_limits
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
estimate_parasitics -placement
report_scenes $eco_results/timing_repair.rpt

# routes of every net whose pins changed or moved are made anew
set rerouted {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || [dict get $start_cells [$inst getName]] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_results/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# fill, checks and the final views, as the release's final stage
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies
set antenna_faults [check_antennas -report_file $eco_results/antenna.rpt]
puts "antenna faults: $antenna_faults"

write_db $eco_results/eco.odb
write_def $eco_results/eco.def
write_verilog -remove_cells $fill_masters $eco_results/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_results/eco.spef
read_spef $eco_results/eco.spef
follow_tree
report_clock_skew
report_design_area
report_scenes $eco_results/timing_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# what changed, against the release's cells
set end_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_masters} {
    dict set end_cells [$inst getName] $master
  }
}
set changes [open $eco_results/changes.txt w]
set counts {added 0 removed 0 resized 0}
dict for {name master} $end_cells {
  if {![dict exists $start_cells $name]} {
    puts $changes "added $name $master"
    dict incr counts added
  } elseif {[dict get $start_cells $name] ne $master} {
    puts $changes "resized $name [dict get $start_cells $name] $master"
    dict incr counts resized
  }
}
dict for {name master} $start_cells {
  if {![dict exists $end_cells $name]} {
    puts $changes "removed $name $master"
    dict incr counts removed
  }
}
foreach name [lsort $rerouted] {
  if {[$block findNet $name] ne "NULL"} {
    puts $changes "rerouted $name"
  }
}
close $changes
set summary [open $eco_results/summary.txt w]
puts $summary "cells added [dict get $counts added], removed [dict get $counts removed],\
  resized [dict get $counts resized]; nets rerouted [llength $rerouted]; antenna faults $antenna_faults"
close $summary
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [llength $rerouted] nets rerouted"
