# ---------------------------------------------------------------------------
# top_b_settings.tcl : release 2.1 top settings over release 2.0's
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] top_settings.tcl]

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------
# Five stages to each partition's clock pin (root, riser, arm, branch
# point, tap), all under dont_touch. The arms stand this far either side
# of the riser.
set cts_arm_offset     12.0

# Clock gates, whose output nets get trees of their own below the taps
set cts_gate_pattern   sky130_fd_sc_hd__*dlclkp_*
set cts_gate_output    GCLK

# A clock gate whose registers come this much later than the ungated
# registers of its column is taken off the tree higher up.
set cts_lift_min         0.10
set cts_gate_clock_in    CLK

# Delay cells ahead of each column's root, up to this many, each about
# this long at the slow corner
set cts_delay_buffer     sky130_fd_sc_hd__clkbuf_4
set cts_column_delay_max 12
set cts_column_delay_step 0.15

# Each column's root stands this far east of its partition's clock pin
set cts_column_offset  10.0

# Buffers that the tree builder and repair add on clock nets
set cts_tree_cell_pattern sky130_fd_sc_hd__*buf_*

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
