.. ---------------------------------------------------------------------------
.. R30_top_b_signoff.rst : sign-off of release 2.1's top
.. ---------------------------------------------------------------------------

R30 Sign-off of release 2.1's top
=================================

Release 2.1's top, ``dpu_top_lp_b``, was laid out three times in the
development build on release 2.0's partition, each time from the tree
stage that run record R29 describes, and signed off with
``signoff/dpu_top_lp_b.toml``. The third layout (commit c3bbf73) gave
SIGNOFF PASS with ``--record``, which wrote its rows of
``runs/signoff.csv``, and passed every check of the project's own.

===  ===============================================  ==========================================
run  layout                                           outcome
===  ===============================================  ==========================================
a    R29 run 25's tree (window 0.5 ns), spare         sign-off: 30 checks passed, ``record``
     registers, layout hooks                          failed (no row yet); clock figures: mean
                                                      4.236 ns, top skew 0.765 ns, skew with
                                                      the partitions 0.771 ns, three misses;
                                                      budgets FAIL, 12 outputs of ``u_part2``
                                                      (``ctx_store_data``) 0.089 ns short at
                                                      the slow corner, 0.035 ns at the fast
b    R29 run 30's tree (window 0.4 ns, the deepest    flat timing FAIL: hold -0.033 ns at the
     gates on a root of their own, output min         fast corner, ``wf_in_data[26]`` into
     budgets in the tree's hold repair)               ``u_wave.west_stage_q[26]``; budgets
                                                      PASS; sign-off stopped unfinished
c    as b, with 0.30 ns kept in hand at the clk       SIGNOFF PASS, 30 checks; every own
     inputs in the tree's hold repair                 check and every clock figure passes
===  ===============================================  ==========================================

Run b's miss came from the port budgets' reference. The SDC counts them
from the register nearest the mean clock arrival. In the top's own timing
that is a top register; in the flat timing of both levels the partitions'
registers, which now come first, draw it 0.2 to 0.3 ns earlier, and the
waveform input's register, behind a delay cell ahead of column 0's root,
came late against it. The tree stage now lowers the clk inputs' min
delays by 0.30 ns for its hold repair.

The verdict line of run c::

    SIGNOFF PASS dpu_top-lp-b: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 2.0's top against release 2.1's
---------------------------------------

Release 2.0's figures are run R28's (commit fecaea1), release 2.1's run
c's. Insertion, skew, slew and power are sign-off's; the partition pins,
trunk and tree are ``make clock-figures``' reading with the flow's
extraction and no derates. "Tree levels" counts cells from the port to
the deepest register; "tree cells" counts the clk tree's buffers and
clock gates.

========================================  ====================  ====================
figure                                    release 2.0           release 2.1
========================================  ====================  ====================
mean insertion, slow / typical / fast     5.117 / 2.837 /       4.032 / 2.249 /
                                          1.891 ns              1.501 ns
worst skew, top registers                 0.741 ns              0.603 ns
port skew, slow / typical / fast          0.178 / 0.118 /       0.183 / 0.111 /
                                          0.084 ns              0.080 ns
skew with the partitions' insertion       0.666 ns              0.574 ns
partition clock pins, slow                2.750 to 2.965 ns     1.791 to 1.815 ns
trunk stages, port to partition pin       9                     5
tree levels                               17                    14
tree cells (buffers and gates)            1,090                 1,166
worst trunk pin slew, slow / typical /    0.292 / 0.176 /       0.264 / 0.161 /
fast                                      0.125 ns              0.112 ns
heaviest trunk net                        not measured          161.3 fF
clock pin slew, typical                   112.2 ps              102.6 ps
clock power                               8.746 mW              8.556 mW
setup, ``func`` / ``shift``, slow         +0.288 / +4.806 ns    +0.287 / +4.285 ns
hold, ``func`` / ``shift``, fast          +0.079 / +0.107 ns    +0.084 / +0.084 ns
flat setup / hold, ``func``               +0.121 / +0.083 ns    +0.125 / +0.091 ns
budgets, least setup spare                0.248 ns (front end)  0.410 ns (test
                                                                outputs)
budgets, least hold spare                 0.030 ns (context     0.119 ns (context
                                          outputs)              outputs)
power, typical                            140.153 mW            140.273 mW
spares                                    134 gates             134 gates, 24
                                                                registers
SRAM read capture, slow / pin hold, fast  +2.108 / +0.179 ns    +2.414 / +0.184 ns
========================================  ====================  ====================

The budget margins moved as the plan expected in kind: with the top's
registers now close to the partitions' (3.99 ns mean, against 3.86 to
3.89 ns for the partitions' registers, without derates), the front-end
inputs gained setup (spare 0.248 to 0.532 ns) and the context outputs
gained hold (0.030 to 0.119 ns). The context outputs gained setup too
(2.520 to 3.443 ns), rather than losing 0.16 ns, since the top's
registers still come after the partitions'.

The heaviest trunk net is the east branch point's net to its two taps,
161.3 fF, over the plan's figure of about 120 fF for each trunk net; its
slew (0.264 ns at the slow corner at ``clk_tap_2``) is well within the
0.50 ns limit, which is what the figure guards.

Own checks on run c's layout
----------------------------

- flat timing in both modes, both corners: PASS
- budgets at both corners and the derived set in all four instances: PASS
- scan shift simulation through the 9 chains (2,829 to 2,834 flops on the
  clk chains, 86 on pclk's): SCAN PASS
- equivalence with the spare registers taken off the chains: PASS
- four-state reset check on the RTL and the new top's netlist, APB reset
  check: PASS
- floorplan and scan check, clock gate check, flow check: PASS
- hand-off views loaded in 16 sessions (``make handoff-lp-b-check``):
  HANDOFF PASS
- SRAM timing with the corner ratio (``make sram-timing-lp-b``): read
  capture +2.414 ns at the slow corner, pin hold +0.184 ns at the fast
- spares: 158 free, 0 used (``make lp-b-spares``)
- ``make clock-figures``: every figure PASS; ``make clock-figures-20``:
  the check fails on release 2.0's top, as it must

What was not run here: sign-off of release 2.0's and 1.1's levels, whose
layouts were rebuilt byte for byte in the development build after the
layout hooks and the ECO stage's change (final DEFs of all eight levels
compared with ``cmp``); the release run repeats both.
