.. ---------------------------------------------------------------------------
.. R15_part_eco.rst : the ECO made again on the re-spun partition
.. ---------------------------------------------------------------------------

R15 Partition ECO on the re-spun partition
==========================================

The ECO's patches were made again against the re-spun sources (R12). The RTL
and model patches applied with line offsets. The test patch's hysteresis
phase relied on the first shot of a visit making no rate update, which the
re-spin removed, so it now writes rates that a quiet count window takes onto
each margin at the first update, and waits for the APB queue before it
writes FILTER_SHIFT. Its first version wrote FILTER_SHIFT while context reads
were still queued, and the case generator stopped on it::

    rate: 1 timing problems
      phase 5 cycle 18708 write 0x010: rate update or lookup in window

The layout stage then stopped twice in the sizing step of
``flow/eco/eco_patch.tcl``, on a path point whose cell the database did not
return::

    Error: eco_patch.tcl, 479 invalid command name "NULL"

Such points are now skipped. The ``[frozen]`` table's list of removed cells
named the cells of the frozen partition, so ``flow/eco/frozen_except.py``
now writes it from the two DEFs (340 cells).

The whole sign-off of ``signoff/dpu_part_eco.toml`` with ``--record`` gave
SIGNOFF PASS with 28 checks. The frozen check counted 2,016 cells added, 340
removed, none resized or moved, with 76 spares rewired: 11.6% of the
partition's 20,973 cells. The excerpt is ``excerpts/dpu_part_eco_signoff.txt``
and the figures are in ``doc/eco.rst``, section 3.2.

=============================  ==============  ==============
figure                         R06             R15
=============================  ==============  ==============
synthesized cells              17,179          20,036
setup, slow                    +0.204          +0.322
hold, fast                     +0.071          +0.100
cells changed                  13.4%           11.6%
mutants                        28 of 30        27 of 30, control 19 of 20
=============================  ==============  ==============

Survivors 24 and 26 lie in the new margin compares of the lookup and want
directed rates; survivors 9 and 106 are lost resets that no run can see.
