# times in ps, loads in fF

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
    error "eca_slice.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# the pin register of bist_active stores the port's value, and its only
# output is QN, so QN carries the inverse of the MBIST state
set bist_state_pin [get_pins {bist_active_q*/QN}]
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "func"} {
    set_case_analysis 1 $bist_state_pin
} elseif {$mode eq "mbist"} {
    set_case_analysis 0 $bist_state_pin
}

# drivers and loads
# timing views of the slice are written without drivers, since a view
# counts the clock port's driver into every arc and the top has its own
if {![info exists ::env(SDC_WITHOUT_DRIVERS)] || !$::env(SDC_WITHOUT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have typical Liberty only, so they take 10% either way
set macros [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# slice ports, against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.45 * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $budget $inputs
set_output_delay {*}$outside -max $budget $outputs

# the routed top delivers every input at least 26 ps after the mean clock
# arrival at FF, scan_in 20 ps, so the slice repairs hold from 20 ps on and
# leaves the rest of the margin to the top; scan_in feeds one flop a chain
# and keeps 0
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [delete_from_list $inputs $scan_inputs]
set_input_delay {*}$outside -min 0 $scan_inputs

# the top's hold paths behind the outputs are up to 58 ps shorter than the
# slice's own launch, and the top closes them on the slice's views, which
# carry its clock to output, so the outputs keep 0
set_output_delay {*}$outside -min 0 $outputs
