release-1.3: the release bars on both revisions, on the signoff-tenth build
===========================================================================

``signoff run signoff/gaeta_ser.toml --release -j 8`` and then
``signoff run signoff/gaeta_ser_eco.toml --release -j 8`` ran at commit 96adbd7, the release
commit, on the build of run signoff-tenth. That build was made by ``make signoff`` at commit
4174a3b from an empty folder. The commits between them add the records and documents of
signoff-tenth and make ``eco-gds`` also write the ECO stage's shift-mode timing report, which
changes no layout. With the release bars nothing may be open, and the pending list was empty.
Both runs together took 40 minutes:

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

Every check line is in ``release-1.3-report.txt``. The record check compared each revision's
figures with its rows of ``signoff.csv`` as signoff-tenth wrote them and found every one within
its bar, so the figures of the README stand for the release. Revision B's frozen table and its
goals of no cell change and at most 80 rerouted nets (45) passed again. The RTL comparison again
rests 15 compare points on random cycles in each revision, as the README lists, and the deck ran
on 69 of the die's 345 windows in each.

The hand-off views of version 1.3 are revision B's, which ``make signoff`` built and read back in
signoff-tenth in ``build/eco/handoff/``, with the list of changed masks. Revision A's views of the
same run, in ``build/handoff/``, are those of version 1.2.
