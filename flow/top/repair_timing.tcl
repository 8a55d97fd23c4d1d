# ---------------------------------------------------------------------------
# repair_timing.tcl : port buffers, electrical and setup repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_top.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
estimate_parasitics -placement

# Port buffers, then slew, load and fanout, then setup
buffer_ports
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

# Legalize the new and resized cells. Legalizing stretches some nets past
# the slew limit, so slew is repaired once more on the legal placement.
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

save_stage
