# scan chains in clock-leaf order: each chain keeps its flops and its last
# flop, and its flops are grouped by the clock net at their CLK pins, so
# that shift paths cross from one leaf to another only between groups. The
# groups follow in the order of their latest clock arrival, latest first,
# so that at each crossing the capturing flop is clocked no later than the
# one that launches: a crossing the other way round asks the skew between
# the two leaves of hold buffers. The stage times the built tree first
set block [ord::get_db_block]
set chains {}
set report_file $results/scan_chains.rpt
set handle [open $results/scan_chains_stitched.rpt]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3} {
    lassign $line index position name
    dict lappend chains $index $name
  }
}
close $handle

proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set crossings_before 0
set crossings_after 0
set freed {}
set report [open $report_file w]
dict for {index names} $chains {
  set insts [lmap name $names { $block findInst $name }]
  set last [lindex $insts end]

  set groups {}
  set position 0
  foreach inst [lrange $insts 0 end-1] {
    dict lappend groups [clock_group $inst] [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {group members} $groups {
    set latest 0.0
    foreach member $members {
      set clock_pin [get_pins [[lindex $member 1] getName]/CLK]
      set latest [expr {max($latest, [get_property $clock_pin arrival_max_rise])}]
    }
    lappend keyed [list $latest [lmap member $members { lindex $member 1 }]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  lappend order $last

  foreach old [lrange $insts 1 end] previous [lrange $insts 0 end-1] {
    if {[clock_group $old] ne [clock_group $previous]} {
      incr crossings_before
    }
  }

  # the first flop keeps the scan_in net, every other takes the QN net of
  # the one before it, bypassing the buffers that repair put on the old
  # shift branches
  set scan_in_net [[[lindex $insts 0] findITerm SI] getNet]
  set previous ""
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$previous eq ""} {
      set net $scan_in_net
    } else {
      set net [[$previous findITerm QN] getNet]
      if {[clock_group $inst] ne [clock_group $previous]} {
        incr crossings_after
      }
    }
    if {$old_net ne $net} {
      $si disconnect
      $si connect $net
      lappend freed $old_net
    }
    puts $report "$index $position [$inst getName]"
    set previous $inst
    incr position
  }
}
close $report

# buffers left without loads by the new order go, and so do their nets
set removed 0
while {[llength $freed] > 0} {
  set next {}
  foreach net [lsort -unique $freed] {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend next $input
    incr removed
  }
  set freed $next
}
puts "scan order: [dict size $chains] chains, leaf crossings $crossings_before before and\
  $crossings_after after, $removed buffers removed"
