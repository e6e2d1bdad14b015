release-1.2: the release bars on the signoff-ninth build
========================================================

``signoff run signoff/gaeta_ser.toml --release -j 8`` ran at commit 232bcef, the release commit,
on the build of run signoff-ninth. That build was made by ``make signoff`` at commit df7fbf1 from
an empty folder. The commits between them add the decap capacitance table and its reading to the
decap check, change a comment in the route stage's settings and the tools list, and change
documents and run records. With the release bars nothing may be open, and the pending list was
empty. The run took 22 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS gaeta_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check line is in ``release-1.2-report.txt``. The record check compared the run's figures
with ``signoff.csv`` as written by signoff-ninth and found every one within its bar, so the
figures of the README stand for the release. The goals (cell area, workload power and placed
instances with the spare gates counted, and the mean clk arrival) passed again. The RTL
comparison again rests 15 of its 44,763 compare points on random cycles, as the README lists.

The hand-off views of version 1.2 are the ones that ``make signoff`` built and read back in
signoff-ninth, in ``build/handoff/``, the list of spares among them. The deck again ran on 69 of
the die's 345 windows.
