# ---------------------------------------------------------------------------
# flat_checks.tcl : what flat timing's constraint check may list
# ---------------------------------------------------------------------------

# The resets, which the SDC bounds as asynchronous inputs
set flat_asynchronous_inputs {rst_n presetn}

# The partitions' spare flops, which stand unclocked with tied inputs until
# an ECO uses them, and the SRAMs' unused port 1 clocks, tied low
set flat_unclocked_pins {u_part*/spare_* u_rcu*u_macro/clk1}

# The byte offset of the APB address, which the registers do not decode,
# and in shift mode the two reset-view registers that test_mode feeds
# straight from a reset port, which the tester holds
set flat_unconstrained_endpoints {{paddr\[0\]} {paddr\[1\]} u_apb.clk_ready_q*/D u_regs.apb_ready_q*/D}
