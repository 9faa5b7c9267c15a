source [file join [file dirname [info script]] top_common.tcl]

load_stage 8_global_route $repair_modes $tree_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# the in_data pins stand at the track pitch on the north edge, where
# detailed routing can leave a few spacing markers between their wires; the
# make include names a hook that mends them on the routed design and stops
# the stage on any that remain
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

save_stage 9_detail_route
