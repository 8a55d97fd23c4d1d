# ---------------------------------------------------------------------------
# part_settings.tcl : spin partition settings over release 1's
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. part settings.tcl]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The write stage's group stands within 40 um of the centre of the
# lookup's write stage. Release 1.1's change took ten muxes there and found
# five, so the group is mostly muxes.
set spare_write_anchor_patterns {u_lookup.rise_q* u_lookup.above_q* u_lookup.full_q*}
set spare_write_radius 40.0
set spare_write_group {
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__xor2_2
    sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__sdfrtp_1
}
