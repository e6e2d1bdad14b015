release-1.0: the release bars on the signoff-seventh build
=========================================================

``signoff run signoff/gaeta_ser.toml --release -j 8`` ran at commit 5f71c94, the release commit,
on the build of run signoff-seventh. That build was made by ``make signoff`` at commit 46ec5eb
from an empty folder, and the one commit between the two changes only documents and run records.
With the release bars nothing may be open, and the pending list was empty. The run took 21
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check line is in ``release-1.0-report.txt``. The record check compared the run's figures
with ``signoff.csv`` as written by signoff-seventh and found every one within its bar, so the
figures of the README stand for the release. The checks that do not apply are the same as in
signoff-seventh, less the record check, which ran here.

The hand-off views of version 1.0 are the ones that ``make signoff`` built and read back in
signoff-seventh, in ``build/handoff/``. The deck again ran on 69 of the die's 345 windows.
