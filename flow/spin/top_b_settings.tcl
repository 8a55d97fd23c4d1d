# ---------------------------------------------------------------------------
# top_b_settings.tcl : release 2.1 top settings over release 2.0's
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] top_settings.tcl]

# ---------------------------------------------------------------------------
# Spare registers
# ---------------------------------------------------------------------------
# Three scan flops on each clk chain beside the spare gates, in the top's
# own mix of plain and reset registers. A reset register's clear pin is
# tied high, so that it shifts like the others until an ECO wires it.
set top_spare_flops_per_chain 3
set top_spare_flop_group {
    sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__sdfrtp_1
}
set top_spare_tie_high_pin HI
