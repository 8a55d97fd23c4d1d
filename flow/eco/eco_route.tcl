# ---------------------------------------------------------------------------
# eco_route.tcl : detailed routing, antennas and fill after the ECO
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. open_design.tcl]

set reports $::env(FLOW_REPORTS)
lassign [split $routing_signal_layers -] bottom_layer top_layer
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

proc route_changed {round} {
    global bottom_layer top_layer droute_iterations droute_seed reports
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $droute_iterations -or_seed $droute_seed \
        -output_drc $reports/eco_route_drc_$round.rpt -verbose 1
}

route_changed 1

# Long rerouted nets can break the antenna rules again: diodes and another
# route, up to three times.
for {set round 2} {$round <= 4} {incr round} {
    set violations [check_antennas -report_file $reports/eco_route_antennas_[expr {$round - 1}].rpt]
    puts "eco_route: antenna check [expr {$round - 1}]: $violations"
    if {$violations == 0} break
    repair_antennas $kit_diode_cell -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    global_connect
    route_changed $round
}
check_antennas -report_file $reports/eco_route_antennas.rpt

filler_placement $kit_fill_cells
check_placement -verbose
global_connect

save_stage
