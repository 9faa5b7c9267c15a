set thread_count 8

# design
set cell_flavors {R L SL}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set extra_lefs {}
set extra_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set layer_rc {}

# floorplan
set site asap7sc7p5t
set die_width 135.54
set die_height 203.31
set macro_channel 5.0
set macro_halo 1.0
set utilization_basis core
set target_utilization 56
set placed_utilization 54
set utilization_tolerance 3
set pin_layer M6
set pin_edges {east}
set pin_margin 2.0
set pin_length 0.4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6

# power grid
set supply_layers {M1 M2 M3 M5 M6}
set grid_pin_layer M6
set rail_width 0.018
set m3_stripe {width 0.090 spacing 4.230 pitch 8.64 offset 2.16}
# M5 straps stay at 0.120 um, whose M4-M5 vias are the kit's fixed two-cut
# via with a 0.024 um M4 landing: at 0.216 um the vias onto the macros'
# M4 bars come from the wide power rule with 0.096 um landings, which break
# M4.W.3, so the drop is won back by halving the pitch
set m5_strap {width 0.120 spacing 0.072 pitch 2.16 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 8.64 offset 1.632}
set ir_share_pct 1.0

# scan
set scan_flop_target 550
set scan_flop_limit 600
set scan_exclude {}
set synchronizer_first_stages {}
set scan_fanout 16
set scan_tree_fanout_limit 64
set scan_out_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.60
set place_seed 1
set pad_sites 0
set repair_modes {func mbist shift}
set setup_margin 20

# clock tree
set tree_corners {slow fast}
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L
# a macro input needs 50 ps of hold at every corner (the macros' one view).
# Fed beside a leaf, release 2.0's macros were clocked 22 ps after the
# registers that feed them at FF (170.2 against 148.7 ps) and their inputs
# took 1,633 hold buffers. A register's clock to output is 43 ps at FF, so
# meeting 50 ps of hold and 8 of uncertainty without a buffer wants the
# macro some 15 to 30 ps ahead of its registers at FF, where the macros'
# inputs have 468 ps of setup slack at SS to give. One tree level above
# the leaf's input is about that much earlier. Two levels took the accum
# unit's macros up to the tree's first level, whose added load slowed the
# whole tree by 23 ps at SS
set macro_clock_lead_levels 1
set hold_margin 15
# the kit's delay cells, for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing and fill
set route_setup_margin 10
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}
