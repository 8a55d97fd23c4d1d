.. ---------------------------------------------------------------------------
.. R12_second_review.rst : re-spin for the second plan review
.. ---------------------------------------------------------------------------

R12 Re-spin for the second plan review
======================================

The six cases of the second plan review (design review, section 3) were
first run on the design as it stood. ``model/test_review_cases.py`` checks
hand-worked values against the frozen model, which matches the frozen RTL
on every bench case: 11 of its 14 tests failed (DR-16, DR-17, DR-18 and
DR-21) and the three DR-20 and order-1 tests passed. ``make apb-reset-check``
failed on the frozen RTL at 18 of 360 reset points::

    apb_reset: FAIL point 72 (fall 36.25 ns after setup), 40023.02 ns: clk side
        took read 0x000 data 0x00000037, master drove write 0x024 data 0x00000037
    APB_RESET FAIL

The specification, the model, the partition's and the top's RTL were then
changed (gate of 64 to 128 sub-bins with a start table, background and
tracker kept clear of the guard span, a count window of 11 bins in every
shot, whole coincident runs a cycle later with the swap one edge later, APB
request fields without reset). The review tests, the check and all twelve
bench runs passed on both configurations at the first run.

Mutants
-------

The first function run of the partition left four survivors. Two were in
the new gate membership (``start_before`` in
``dpu_moment_accumulator.sv``): every bench case had cycle-aligned gate
starts. The workload, moving and ambient runs now use widths 92, 66 and 70,
whose starts fall on sub-bins 2, 3 and 1 of a cycle, and both were caught.
The other two are lost resets of pipeline registers (``moment_step_q``,
``bin_update_q``) whose inputs are held by reset, so they are flushed during
any reset. At the top a clamp mutant in partition 1 survived because only
partition 2 saw counts above nine; the ambient run now sends them to every
partition's gate.

Partition
---------

Synthesis gave 18,691 cells (15,843 before): the look-ahead filter adds 109
cells a macropixel and the per-macropixel gate logic 185, while the shot
control lost its shared offset logic. The partition grew from 484.16 to
544.00 um at the same 60% utilization. The first whole sign-off passed
every check but the comparison with the recorded figures, and passed with
``--record``.

The top's first sign-off then found the partition's outputs at up to
0.70 ns of slew against the top's 0.5 ns limit: their ``buf_1`` port
buffers stood up to 150 um from the pins, which the partition's own checks
allow under the Liberty limit of 1.5 ns. The partition's SDC now holds its
outputs to 0.5 ns, and the port buffers became ``buf_2`` within 42 um of
their pins.

=============================  ==============  ==============  ==============
figure                         R05 (frozen)    re-spin         outputs at
                                                               0.5 ns
=============================  ==============  ==============  ==============
synthesized cells (sign-off)   15,843          18,772          18,772
outline                        703.1 x 484.16  703.1 x 544.00  703.1 x 544.00
setup, slow                    +0.234          +0.346          +0.326
hold, fast                     +0.066          +0.093          +0.078
power, workload run            20.7 mW         23.2 mW         23.5 mW
sign-off                       PASS, 27        PASS, 27        PASS, 27
=============================  ==============  ==============  ==============

The excerpt of the last run is ``excerpts/dpu_part_signoff.txt``.
