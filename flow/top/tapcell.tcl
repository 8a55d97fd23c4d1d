# ---------------------------------------------------------------------------
# tapcell.tcl : well taps in the rows around the macros
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_top.tcl]

# Rows are cut at each macro and its halo before the taps go in.
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -tap_prefix TAP_ \
    -halo_width_x $floorplan_sram_halo -halo_width_y $floorplan_sram_halo

save_stage
