release-1.1: the release bars on the signoff-eighth build
=========================================================

``signoff run signoff/gaeta_ser.toml --release -j 8`` ran at commit 645a02f, the release commit,
on the build of run signoff-eighth. That build was made by ``make signoff`` at commit 9354d6e
from an empty folder. The two commits between them add the hold path reading target to the
Makefile, outside the inputs of every stage, and change documents and run records. With the
release bars nothing may be open, and the pending list was empty. The run took 18 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check line is in ``release-1.1-report.txt``. The record check compared the run's figures
with ``signoff.csv`` as written by signoff-eighth and found every one within its bar, so the
figures of the README stand for the release. The goals of release 1.1 (cell area, workload power
and placed instances) passed again, and the lock check covered the locked testbench. The RTL
comparison again rests 15 of its 44,763 compare points on random cycles, as the README lists.

The hand-off views of version 1.1 are the ones that ``make signoff`` built and read back in
signoff-eighth, in ``build/handoff/``. The deck again ran on 69 of the die's 345 windows.
