# ---------------------------------------------------------------------------
# top_settings.tcl : spin top settings over release 1's
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. top settings.tcl]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# About 0.5% of the top's cells, spread over the cells of each lane and its
# ranger in the context channel. Every flop of the top is on a scan chain,
# which the floorplan check holds to, so the top's spares are gates only.
set top_spare_share 0.005
set top_spare_anchor_patterns {u_rcu.u_lane%d.u_ranger* u_rcu.u_lane%d.buffer_q* u_rcu.u_lane%d.processed_q*}
set top_spare_pitch_x 40.0
set top_spare_pitch_y 21.76
set spare_group {
    sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__xor2_2
    sky130_fd_sc_hd__fa_2
    sky130_fd_sc_hd__mux2_2
}
set spare_name_pattern {spare_*}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# Wall time the router may spend on new starts while they gain. The spin's
# first route stalled at 1,221 violations without one; with 1,500 s it
# closed in 399 s.
set droute_time_limit 1800
