.. ---------------------------------------------------------------------------
.. R19_hold_budgets.rst : top hold repair at the partitions' hold budgets
.. ---------------------------------------------------------------------------

R19 Top hold repair at the partitions' hold budgets
===================================================

Flat hold at the fast corner was +0.010 ns on the signed-off layouts, and
it came from placement rather than from the flow, because the top's hold
repair saw only the partition's fast view. The view's hold checks are timing
checks, which the 5% derates do not scale, and the partition's tree loses
the pessimism credit that its own closure had once it is timed with the
top's. The runs below were made in a development build from commit c483d3a
onwards, each from the top's floorplan with the partition as stated. Slack
is in ns, flat timing in ``func`` mode.

===  ================================================  =====  =====  ==============================
run  change                                            setup  hold   finding
===  ================================================  =====  =====  ==============================
a    flow as signed off                                0.166  0.010  ``scan_in[6]`` and ``fe0_shot``
b    inputs held at the fast view's longest insertion  n/a    n/a    global route overflows
c    mean insertion, second hold pass at margin 0      0.083  0.016  395 setup budgets missed
d    front-end inputs at -0.25 ns in the partition     0.125  0.079  274 setup budgets missed
e    one hold pass with the budgets timed              0.082  0.077  budgets hold at both corners
f    setup budgets kept in force during hold repair    0.392  0.077  bound held at both corners
g    nets between ports and port buffers kept          0.114  0.093  port buffer check passes
===  ================================================  =====  =====  ==============================

Run a repeats R13's run g exactly (setup +0.166 ns, hold +0.010 ns). Its
two least hold margins are a top path and a partition input::

    0.010  scan_in[6] -> u_rcu.u_lane0.buffer_q[1][32]/SCD
    0.016  fe0_shot   -> u_part0/u_shot.shot_q/D

Run b timed every partition input during hold repair so that it may change
no earlier than the partition's clock pin plus the fast view's longest
insertion (0.773 ns), scaled by the late derate. Repair found 795 ends
short and put 400 delay cells on the front-end paths, which crowded the
20 um port strip under the partitions::

    [ERROR GRT-0232] Routing congestion too high.
    746 nets must cross the edge of the area from (234.6, 0.0) to (2987.7, 34.5) um

Run c took the view's mean insertion (0.747 ns) and held the bound only in a
second pass without margin. Routing closed and flat hold rose little, while
the delay cells that repair put on the front-end ports took those paths past
their 4.5 ns setup budget in 395 checks (up to 6.05 ns at the slow corner),
since the delay cells that hold the fast corner are far slower at the slow
one.

The front-end inputs go straight into the partition's registers, with
several nanoseconds to spare inside it, so in run d the partition holds them itself with a
shortest budget of -0.25 ns, and the top's port strip keeps only its port
buffers. The second pass without margin still padded paths that met
narrowly, and 274 setup budgets were missed by up to 0.43 ns.

Run e makes one hold pass at the flow's margin of 0.05 ns with the hold
budgets timed, at the tree and at global route, and the ECO repair reports
the bound. Every budget holds, and flat hold follows from the bound:

    flat: func   fast  hold  wns    0.077 ns  tns      0.000 ns
    flat: shift  fast  hold  wns    0.106 ns  tns      0.000 ns
    budgets: 2552 port checks, 0 violated, 0 untimed (slow and fast)

Flat setup fell from +0.166 to +0.082 ns, on the ranger's subtraction in
lane 0, a top path that the change did not touch. The partition's own
extracted slack in run d was +0.392 ns setup and +0.088 ns hold. The ECO
patch then failed on the new partition, because its sizing widened a used
spare that stayed locked beside another (``DPL-0033``). A widened spare is
now free to move, and the partition and top ECOs ran through, with flat hold
+0.077 ns on the ECO'd design.

Three faults remained in run e. Hold repair ran with the setup budgets
untimed, so a delay cell could take a partition input past its longest
budget unseen. The bound was set from the fast view's insertion at every
loaded corner, so the slow corner was neither repaired nor reported against
its own view. Nothing stopped the flow when an input missed the bound after
the last repair. Run f times the setup budgets during every hold repair,
reports the bound at each corner with that corner's insertion (0.783 ns
fast, 2.133 ns slow, derated), and stops the top's last repair stage if
either is negative::

    eco_repair: after worst slack with partition ports at their budgets 0.055 ns
    eco_repair: after worst hold slack with partition inputs at their budgets 0.077 ns (fast)
    eco_repair: after worst hold slack with partition inputs at their budgets 0.070 ns (slow)
    flat: func   slow  setup wns    0.392 ns  tns      0.000 ns
    flat: func   fast  hold  wns    0.077 ns  tns      0.000 ns

Flat setup rose to +0.392 ns, since the delay cells no longer lengthen
paths that the budgets bound. Inside the partition the front-end inputs keep
1.5 ns of setup slack at the slow corner after its own delay cells.

``make budgets`` still reads an input's shortest budget from the
partition's early mean in flat timing, as the partition's SDC counts it.
Counting it from the late mean instead was tried in run f, and at the slow
corner the front-end inputs then came 0.065 ns inside their -0.25 ns
budget, while flat hold there was +0.321 ns. The partition's hold slack at
the slow corner covers that reading, so the check keeps the SDC's
convention, and the stricter bound stays in the repair.

The whole sign-off of the top after run f failed one item, because the
first setup repair had taken out the port buffer of ``depth_ready``::

    FAIL  electrical   18 of 19 items passed, 91 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: depth_ready

Run g keeps the net between each port and its buffer, so that repair can
size a port buffer but not remove it. The repair then took another course,
and flat setup fell to +0.114 ns (``u_rcu`` ranger paths, as in run e)
while flat hold rose to +0.093 ns, which is now the removal check of the
APB slave's request register behind the ``pclk`` reset synchronizer, a top
path. The top's whole sign-off passed in the
development build with setup +0.256 ns and hold +0.087 ns.

The figures of record are those of the release run R20, with the whole
sign-off of every level.
