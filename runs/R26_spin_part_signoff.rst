.. ---------------------------------------------------------------------------
.. R26_spin_part_signoff.rst : first sign-off of the spin's partition
.. ---------------------------------------------------------------------------

R26 First sign-off of the spin's partition
==========================================

``dpu_part-lp`` was signed off on run R25 c's layout. The partition met its
power goal at 17.56 mW against 20.5, and every layout and timing check
passed, but the function checks on netlists did not::

    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=ambient,cases=cases of dpu_top_tb does not
            pass on the RTL as Yosys reads it: BENCH FAIL: record 0 of column 16: got row 30
            col 16 depth 0x8707 ..., expected ... depth 0x87e3 ...
    FAIL  gatesim      9 of 24 items passed
    SIGNOFF FAIL dpu_part-lp (not signed off): 26 passed; failed: mutants, gatesim, record

The bench on the RTL passed in both the simulator of the project and
sign-off's. The failing runs simulate without delays, with the partition as
a netlist or the RTL as synthesis reads it, and the fault showed in the
depth records, which pass through the SRAMs. The gatesim build was made
again by hand with ``clk0`` of each SRAM taken from ``clk`` again and every
partition gate left in: all runs then passed. The SRAM's model samples its
pins with blocking assignments on the rising edge of ``clk0``. With ``clk0``
behind a gate and the pin registers on ``clk``, that simulation let the
model run after the pin registers had taken the next access, a race that
only a simulation without delays has.

The wrapper now clocks the pin registers from the macro's own gated clock,
which opens in the cycle that loads an access and in the cycle that
performs it, so the pins are launched and sampled on one edge. Built again
by hand, the same gatesim netlist passed all 12 runs from seed 1, and the
next sign-off run passed ``gatesim`` (24 of 24) and ``mutants``.

That run also showed the faults check missing two of the spin's eight
faults::

    FAIL  faults       6 of 8 items passed
            fail start_gate_a_cycle_late: no item of bench went from pass to fail
            fail start_gate_after_load: no item of bench went from pass to fail

Only the spin's own cases catch those two, and the faults check runs the
main bench alone, whose twelve runs the release cases fill (a thirteenth
fails ``design``: at most 12 runs). The spin's cases now run as an extra
bench and as ``make spin-cases``, which the two faults call with
``command``; the next run passed all eight.

Coverage with the spin's cases: lines 100%, branches 99.5%. Mutants: all
100%, control 90%. The two control survivors were a stuck-at-1 on
``load_enable`` in the sums gate's enable, which only opens the gate more
often and changes no value, and ``u_shot.bin_update_q`` never reset, which
survived in release 1.0 too (run R17): it loads at every edge of ``clk``
from ``used_last_q``, which reset holds at 0, so it holds 0 when the reset
ends.
