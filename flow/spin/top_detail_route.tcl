# ---------------------------------------------------------------------------
# top_detail_route.tcl : spin top detailed routing, to a clean route
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. top open_top.tcl]

set reports $::env(FLOW_REPORTS)
lassign [split $routing_signal_layers -] bottom_layer top_layer

proc violation_count {report} {
    set channel [open $report r]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# A call that stalls with violations left ends without closing the route.
# The next call keeps the sound wires and routes the rest again, so the
# route is called again while it gains.
set left -1
for {set call 1} {$call <= $droute_calls} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $droute_iterations -or_seed $droute_seed \
        -output_drc $reports/detail_route_drc.rpt -verbose 1
    set count [violation_count $reports/detail_route_drc.rpt]
    puts "detail_route: call $call leaves $count violations"
    if {$count == 0 || ($left >= 0 && $count >= $left)} {
        break
    }
    set left $count
}

check_antennas -report_file $reports/detail_route_antennas.rpt

save_stage
