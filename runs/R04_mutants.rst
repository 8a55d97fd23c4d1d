.. ---------------------------------------------------------------------------
.. R04_mutants.rst : first whole sign-off of the partition
.. ---------------------------------------------------------------------------

R04 First whole sign-off of the partition
=========================================

The first whole sign-off run of the routed partition passed every layout,
timing and deck check but failed two items.

::

   FAIL  mutants      1 of 2 items passed, 608 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for dpu_part

The survivors showed what the eleven bench runs never did: no count of 8 or 9
two sub-bins before a decision with a window of 3 or 4, no filter shift of 5,
no breakpoint entry selected while still at its reset value, and no product
of count and offset of 512 or more. A twelfth run, ``corners``, was written
for them from the specification: a 64-sub-bin gate with full counts at its far
end, filter shift 5, order 9 with windows 3 and 4, entries selected at their
reset values, a table change in the middle of a shot, and a reset released in
the middle of a cycle. The RTL was not changed.

=====================  =====  =====
mutants caught         R04    R05
=====================  =====  =====
partition, general     25/30  29/30
partition, control     19/20  19/20
top, general           26/30  30/30
top, control           19/20  19/20
=====================  =====  =====

Two partition survivors remain: ``moment_step_q`` and ``u_shot.bin_update_q``
without reset. Each loads a value that is 0 while the partition's other state
is in reset, and the partition's reset comes through the top's two-stage
synchronizer, so no input reaches them. One top survivor remains, a tracker
compare stuck at 1, which can differ only before the first swap clears the
bins. The record row was written by the next run with ``--record``.
