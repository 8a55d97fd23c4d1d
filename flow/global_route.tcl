# ---------------------------------------------------------------------------
# global_route.tcl : global routes, repair on them and antennas
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] open_design.tcl]

set reports $::env(FLOW_REPORTS)

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# The adjustments are set here, not before placement, so that the placer
# does not read them as congestion.
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
foreach {layer adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------
global_route -congestion_iterations $groute_congestion_iterations \
    -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_figures global_route_first

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas $kit_diode_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
check_antennas -report_file $reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_figures global_route

save_stage
