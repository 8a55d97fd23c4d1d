.. ---------------------------------------------------------------------------
.. R17_mutants.rst : surviving mutants of both levels and their ECOs
.. ---------------------------------------------------------------------------

R17 Surviving mutants
=====================

The ``mutants`` check was run alone on the partition, the top and both ECO
configurations, one at a time on cores 11 to 14 with ``-j 4``. Run R17a was
made with the RTL and bench of commit 1b5a942, which holds the rate case's
second table and the step down into entry 6 in ``corners`` for the ECO, and
the master's parked write to CTRL in the top's bench. Run R17b was made with
those of commit 540452b and ``--only lock,design,bench,coverage,mutants`` on
the two levels and ``--only bench,mutants`` on the two ECO configurations,
after ``make eco-source``. Every check of R17b passed. The RTL was not
changed.

1. APB capture condition
------------------------

R17a still showed the APB slave's survivor at the top and at the top ECO::

    note: survivor 99 (control): rtl/top/dpu_apb_slave.sv:119: u_apb.capture
          stuck at 1 as the condition of 'if (capture) begin', in the logic
          of u_apb.addr_q

The mutant acts on the address field alone. The sweep of ``apb_reset`` cut
a read with presetn, so a slave that took the parked lines' address did a
read of CTRL, whose answer is withheld after a pclk reset. That sweep now
reads VISITS_PER_RESULT back, and the master drives the inverse of the
expected data on pwdata in reads, which catches the direction field taken
alone. A second sweep of 20 points cuts a write of breakpoint 1's own word
(0x13001C), which leaves the entry as it was whether it is done or not.
The parked address then clears ENABLE and the parked data clears the entry.
The case generator accepts a cut write only where it is marked unchanged,
and checks that the model's register holds the written value.

Before the change, copies of the slave that took one field, or all three,
in every pclk cycle were built outside the project. The three single-field
copies passed ``apb_reset`` and the all-field copy failed it. After the
change each of the four failed it (phase 209 or 227), and the unchanged
RTL passed. R17b caught survivor 99 at both top configurations in
``test=apb_reset``.

2. Caught counts
----------------

The table below gives the mutants caught, of 30 drawn over all modules and
of 20 in control logic, with the run that made each figure.

=================  ==================  ==========  ==========
configuration      last recorded       R17a        R17b
=================  ==================  ==========  ==========
partition          29, 19 (R12)        29, 19      29, 19
partition ECO      27, 19 (R15)        30, 19      30, 19
top                28, 17 (R14)        28, 18      28, 19
top ECO            26, 17 (R16)        28, 18      28, 19
=================  ==================  ==========  ==========

At R17a the partition ECO caught survivors 24 and 26 of R15, the rising
and falling margin compares, in ``test=rate``, and the lost reset of
``g_entry[6].order_q`` in ``test=corners``. The top ECO's draw of R17a and
R17b holds neither the prefix-carry term of the threshold compare nor the
lost reset of ``g_entry[6].window_q`` of R16, so those two were not checked
again.

3. Survivors that no run can show
---------------------------------

The survivors below stand in R17b. Each was also made by hand, outside the
project, in every instance of its module rather than the one drawn, and
all twelve runs still passed.

=========  =========================================  ==========================
mutant     change                                     configuration
=========  =========================================  ==========================
29         ``g_pixel[4]`` ``moment_step_q`` never     partition
           reset
106        ``u_shot.bin_update_q`` never reset        partition, partition ECO
14         ``u_part0.u_swap.accept_q`` never reset    top, top ECO
15         ``u_part2.g_pixel[0]`` ``visits_q`` never  top, top ECO
           reset
111        ``bin_update`` stuck at 1 in the peak      top, top ECO
           compare of ``u_part1`` tracker 1
=========  =========================================  ==========================

Survivors 29, 106 and 14 load at every edge of ``clk`` from logic that is
0 while the partition is in reset. ``moment_step`` is masked by
``moment_hit_q``, ``bin_update_q`` takes ``used_last_q``, and ``accept_q``
takes ``row_accept``, which needs ``row_q`` and ``shot_q``. All three of
these registers are reset to 0. The partition's reset comes from the top's
synchronizer, which releases it at the second edge after ``rst_n`` rises,
so every reset in function mode holds the partition over two edges or more.
With ``test_mode`` high the synchronizer is bypassed, but the functional
specification, section 8.2, holds ``rst_n`` low for 40 ns with ``clk``
running, which spans at least one edge at either clock period. The register
therefore holds 0 when the reset ends, as it would with its reset. Before
that edge its value reaches only logic that is still in reset. The sums
leave only in a record that ``step_q`` selects, ``bin_update`` feeds only
the tracker's peak registers, and ``accept_q`` feeds only ``step_q``,
``row_start_q`` and ``row_addr_q``. The input that would be
needed is a reset that falls and rises between two edges of ``clk``, which
the specification does not allow.

Survivors 15 and 111 keep old state through a reset. ``visits_q`` is
written only by a context load, and the tracker's bins have no reset, so
after a reset a bin can exceed ``peak_value_q``. The mutant's compare then
moves the peak to that bin while ``bin_update`` is low. At any other time
no bin exceeds ``peak_value_q``, and the step is 0 while ``bin_update`` is
low, so the compare never passes. Both registers are read only through the
outgoing records of a row swap. The first swap after a reset of the
``clk`` domain writes nothing back, because the same reset clears the
lane's row-loaded flag, so its outgoing records reach neither the SRAM nor
a result. That swap clears the bins and loads ``visits_q``, the peak and the
peak value of all eight macropixels before the 15-cycle guard ends and a
sample is used. From then on the mutant and the design hold the same state.

4. Probes
---------

The bench was also built outside the project with ``test_mode`` high and
each reset of ``rst_n`` alone in ``resets`` and ``corners`` replaced by a
2 ns pulse between two edges of ``clk``, which the specification does not
allow. The depth records of all five hand-made survivors matched the
unchanged design's, because the first swap after the reset hides them. A
2 ns pulse in the cycle after partition 0's tenth accepted row marker in
``rows`` made the ``accept_q`` copy start a swap of row 0 and take the
context as loaded, which the design did not. No record differed, because
the reset clears ENABLE and the case does not set it again.

5. Not run
----------

The whole sign-off of each configuration was not run again, since only the
bench and its cases changed. The top ECO's prefix-carry survivor of R16 was
not in the draw. ``make ci`` was not run whole. Its model tests (98 passed),
the cases check and the function checks of both levels were run.
