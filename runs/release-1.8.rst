release-1.8: the release bars on all five levels
================================================

``signoff run signoff/gaeta_ser.toml --release -j 8``, then the same for
``signoff/gaeta_ser_eco.toml``, ``signoff/gaeta_ser_fast.toml``, ``signoff/gaeta_ser_ring2.toml`` and
``signoff/gaeta_ser_lanes8.toml``, ran one after another at commit f1d1ca3, the release commit, in
a clone at that commit on the build of run signoff-fifteenth (``make signoff`` at commit 6c87b8e
from an empty folder). The commits between them add the power estimates, the run records and the
documents; no script that ``make signoff`` runs changed between them. With the release bars nothing
may be open, and ``signoff/pending`` is empty. The five runs together took 90.8 minutes, the first
beside a CI run:

.. code-block:: text

   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       15 of 15 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser_ring2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS gaeta_ser_lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All five levels pass the release bars, the eight-lane derivative for the first time: release 1.7
failed it on the cell area goal alone, which release 1.8 corrected (design review row L6). Each
record check found its figures within their bars against the rows of ``runs/signoff.csv``, which
run signoff-fifteenth left unchanged. Every check line is in ``release-1.8-report.txt``. The
hand-off views, the own checks and the comparison of each timing model against flat timing are made
by ``make signoff`` and not by the sign-off command, so their figures are those of run
signoff-fifteenth.

``.ci/run`` on a fresh clone of f1d1ca3 with an empty home folder passed all 24 steps in 16 minutes
50 seconds, beside the first release run. The run of 0525afc, beside ``make signoff``, passed all
24 in 16 minutes 50 seconds as well.
