# ---------------------------------------------------------------------------
# known.tcl : items that check_setup may list on the hand-off views
# ---------------------------------------------------------------------------
# By level and by the kind of check_setup's section. Every other item fails.

# ---------------------------------------------------------------------------
# dpu_part
# ---------------------------------------------------------------------------
# Spare flops stand unclocked with tied inputs until an ECO uses them.
dict set known_items dpu_part unclocked {spare_*}

# ---------------------------------------------------------------------------
# dpu_top
# ---------------------------------------------------------------------------
# The resets are asynchronous inputs, bounded by set_max_delay alone.
dict set known_items dpu_top no_input_delay {rst_n presetn}

# The SRAMs' unused port 1 clocks are tied low.
dict set known_items dpu_top unclocked {u_rcu*u_macro/clk1}

# In shift mode test_mode takes rst_n and presetn straight to these pins,
# and the tester holds both steady. The SDC bounds those paths for setup
# and has no hold check on them, so they are listed as unconstrained.
dict set known_items dpu_top unconstrained {u_apb.clk_ready_q*/D u_regs.apb_ready_q*/D u_part*/rst_n}
