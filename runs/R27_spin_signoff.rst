.. ---------------------------------------------------------------------------
.. R27_spin_signoff.rst : sign-off of both spin levels
.. ---------------------------------------------------------------------------

R27 Sign-off of the second spin
===============================

Both spin levels were signed off in the development build, the partition at
commit 0b1583a's layout and the top at commit fecaea1's, with ``--record``,
which wrote their rows of ``runs/signoff.csv``. Four attempts at the top
decided its last stages.

===  ================================================  =========================================
run  top layout                                        sign-off of ``dpu_top-lp``
===  ================================================  =========================================
a    detailed route without a time budget              route stalled at 1,221 violations at the
                                                       die's edge pins; not signed off
b    route with a budget of 1,800 s; hold repaired     FAIL ``sdc``: the SRAM's early derate of
     again after the ECO's slew repair                 1.757 at ss and late one of 0.700 at ff
                                                       help, with a typical view only
c    derates at least 10% each way                     FAIL ``sdc``: an early check derate of
                                                       0.90 helps by 10%; FAIL ``antenna``
d    both checks take the late factor; the open        SIGNOFF PASS, 30 checks
     checker's antenna faults cured by diodes
===  ================================================  =========================================

In run a the router stopped after eight rounds with pin shorts at the die's west and east edges, and a
second call on the same wires gained nothing. With a time budget it makes
new starts while they gain, and it closed in 399 s in a trial on run a's
global route. In run b the ECO repair's slew step had sized a hold delay
cell into a ``clkbuf_2`` and left ``wf_in_data[74]`` 0.018 ns short of hold
at the fast corner, so the spin's copy of that stage repairs hold again
after the slew step.

Sign-off holds a macro with a typical view only to at least 10% each way,
and counts a derate as helping where the early factor exceeds 0.90 or the
late one falls below 1.10, for delays and for checks alike. The spin's SDC
now scales early delays by ``min(0.90, 0.95 x lowest ratio)``, late delays
and both checks by ``max(1.10, 1.05 x highest ratio)``::

    slow     early 0.900  late 2.128
    typical  early 0.900  late 1.100
    fast     early 0.482  late 1.100

Run c also failed one antenna pin::

    fail nets: 1 nets break an antenna rule: net16543 on met4 at
    u_rcu.u_lane0.u_bank_b.u_macro/din0[16] (ratio 1274.13, at most 400.00)

The layout tool's own check saw that pin's met4 wire at 254 against 3,313,
with the driver's diffusion counted. The new stage ``antennas`` runs the
open tools' checker on a DEF of the routed top, which found the same pin
alone, puts a diode beside it, routes the net again and checks again::

    top_antennas: before: 1 violated pins
    top_antennas: diode antenna_fix_0 on net16543 at u_rcu.u_lane0.u_bank_b.u_macro/din0[16]
    top_antennas: after: 0 violated pins

The verdicts::

    SIGNOFF PASS dpu_part-lp: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS dpu_top-lp: 30 passed; not applicable: frozen, rebuilt, faults, record

Power
-----

The partition's power fell from 24.13 to 17.57 mW and the top's figure from
188.4 to 140.2 mW, against goals of 20.5 and 160 mW. The savings by item,
measured on the workload by ``make power-report-11 power-report-lp``, are
below (mW). A group's figure is its flops' own power, clock pins included.

=====================================  ===========  ========  ======
item                                   release 1.1  spin      saving
=====================================  ===========  ========  ======
``product_q``                          1.703        0.181     1.522
count and moment sums                  0.991        0.049     0.942
context settings                       0.752        0.010     0.742
``step_q``                             0.659        0.007     0.652
``rate_q``                             0.736        0.007     0.729
``gate_start_q``                       0.343        0.014     0.329
partition clock network                7.456        5.923     1.533
partition, all                         24.131       17.566    6.565
SRAMs, Liberty part (8 banks)          24.008       1.746     22.262
top's own cells without the SRAMs      27.907       28.143    -0.236
top figure                             188.437      140.153   48.284
=====================================  ===========  ========  ======

The six groups and the tree's leaves behind their gates saved 6.4 mW of the
6.6 mW, near the 6.4 to 6.8 mW that R24 estimated. The 48 new gates take
about 3.3 uW each. The SRAMs' clocks run 0.134 edges a cycle, against 2, in
the cycles that load and perform an access (a bank is selected in 6.4%).
The top's own cells rose by 0.24 mW, most of it in its clock tree (8.16 to
8.65 mW).

Clocks
------

The clock figures of both levels at each corner, before and after, are
below (``make clock-figures``; insertion is the mean arrival at the level's
own registers, slew is the worst clock pin at the typical corner, the
corner that sign-off holds to 150 ps). The tree's cells, the same at every
corner, are counted by the power reports.

==========================  ==============  ===========  =============  ==========
figure                      partition 1.1   partition    top 1.1        top
==========================  ==============  ===========  =============  ==========
insertion, ss (ns)          2.250           2.068        4.597          5.117
insertion, tt (ns)          1.253           1.149        2.555          2.837
insertion, ff (ns)          0.841           0.769        1.706          1.891
port skew, ss (ns)          0.165           0.109        0.316          0.178
port skew, tt (ns)          0.101           0.050        0.182          0.118
port skew, ff (ns)          0.062           0.037        0.129          0.084
skew, worst (ns)            0.224           0.237        0.740          0.741
clock pin slew, tt (ps)     122.7           108.1        141.4          112.2
clock power (mW)            7.456           5.923        8.263          8.746
tree cells, with gates      308             611          860            1,090
==========================  ==============  ===========  =============  ==========

The partition's tree has 611 cells against 308 (R24): 74 gates, 25
buffers behind gates and 237 gated leaf buffers. Its ungated leaves take
3.39 mW against 5.44. The top's insertion rose by 0.52 ns at the slow corner instead of
falling. The tree builder gave the top's clock 17 levels against release
1.1's 14, to balance the SRAM pin registers behind their gates and the
partitions' pins, and it buffered the trunk's own nets again; the script
that was to take those buffers out removed nothing (R25). The top's
insertion is therefore an open item.

Level checks
------------

On the same layouts: floorplan and clock gate checks (74 and 109 gates),
scan shift simulation of both levels, the four-state reset check on RTL
and netlists, the APB reset sweep, flow checks, flat timing (``func``
setup +0.121 ns, hold +0.083 ns; ``shift`` setup +3.033 ns), the budgets
at both corners, and the hand-off check (16 sessions) passed. The budgets
derived from the four placed partitions keep release 1's set, with 0.248 ns
of setup spare (front-end inputs) and 0.030 ns of hold spare (context
outputs) at worst. The SRAM timing with the corner ratio (estimates):

=========================  =========================  =========================
figure                     release 1.1 top            spin top
=========================  =========================  =========================
pin setup, ss / ff         +6.685 / +8.196 ns         +6.830 / +8.205 ns
pin hold, ss / ff          +0.425 / +0.122 ns         +0.461 / +0.179 ns
read capture setup, ss     +2.414 ns                  +2.108 ns
=========================  =========================  =========================

Not run here: the whole run from a clean clone (run R28).
