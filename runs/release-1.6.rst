release-1.6: the release bars on revision A, revision B, the 1.2 GHz grade and the derivative
==============================================================================================

``signoff run signoff/gaeta_ser.toml --release -j 8``, then the same for
``signoff/gaeta_ser_eco.toml``, ``signoff/gaeta_ser_fast.toml`` and ``signoff/gaeta_ser_ring2.toml``,
ran one after another at commit 8857c06, the release commit, on the build of run signoff-thirteenth
(``make signoff`` at commit b82008d from an empty folder). The commits between them add the run
records, the documents, the tools list and the derivative's rows of ``runs/signoff.csv``; no script
that ``make signoff`` runs changed. With the release bars nothing may be open, and the pending list
was empty. The four runs together took 83 minutes, the first of them beside a CI run:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed
   PASS  frozen       15 of 15 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser_ring2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check line is in ``release-1.6-report.txt``. The record check compared each level's figures
with its rows of ``signoff.csv``: the revisions' rows are those of signoff-tenth, the grade's those
of signoff-twelfth, and the derivative's were written by signoff-thirteenth; every figure lay within
its bar. The hand-off views, the footprint checks and the comparison of each timing model against
flat timing are made by ``make signoff`` and not by the sign-off command, so their figures are those
of run signoff-thirteenth.

``.ci/run`` on a fresh clone of 8857c06 with an empty home folder passed all 19 steps in 17 minutes
49 seconds, beside the first release run.
