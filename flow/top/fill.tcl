# ---------------------------------------------------------------------------
# fill.tcl : filler cells in the gaps of the top's rows
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]

filler_placement $kit_fill_cells
check_placement -verbose
global_connect

save_stage
