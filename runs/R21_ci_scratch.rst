.. ---------------------------------------------------------------------------
.. R21_ci_scratch.rst : landing checks from an empty build on eight cores
.. ---------------------------------------------------------------------------

R21 Landing checks from an empty build folder on eight cores
============================================================

``.ci/run`` was run once in a fresh clone of commit 224abaf, with an empty
``HOME`` and the process limited to eight of the machine's fifteen cores
(``taskset -c 0-7``). The run installed its Python package, emptied its own
build folder ``/var/cache/sextans/ci-build`` and linked ``build/`` to it, so
every stage was made from the committed files. ``tests/cpus.sh`` derived the
core lists from the eight cores it was given: six for the layout flows,
each at its pinned eight threads, and two for the sign-off function checks
beside them.

::

   PASS top_flow (159 s)
   PASS function_part (0 s)
   PASS function_top (0 s)
   19 passed, 0 failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 17:46.86
   Maximum resident set size (kbytes): 1299224

The whole run took 17 minutes 47 seconds, well inside the 180-minute limit
of CI and under the 30-minute aim. The flows and their checks took about 5
minutes on six cores. The function checks on the other two cores set the
time: the top's mutants alone took 814 s and the partition's 208 s, so the
verdict lines of the function checks, which only read their logs, show no
time. The check ``lock`` passed, so the locked limits in ``signoff/`` are
the specification's.

=========================  =========  ========
function check             partition  top
=========================  =========  ========
bench                      65 s       97 s
coverage                   67 s       102 s
mutants                    208 s      814 s
=========================  =========  ========

The run does not include the whole sign-off of either level, the ECO, flat
timing or the budget check, which ``make signoff`` runs (R20).
