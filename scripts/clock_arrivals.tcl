source [file join $::env(FLOW_DIR) $::env(CHECK_COMMON)]
if {![info exists macro_clock_pins]} {
  set macro_clock_pins {}
}

# final layout at SS, extracted, mode func, without derates, so that an
# arrival is the tree's own delay
set ::env(SIGNOFF_MODE) func
read_libraries slow
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate

# register clock pins and the macros' clock pins
set block [ord::get_db_block]
set sinks [all_registers -clock_pins]
set names [lmap pin $sinks { get_full_name $pin }]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL" && $name ni $names} {
      lappend sinks [get_pins $name]
      lappend names $name
    }
  }
}
if {[llength $sinks] == 0} {
  error "no clock sinks found"
}

# each sink with its leaf driver and whether a clock gate lies on its way
set dbu [$block getDefUnits]
set table [open $::env(CHECK_REPORT) w]
puts $table "sink,master,x_um,y_um,arrival_ps,leaf,leaf_master,leaf_x_um,leaf_y_um,gated"
foreach pin $sinks {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  set inst [$iterm getInst]
  set leaf ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set leaf [$other getInst]
    }
  }
  if {$leaf eq ""} {
    error "$name has no clock driver"
  }
  set gated 0
  set walk $leaf
  for {set depth 0} {$walk ne "" && $depth < 32} {incr depth} {
    if {[string match ICG* [[$walk getMaster] getName]]} {
      set gated 1
    }
    set input [$walk findITerm A]
    if {$input eq "NULL"} {
      set input [$walk findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] > 0} {
      break
    }
    set walk ""
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set walk [$other getInst]
      }
    }
  }
  lassign [$inst getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  puts $table [join [list $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [format %.2f [get_property $pin arrival_max_rise]] [$leaf getName] [[$leaf getMaster] getName] \
    [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}] $gated] ,]
}
close $table
puts "[llength $sinks] clock sinks written to $::env(CHECK_REPORT)"
