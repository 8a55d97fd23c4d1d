# ---------------------------------------------------------------------------
# final.tcl : final top database, DEF, netlist and constraints
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]

# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_stage

# Netlist without the cells that carry no logic, and the constraints as the
# flow ends with them, beside the database
set output_root [file rootname $::env(FLOW_OUTPUT)]
set physical_cells [concat $kit_tap_cell $kit_fill_cells]
write_verilog -remove_cells $physical_cells $output_root.v
write_sdc $output_root.sdc
