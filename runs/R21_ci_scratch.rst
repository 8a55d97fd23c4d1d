.. ---------------------------------------------------------------------------
.. R21_ci_scratch.rst : landing checks from an empty build on eight cores
.. ---------------------------------------------------------------------------

R21 Landing checks from an empty build folder on eight cores
============================================================

``.ci/run`` was run twice, each time in a fresh clone, with an empty
``HOME`` and the process limited to eight of the machine's fifteen cores
(``taskset -c 0-7``): run a at commit 224abaf, and run b at the release
commit 4d70c9c, which adds the bench cases of run R17 and the flow check
of one corner a session. Each run installed its Python package, emptied its
own build folder ``/var/cache/sextans/ci-build`` and linked ``build/`` to
it, so every stage was made from the committed files. ``tests/cpus.sh``
derived the core lists from the eight cores it was given: six for the
layout flows, each at its pinned eight threads, and two for the sign-off
function checks beside them.

Run b ended as below::

   PASS top_flow (187 s)
   PASS function_part (0 s)
   PASS function_top (0 s)
   19 passed, 0 failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 20:52.84
   Maximum resident set size (kbytes): 1299408

Both runs passed all 19 checks, run a in 17 minutes 47 seconds and run b
in 20 minutes 53 seconds, well inside the 180-minute limit of CI and under
the 30-minute aim. The flows and their checks took 5 to 6 minutes on six
cores. The function checks on the other two cores set the time, the top's
mutants above all, so the verdict lines of the function checks, which only
read their logs, show no time. The check ``lock`` passed, so the locked
limits in ``signoff/`` are the specification's.

=========================  =========  ========  =========  ========
function check             part, a    top, a    part, b    top, b
=========================  =========  ========  =========  ========
bench                      65 s       97 s      89 s       127 s
coverage                   67 s       102 s     94 s       130 s
mutants                    208 s      814 s     250 s      948 s
=========================  =========  ========  =========  ========

The runs do not include the whole sign-off of either level, the ECO, flat
timing or the budget check, which ``make signoff`` runs (R20).
