# ---------------------------------------------------------------------------
# clock_tree.tcl : clock tree, then setup and hold repair
# ---------------------------------------------------------------------------

set all_corners 1
source [file join [file dirname [info script]] open_design.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
hook_clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers

# Port budgets now count from the tree's mean arrival, so the SDC is read
# again with the clock propagated.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
report_clock_skew -digits 3 > $reports/clock_tree_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/clock_tree_skew.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# Hold delay on the reset input costs recovery slack, which a second setup
# pass wins back.
repair_timing -setup -setup_margin $repair_setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/clock_tree_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_tree_electrical.rpt
report_figures clock_tree

save_stage
