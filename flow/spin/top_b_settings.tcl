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

set cts_gate_clock_in    CLK

# Clock gates are reached by designed nets: a buffer at the middle of each
# group of gates within this reach of each other, up to this many a group.
# A group north of this height, at the second row of SRAMs, hangs on a
# root of its own.
set cts_gate_group_reach  150.0
set cts_gate_group_size   12
set cts_gate_group_buffer sky130_fd_sc_hd__clkbuf_8
set cts_north_y           1270.0

# A group with a gate whose registers come this long after its output
# hangs on a root of its own.
set cts_gate_deep         1.15

# Each column's roots stand this far east of its partition's clock pin:
# the gates', the north gates', the deep gates' and the other sinks'.
set cts_gate_root_offset  -10.0
set cts_north_root_offset -20.0
set cts_deep_root_offset   20.0
set cts_column_offset      10.0

# Every branch is brought within this window of the latest by delay cells
# ahead of it, less half a delay cell, in at most this many rounds. A
# delay cell adds about 0.2 to 0.3 ns at the slow corner, so a narrower
# window overshoots.
set cts_delay_buffer      sky130_fd_sc_hd__clkbuf_4
set cts_delay_step        0.22
set cts_balance_window    0.40
set cts_balance_rounds    12

# The flat timing of both levels counts the clk ports' budgets from a
# register about this much earlier than the top's own mean, since the
# partitions' registers come first; hold repair at the tree keeps the
# inputs that much in hand.
set cts_port_hold_margin  0.30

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
