source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place $repair_modes $tree_corners

# each clock gate goes to the middle of the registers that it clocks. Left
# where placement put it, next to its enable logic, a gate of the apply
# queue drove leaves across the whole slice width and made its registers
# the latest of the tree by 9 ps
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
detailed_placement

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# macro clock pins leave the clock net while the tree is built, or the
# builder gives the macros a tree of their own that reaches them well ahead
# of the flops
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_LIMITS)

# leaves of the register tree: nets that clock flops and reach the clock
# port through tree buffers alone, so never behind a clock gate
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops > 0 && $driver ne "" && [ungated $net]} {
    lappend leaves $driver
  }
}
puts "register tree: [llength $leaves] leaf buffers"

# each macro takes a buffer of its own at its clock pin, since
# a macro clock pin loads a leaf as much as twenty flops do and would make
# it late. The buffer is fed from the tree macro_clock_lead_levels buffers
# above that leaf's input, so that the macro is clocked ahead of the
# registers that feed it (the settings derive the lead)
set db [ord::get_db]
set macro_buffer [$db findMaster $macro_clock_buffer]
set pins_of {}
foreach iterm $macro_clocks {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $pins_of {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_lead_levels} {incr level} {
    set above ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set above [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$above eq ""} {
      break
    }
    set feed $above
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  incr index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "$name: [$buffer getName] on [$feed getName], beside [$best getName]"
}

follow_tree
estimate_parasitics -placement
source [file join $flow_dir scan_order.tcl]
global_connect
detailed_placement

follow_tree
estimate_parasitics -placement
report_clock_skew
report_scenes $results/timing_cts_tree.rpt

# setup, then hold at both corners, with a margin for the top's flat timing
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew
report_design_area
report_scenes $results/timing_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 7_cts
