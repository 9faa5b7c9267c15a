add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc strap {layer settings} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# spine and channels, fed from the bumps on M9
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap M3 $m3_stripe
strap M5 $m5_strap
strap M6 $m6_strap
strap M7 $m7_strap
strap M8 $m8_strap
strap M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, whose M6 supply pins take the M7 straps
define_pdn_grid -name slices -macro -cells eca_slice -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
