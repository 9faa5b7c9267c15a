set thread_count 8

# design
set cell_flavors {R L SL}
set macro_masters {}
set extra_lefs {build/layout/eca_slice/views/eca_slice.lef}
set extra_libs {build/layout/eca_slice/views/eca_slice_ss.lib}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set layer_rc {M8 8.4e-3 M9 8.9e-3}

# floorplan
set site asap7sc7p5t
set spine_width 46.98
set edge_channel 10.0
set middle_channel 8.0
set macro_halo 1.0
set utilization_basis free
set target_utilization 40
set utilization_limit 70
set pin_layers {M5 M7}
set pin_track_share 0.5
# M7 pins on every other track of the north and south edges
set pin_sparse_layers {M7}
set pin_margin 2.0
set pin_length 0.4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# power grid
set supply_layers {M1 M2 M3 M5 M6 M7 M8 M9}
set grid_pin_layer M9
set rail_width 0.018
set m3_stripe {width 0.090 spacing 4.230 pitch 8.64 offset 2.16}
set m5_strap {width 0.120 spacing 0.072 pitch 4.32 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 8.64 offset 1.632}
set m7_strap {width 0.544 spacing 0.096 pitch 5.4 offset 2.0}
set m8_strap {width 2.000 spacing 1.000 pitch 6.0 offset 1.0}
set m9_strap {width 1.600 spacing 8.400 pitch 20.0 offset 10.0}
set bump_pitch 40.0
set ir_share_pct 2.0

# scan
set scan_flop_target 550
set scan_flop_limit 600
set scan_exclude {u_reset_sync.*}
set synchronizer_first_stages {u_reset_sync.*}
set scan_fanout 16
set scan_tree_fanout_limit 64
set scan_out_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.55
set place_seed 1
set pad_sites 0
set repair_modes {func mbist shift}
set setup_margin 45

# clock tree
set tree_corners {slow fast}
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 15
# the kit's delay cells, for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# the slices' registers at the mean arrival of the top's own: the slice's
# view session gives their mean at SS, and buffers ahead of each slice's
# clock pin add what is missing, each some 15 ps at SS
set slice_clock_report build/layout/eca_slice/views/eca_slice_clock_ss.txt
set slice_clock_buffer BUFx4_ASAP7_75t_L
set slice_clock_step 15.0
set slice_clock_buffers_max 6
# hold delay behind the data inputs, once a port ahead of its fanout: rounds
# of one cell while the port misses the hold margin and keeps this much
# setup slack beyond the setup margin; the first, which drives the port's
# loads, a buffer of some 13 ps at FF and 24 at SS, each further one a
# delay cell of 34 and 67 ps. Scan inputs are left to repair: behind them,
# on the slices' pins, the buffers crowded the pins' M7 wires
set port_hold_ports {in_valid in_last in_header* in_data* cpl_ready mem_ar_ready mem_r_valid mem_r_data* mem_w_ready}
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_delay_cell HB4xp67_ASAP7_75t_R
# on the global routes, the least of these (cell, delay at FF in ps) that
# covers a port's miss
set port_hold_delay_cells {{HB1xp67_ASAP7_75t_R 11.6} {HB2xp67_ASAP7_75t_R 18.2} {HB3xp67_ASAP7_75t_R 25.6} {HB4xp67_ASAP7_75t_R 33.8}}
# the most that one cell adds at SS, kept in hand beyond the setup margin
set port_hold_step 70.0
set port_hold_rounds 8
set port_hold_setup_reserve 100.0

# routing and fill
set route_setup_margin 35
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}

# static drop: a bump on every other M9 strap of a net, each net's first
# row of bumps at the given y (um), and the slices at the power of their
# own sign-off run, since their views carry none
set bump_size 16.0
set bump_rows {VDD 5.0 VSS 25.0}
set supply_voltage 0.7
set block_power {eca_slice 0.1145}
