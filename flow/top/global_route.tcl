# ---------------------------------------------------------------------------
# global_route.tcl : top global routes, repair on them and antennas
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]

set reports $::env(FLOW_REPORTS)

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
foreach {layer adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The partitions are routed on met1 to met4, so the top crosses them on
# met5 alone. Their abstract must close those layers over the whole
# outline; a capacity cut here instead would also close the gcells of the
# partitions' own pins.
set partition_lef [$db findMaster $partition_master]
foreach layer_name $groute_partition_layers {
    set covered 0
    foreach obstruction [$partition_lef getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq $layer_name
            && [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0
            && [$obstruction xMax] >= [$partition_lef getWidth]
            && [$obstruction yMax] >= [$partition_lef getHeight]} {
            set covered 1
        }
    }
    if {!$covered} {
        error "global_route: the $partition_master abstract leaves $layer_name open over its outline"
    }
}
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
source [file join [file dirname [info script]] budget_timing.tcl]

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
# Sign-off holds the nets behind scan_en and test_mode to the slew limit in
# every mode, while the mode's case analysis hides them from repair. Their
# case analysis is lifted for the electrical repair and the SDC read again.
global_route -start_incremental
unset_case_analysis [get_ports $repair_case_ports]
repair_design -slew_margin $groute_slew_margin
read_sdc $stage_sdc
time_budgets
repair_timing -setup -setup_margin $repair_setup_margin
time_hold_budgets
repair_timing -hold -hold_margin $repair_hold_margin
untime_hold_budgets
untime_budgets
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

# The diodes load their nets, and the long nets that antenna repair breaks
# with buffers can pass the slew limit again, so slew is repaired once more.
global_route -start_incremental
unset_case_analysis [get_ports $repair_case_ports]
repair_design -slew_margin $groute_slew_margin
read_sdc $stage_sdc
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
check_antennas -report_file $reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_stage global_route
report_figures global_route

save_stage
