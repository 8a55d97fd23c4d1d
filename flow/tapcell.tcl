# ---------------------------------------------------------------------------
# tapcell.tcl : well taps across the rows
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_design.tcl]

tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -tap_prefix TAP_

save_stage
