# ---------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_design.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_random_seed

save_stage
