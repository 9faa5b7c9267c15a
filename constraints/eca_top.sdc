# times in ps, loads in fF

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
    error "eca_top.sdc: unknown mode $mode"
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
# the MBIST active register and its spine copies toward the slices hold
# the mode; the kit's flops have only QN, so QN carries the inverse
set bist_state_pins [get_pins {
    u_mbist_ctrl.active_q*/QN
    u_spine_north.control_q?1?*/QN
    u_spine_south.control_q?1?*/QN
}]
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "func"} {
    set_case_analysis 1 $bist_state_pins
} elseif {$mode eq "mbist"} {
    set_case_analysis 0 $bist_state_pins
}

# drivers and loads
# timing views are written without drivers, since a view counts the clock
# port's driver into every arc and the chip has its own
if {![info exists ::env(SDC_WITHOUT_DRIVERS)] || !$::env(SDC_WITHOUT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [get_ports mem_* -filter "direction == output"]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports, against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

if {$mode eq "shift"} {
    # tester
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 4000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
} else {
    # memory port
    set memory_inputs [get_ports mem_* -filter "direction == input"]
    set memory_outputs [get_ports mem_* -filter "direction == output"]
    set_input_delay {*}$outside -max 500 $memory_inputs
    set_input_delay {*}$outside -min 0 $memory_inputs
    set_output_delay {*}$outside -max 550 $memory_outputs
    set_output_delay {*}$outside -min 0 $memory_outputs

    # ingress, completion, reset and scan
    set other_inputs [delete_from_list $inputs $memory_inputs]
    set other_outputs [delete_from_list $outputs $memory_outputs]
    set_input_delay {*}$outside -max 400 $other_inputs
    set_input_delay {*}$outside -min 0 $other_inputs
    set_output_delay {*}$outside -max 400 $other_outputs
    set_output_delay {*}$outside -min 0 $other_outputs
}

# reset
# rst_n is asynchronous and reaches only the first of two synchronizer
# flops, which have no clear, so every other path starts at a clock edge,
# the port handshakes that the synchronizer masks among them. The bound
# keeps the first stage next to the pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
