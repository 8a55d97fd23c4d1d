# ---------------------------------------------------------------------------
# top_detail_route.tcl : spin top detailed routing with a time budget
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. top open_top.tcl]

set reports $::env(FLOW_REPORTS)
lassign [split $routing_signal_layers -] bottom_layer top_layer

# Without a time budget a route that stalls ends with violations left.
# With one, the router makes new starts while they gain.
hook_detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $droute_iterations -or_seed $droute_seed \
    -output_drc $reports/detail_route_drc.rpt -verbose 1

check_antennas -report_file $reports/detail_route_antennas.rpt

save_stage
