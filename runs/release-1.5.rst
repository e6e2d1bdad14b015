release-1.5: the release bars on revision A, revision B and the 1.2 GHz grade
============================================================================

``signoff run signoff/gaeta_ser.toml --release -j 8``, then the same for
``signoff/gaeta_ser_eco.toml`` and ``signoff/gaeta_ser_fast.toml``, ran one after another at
commit 119b52c, the release commit, on the build of run signoff-twelfth (``make signoff`` at commit
ce2eb97 from an empty folder). The commits between them add the tools list, the records and
documents of signoff-twelfth and the ``clock-table`` target, which ``make signoff`` does not run;
no script that ``make signoff`` runs changed. With the release bars nothing may be open, and the
pending list was empty. The three runs together took 54 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed
   PASS  frozen       15 of 15 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check line is in ``release-1.5-report.txt``. The record check compared each level's
figures with its rows of ``signoff.csv``: the revisions' rows are those of signoff-tenth, and the
grade's were written by signoff-twelfth; every figure lay within its bar. The hand-off views, the
footprint check and the comparison of each timing model against flat timing are made by
``make signoff`` and not by the sign-off command, so their figures are those of run
signoff-twelfth.

``.ci/run`` on a fresh clone of 119b52c with an empty home folder passed all 13 steps in 10
minutes 25 seconds, beside the first release run.
