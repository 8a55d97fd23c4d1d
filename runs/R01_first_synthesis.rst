.. ---------------------------------------------------------------------------
.. R01_first_synthesis.rst : first synthesis and placement of the partition
.. ---------------------------------------------------------------------------

R01 First synthesis and placement of the partition
==================================================

The first synthesis of ``dpu_part`` at full size, with eight macropixels and
registers kept one to one, gave 16,856 cells against the plan's 21,000. A
later synthesis of the final RTL gave 15,887. The top's own logic gave 17,141
cells against 22,000. The plan's estimates were high, so the outlines follow
the measured areas and ``MACROPIXELS`` stays at 8, which 128 decisions a cycle
needs.

The partition was floorplanned at 703.1 um wide and 60% utilization, swapped
to scan flops, stitched into eight chains of 424 and 425 flops and placed.
With an ideal clock the worst setup path ran from ``u_shot.shot_q`` into a
moment product register, a chain of six full adders, at +0.548 ns. Every hold
miss was a removal check on ``rst_n``, left for the clock-tree stage's repair.

========================  ===========  ==========
figure                    plan         R01
========================  ===========  ==========
partition cells           21,000       16,856
top cells                 22,000       17,141
partition outline         703.1 x 530  703.1 x 495.04
placed setup WNS          -0.46 worst  +0.548
========================  ===========  ==========

Not checked in this run: the clock tree, hold at the fast corner, and
routing.
