release-1.4: the release bars on both revisions, on the signoff-eleventh build
==============================================================================

``signoff run signoff/gaeta_ser.toml --release -j 8`` and then
``signoff run signoff/gaeta_ser_eco.toml --release -j 8`` ran at commit 38c5c28, the release
commit, on the build of run signoff-eleventh (``make signoff`` at commit 1717942 from an empty
folder). The commit between them adds the records and documents of signoff-eleventh and changes
no script. With the release bars nothing may be open, and the pending list was empty. Both runs
together took 42 minutes:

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

Every check line is in ``release-1.4-report.txt``. The record check compared each revision's
figures with its rows of ``signoff.csv``, which signoff-eleventh wrote unchanged from
signoff-tenth, and found every one within its bar. The hand-off views, with the comparison of
each timing model against flat timing, are made by ``make signoff`` and not by the sign-off
command, so their figures are those of run signoff-eleventh.

``.ci/run`` on a fresh clone of 38c5c28 with an empty home folder passed all 8 steps in 7 minutes
33 seconds, beside the first release run.
