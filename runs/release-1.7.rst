release-1.7: the release bars on all five levels
================================================

``signoff run signoff/gaeta_ser.toml --release -j 8``, then the same for
``signoff/gaeta_ser_eco.toml``, ``signoff/gaeta_ser_fast.toml``, ``signoff/gaeta_ser_ring2.toml`` and
``signoff/gaeta_ser_lanes8.toml``, ran one after another at commit fae641d, the release commit, on
the build of run signoff-fourteenth (``make signoff`` at commit 64243a7 from an empty folder). The
commits between them add a test, the tools list, the run records, the documents and the eight-lane
derivative's rows of ``runs/signoff.csv``; no script that ``make signoff`` runs changed. With the
release bars nothing may be open. The pending list held one row, the eight-lane derivative's cell
area goal. The five runs together took 93 minutes, the first of them beside a CI run:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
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
   FAIL  goals        6 of 7 items passed
           fail cell_area_um2: 11983 (at most 11750) [open: ...]
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL gaeta_ser_lanes8 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The first four levels pass the release bars as in release 1.6. The eight-lane derivative fails
them on its one pending item, the cell area goal (run lanes8-closure), which the release bars do
not let stand open; every other check passed, and its record check found all 20 figures within
their bars against the rows that run signoff-fourteenth wrote. Every check line is in
``release-1.7-report.txt``. The hand-off views, the own checks and the comparison of each timing
model against flat timing are made by ``make signoff`` and not by the sign-off command, so their
figures are those of run signoff-fourteenth.

``.ci/run`` on a fresh clone of fae641d with an empty home folder passed all 24 steps in 17 minutes
4 seconds, beside the first release run. The run of 64243a7 beside ``make signoff`` passed all 24
in 35 minutes 32 seconds.
