.. ---------------------------------------------------------------------------
.. R05_part_signoff.rst : partition signs off
.. ---------------------------------------------------------------------------

R05 Partition sign-off
======================

The second whole run of ``signoff/dpu_part.toml``, with the twelve-run bench,
gave SIGNOFF PASS with 27 checks passed and the figures recorded in
``runs/signoff.csv``. The excerpt is in ``excerpts/dpu_part_signoff.txt``.

=============================  ===================================
figure                         value
=============================  ===================================
setup slack, worst corner      +0.405 ns (func, ss_100C_1v60)
hold slack, worst corner       +0.073 ns (ff_n40C_1v95)
clock latency, skew            1.993 ns, 0.071 ns at port registers
clock slew at typical          128 ps (limit 150)
power, workload run            21.9 mW (typical corner)
static drop                    0.011% VDD, 0.007% VSS (limit 1.5%)
cells                          15,887 synthesized
outline                        703.1 x 486.88 um
=============================  ===================================

The drop is taken with ideal supplies on the partition's 25 met4 straps, as
the top grid feeds them. The partition's drop adds to the top's, which is
judged at the top.
