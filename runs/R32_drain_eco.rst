.. ---------------------------------------------------------------------------
.. R32_drain_eco.rst : release 2.2, drain status as a metal-only change
.. ---------------------------------------------------------------------------

R32 Drain status on release 2.1's top, in metal alone
=====================================================

The change (SEXTANS-DPU top ECO: drain status) was made on release 2.1's
routed top, rebuilt byte for byte in the development build, by
``flow/spin/drain_patch.tcl``. Each version of the patch was judged on the
global route's estimate before the detailed route (setup, hold, and slew
and capacitance at the slow corner), and the kept one by sign-off. All
runs used 8 threads.

Read path
---------

``STATUS`` bit 1 of the read data register takes its next state from one
o21ai, whose B1 input starts the register's latest path. Four forms were
tried, the last kept:

======================================================  ================================
form                                                    setup before the detailed route
======================================================  ================================
mux2 between the o21ai and the register                 -1.36 ns
mux2 on A1 and A2, select from the read qualifier       -1.50 ns
the read qualifier through one mux2 before each input   -6.72 ns
A1 held low at the index, A2 built again beside it      +0.242 ns (whole top)
======================================================  ================================

A third form changed the OR gate that drives A2, which also feeds bits 9
and 18 to 20 of the read data, and would have changed their function; the
equivalence check would have failed it, and the kept form leaves that gate
alone (design review DR-70). The net first taken for the read qualifier
matched ``exec & ~write`` on random patterns only by chance; the query now
states the whole function (DR-71).

Window
------

The RTL series' first window of 7 assumed the last accepted marker made
``step_q`` non-zero at E+5. ``make drain-latency`` measured E+4, so the
least safe window is 5 and the RTL takes 6 (DR-69). The layout of the
window was rebuilt for 6, and equivalence passed again.

Slew and capacitance
--------------------

Sign-off of the first layout found the change's nets over the SDC's 0.5 ns
slew limit at the slow corner on 168 pins (worst 2.899 ns, the FIFO count's
nor4 into its spare nand2) and over the capacitance limit on 9 drivers
(worst ``u_regs.enable_q``, 208.6 fF against 115.4). Two further attempts
took chains of spares as repeaters:

=========  ======================================================  ==============  =========
attempt    form                                                    slew and cap    setup
                                                                   violations,
                                                                   estimate
=========  ======================================================  ==============  =========
1 (kept)   direct wiring, nearest spares                           200             +0.242 ns
2          each lane's stage on the link stage beside it, loads    187             -4.47 ns
           beyond a reach of 220 to 350 um through repeaters
3          the strongest listed copy of each tapped net, reaches   168, 30 loads   -1.69 ns
           measured on attempt 2 (mux2 200 um, nand2 120, nor2     left without
           60)                                                     a repeater
=========  ======================================================  ==============  =========

The cause is the spares' places against the signals that the change
taps. On release 2.1's DEF, the nearest spare of any kind stands 15 to
206 um from the nearest driver of each of the 22 tapped signals (any copy
of it, either polarity), 90 um or more for 8 of them, and most of those
drivers are size-1 cells (``sdfrtp_1``, ``or4b_1``), which meet the limit
over about 50 um of new wire. The spares stand in
groups along each lane with 300 to 400 um between groups, which no size-2
spare crosses within 0.5 ns, and the register file lies in the gap between
lanes 0 and 1. Repeaters ran out in lanes 0 and 1 and added delay to the
idle chain and the window count. Attempt 1 is kept, since it alone meets
setup, and the miss stands in ``signoff/pending`` (DR-74). A metal change
that meets the limit needs spares of larger drive or spares in the gaps.

Sign-off
--------

Sign-off of the kept layout found two rule violations of ct.1_b (mcon
longer than 0.17 um) where a clear net of the register file, routed again
for a spare register, took an access via on a reset flop's pin over the
cell's own contact. The spare registers now take their clear from lane
registers, and drc passes. The frozen check fails its li1 item on the new
mcon vias alone (DR-73), listed with a ``tool:`` reason; the mask list
shows li1 and every base layer unchanged.

Sign-off figures of release 2.1's top (R31) against the changed top follow
below.

==========================================  ===============  ===============
figure, sign-off unless stated              release 2.1      release 2.2
                                            (R31)            (R32)
==========================================  ===============  ===============
setup, ``func``, slow                       +0.287 ns        +0.284 ns
hold, ``func``, fast                        +0.084 ns        +0.084 ns
setup, ``shift``, slow                      +4.285 ns        +4.278 ns
hold, ``shift``, fast                       +0.084 ns        +0.084 ns
flat timing, ``func`` (flow's extraction)   +0.125 / +0.091  +0.120 / +0.091
flat timing, ``shift``                      n/a              +2.468 / +0.091
budget spare, setup and hold, worst         0.410 / 0.119    0.410 / 0.117
power, typical                              140.27 mW        140.30 mW
clock power                                 8.556 mW         8.570 mW
mean clock arrival, slow                    4.032 ns         4.040 ns
wire                                        2,472,126 um     2,489,529 um
vias                                        261,084          262,410
cells, placed                               31,097           31,097
spares free                                 158              117
nets with changed pins                      n/a              116
masks changed                               n/a              8 (mcon to met4)
slew over 0.5 ns, slow                      0 pins           168 pins
verdict                                     SIGNOFF PASS     SIGNOFF OPEN
==========================================  ===============  ===============

The change adds 17,403 um of wire and 1,326 vias. Sign-off gave::

    SIGNOFF OPEN dpu_top-lp-b-metal (not signed off): 30 passed; open: frozen, electrical; not applicable: rebuilt, record

Its faults check passed all eight drain faults, its mutants check 96.7%
(no drawn mutant fell in the drain logic, whose 25 hand-made mutants the
drain cases were run against on the RTL: 21 fail over APB, one only in the
monitor, three that could be shown equivalent survive, unproved). The
project's own checks on the changed top all passed: equivalence, flat
timing, budgets, scan shift through nine chains, the four-state reset
check, SRAM timing (+2.415 ns read capture, +0.184 ns pin hold), the
hand-off check (16 sessions), the mask list, the clock figures (4.040 ns
mean arrival, 0.592 ns skew) and the drain cases with the monitor on the
RTL, the synthesized netlist and the routed netlist.

Not run: the release run of the three earlier releases with this one,
and ``make drain-faults`` and the hand-made mutants on a netlist.
