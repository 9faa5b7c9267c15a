source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
load_stage 6_detail_place
estimate_parasitics -placement

set setup_slack [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set report [open $results/timing_$mode.rpt w]
puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $mode $setup_slack $setup_total $hold_slack]
close $report

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
