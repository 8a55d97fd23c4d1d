.. ---------------------------------------------------------------------------
.. R16_top_eco.rst : the top around the re-spun partition's ECO
.. ---------------------------------------------------------------------------

R16 Top after the partition ECO, re-spun design
===============================================

``make top-eco`` ran the reset-path stage on the top of R14. The test-mode
reset path had over 1.9 ns to spare in flat timing before the stage, since
the synchronizer now stands above the ``rst_n`` port, but the stage still
found single-drive buffers on the way and resized six cells (three buffers
and three hold buffers), with nine nets routed again and no antenna
violation. ``flow/eco/frozen_except.py`` wrote the six names into the
``[frozen]`` table. Flat timing passed in both modes (func setup +0.165 ns,
hold +0.010 ns; shift setup +2.285 ns) and the budgets held in all four
instances.

The first whole sign-off failed one check::

    FAIL  mutants      1 of 2 items passed, 2586 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

One survivor took more than the highest reached entry in the ECO's lookup
where no table entry holds a macropixel's order and window
(``'|reached[7:entry+1]' stuck at 0``). The ECO's rate case gained a visit
whose 32 contexts hold settings that no entry has, at rates that reach one
to all of the thresholds (``eco/tests.patch``). A second attempt was stopped
because the partition ECO's sign-off, run beside it, had emptied the folder
whose report the top reads; the two were then run one after the other.

The whole sign-off of ``signoff/dpu_top_eco.toml`` with ``--record`` then
gave SIGNOFF PASS with 31 checks, the frozen check included, and caught 26 of
30 mutants. The excerpt is ``excerpts/dpu_top_eco_signoff.txt``.

=============================  ==============  ==============
figure                         R14             R16
=============================  ==============  ==============
setup slack                    +0.265 ns       +0.265 ns
hold slack                     +0.084 ns       +0.084 ns
power, workload run            186.0 mW        188.3 mW
static drop, VDD               0.392%          0.401%
port skew, ``clk``             0.375 ns        0.375 ns
mutants                        28 of 30        26 of 30
=============================  ==============  ==============
