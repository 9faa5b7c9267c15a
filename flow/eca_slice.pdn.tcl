add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M3 -width [dict get $m3_stripe width] \
  -spacing [dict get $m3_stripe spacing] \
  -pitch [dict get $m3_stripe pitch] -offset [dict get $m3_stripe offset]
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
  -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
  -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] \
  -offset [dict get $m6_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M5 M6}

# macros, whose M4 supply bars meet the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
