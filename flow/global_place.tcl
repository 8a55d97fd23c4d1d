# ---------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_design.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

hook_global_placement -timing_driven -density $place_density

save_stage
