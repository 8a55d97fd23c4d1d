.. ---------------------------------------------------------------------------
.. R10_top_drop.rst : top static drop fed at the strap ends
.. ---------------------------------------------------------------------------

R10 Top static drop fed at the strap ends
=========================================

In R09 the drop check fed each supply net over the whole length of every met5
strap, because each strap is a supply pin from one die edge to the other. The
chip grid joins the block only at the strap ends, so that figure was too kind
(design review DR-15). ``flow/top/power_sources.py`` now writes the 86 strap
ends of each net on the die edge into ``signoff/dpu_top_sources.toml``, which
the top's configuration includes, and the drop check takes its sources there.

========  ========================  ===========================
net       fed over every strap      fed at the strap ends
========  ========================  ===========================
VDD       0.044% (0.80 mV)          0.367% (6.60 mV) at u_part1
VSS       0.042% (0.76 mV)          0.338% (6.08 mV) at u_part1
========  ========================  ===========================

The worst point lies over partition 1, in the middle of the die, as the
straps' length predicts. With the partition's own 0.010% the drop is under
0.38% of the 3% a rail. This run was ``signoff run signoff/dpu_top.toml
--only lock,power,ir`` on the R09 layout; the whole run of R09 predates the
change of sources.
