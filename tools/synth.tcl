# settings from tools/tools.mk
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set handle [open $env(SYNTH_FILES)]
set files [split [string trim [read $handle]] "\n"]
close $handle

# libraries, macros last
foreach lib [concat $env(SYNTH_LIBS) $env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}

# flops with a scan twin only, so that each can become SDFHx* after the
# floorplan; scan skips the reset synchronizer's two
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# SLVT only where LVT and RVT miss the clock, and a late derate over the
# sign-off one to leave room for what layout loses
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE) derate $env(SYNTH_DERATE)]

# registers as written, for the register-level checks after layout
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_thread_count 4

# design
set options {}
foreach dir $env(SYNTH_INCLUDE) {
    lappend options -include $dir
}
foreach box $env(SYNTH_BLACKBOX) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$files
if {$env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy {*}$env(SYNTH_KEEP) {*}$env(SYNTH_UNITS)
}
link_design

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# the SDC names leaf pins of the flat netlist, and a pin inside a kept unit
# is not found here; at the top that drops the MBIST case analysis, which
# changes no period
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_checks -group_path_count 10 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/synth.v
write_netlist $out/synth_hier.v
