release-first: the release bars on the signoff-sixth build
==========================================================

``signoff run signoff/gaeta_ser.toml --release -j 8`` ran at commit b98b95c, the release commit,
on the build of run signoff-sixth. That build was made by ``make signoff`` at commit b9cd0e4 from
an empty folder, and the commits between the two change only documents and run records. With
the release bars nothing may be open, and the pending list was empty. The run took 29 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check line is in ``release-first-report.txt``. The record check compared the run's figures
with ``signoff.csv`` as written by signoff-sixth and found every one within its bar, so the
figures of the README stand for the release. The checks that do not apply are the same as in
signoff-sixth, less the record check, which ran here.

The hand-off views of that release were the ones that ``make signoff`` built and read back in
signoff-sixth, in ``build/handoff/``. The deck again ran on 69 of the die's 345 windows.

This run was first recorded as release-1.0, with b98b95c as version 1.0. The FF hold slack of
that build, +2.1 ps, left a chip's flat timing no room, so the hold repair margin was raised in
commit 46ec5eb and the block rebuilt and signed off again (run signoff-seventh). Version 1.0 is
the release made on that build (run release-1.0), and b98b95c is not a release.
