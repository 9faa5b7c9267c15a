source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $level
read_constraints $sdc_file
source $platform/setRC.tcl
check_constraints

# die and rows
source $results/plan.tcl
initialize_floorplan -die_area $die_area -core_area $die_area -site $site
source $platform/openRoad/make_tracks.tcl

# macros
set block [ord::get_db_block]
foreach {master slots} $macro_slots {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $slots]} {
    error "$master: [llength $names] instances for [llength $slots] slots"
  }
  foreach name $names slot $slots {
    lassign $slot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# every macro inside the core, on the grid, and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "macro [$inst getName] has no slot"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# pins
foreach place $pin_places {
  lassign $place name layer x y size
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

# taps and row keep-outs around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
