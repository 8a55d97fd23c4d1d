# ---------------------------------------------------------------------------
# shift_repair.tcl : setup repair against the scan shift constraints
# ---------------------------------------------------------------------------

# The stage reads the shift SDC in place of the functional one. In shift,
# test_mode takes rst_n and presetn past their synchronizers to every
# register, and those paths carry the crossing bound of one clk period,
# which the functional repair never sees.
set all_corners 1
set clock_tree_built 1
set stage_sdc $::env(FLOW_SHIFT_SDC)
source [file join [file dirname [info script]] open_top.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
estimate_parasitics -placement
report_figures shift_repair_first

hook_repair_design
repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage shift_repair
report_figures shift_repair

save_stage
