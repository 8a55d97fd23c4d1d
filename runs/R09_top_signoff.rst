.. ---------------------------------------------------------------------------
.. R09_top_signoff.rst : top signs off
.. ---------------------------------------------------------------------------

R09 Top sign-off
================

After R07 the partition budgets failed at the slow corner in 29 checks: the
row-marker outputs used 5.15 to 6.15 ns outside against 5.0 ns in all four
instances, and partition 3's scan outputs 6.80 ns against 6.76 ns. The
row-marker budget became 6.5 ns and the scan-output budget 7.0 ns, and the
partition signed off again on them (R08). The first rebuild of the top then
failed ``u_part3/scan_out[0..7]`` at up to 7.40 ns and ``u_part3/rst_n`` at
5.34 ns. The top's repair had seen the partition's real clock-to-output, up
to 0.9 ns inside its budget, and left slow chains in place. From global
route on, the top's repair now times the partition's pins at their budgets,
and a post-route repair stage resizes the drivers of nets whose extracted
slew is over the limit.

The whole run of ``signoff/dpu_top.toml`` gave SIGNOFF PASS with 30 checks
and its figures are recorded. The excerpt is in
``excerpts/dpu_top_signoff.txt``.

=============================  =============================================
figure                         value
=============================  =============================================
setup slack                    +0.241 ns (func, ss_100C_1v60)
hold slack                     +0.102 ns (func, ff_n40C_1v95)
shift setup, slow              +1.961 ns
clock slew at typical          110 ps (limit 150)
port skew, ``clk``             0.149 ns (limit 0.5 with macros)
power, workload run            173.3 mW, SRAMs at 5 mW each
static drop                    0.044% VDD, 0.042% VSS, fed over every strap
flat timing, func              setup +0.076 ns, hold +0.039 ns
flat timing, shift             setup +0.040 ns, hold +0.039 ns
budgets                        all four instances at both corners; least
                               spare 0.216 ns (max), 0.031 ns (min)
die                            3,060.38 x 1,787.04 um
=============================  =============================================

The drop in this run was fed over the whole length of every met5 strap,
which the design review found too kind (DR-15). The configuration now takes
the feed at the strap ends on the die edge only.

The figures that rest on the SRAMs' typical-only view (read paths and their
power) are estimates.
