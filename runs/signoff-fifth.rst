signoff-fifth: the splice fixes pass, and rst_n loses its port buffer
=====================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` rebuilt the design from an empty build folder at
commit 8e83cf2, with both splice fixes and the E1 to E5 bench cases (run bench-splice). Every own
check passed and the hand-off views were written and read back. The bench, coverage, mutant,
gate-level, equivalence, layout, deck and timing checks of the sign-off command passed, 27 in
all. One check failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   SIGNOFF FAIL gaeta_ser (not signed off): 27 passed; failed: electrical

After placement ``rst_n`` drove a single buffer, but one that setup repair had put there
(``rebuffer3837``) and not one of the port buffers that the placement script inserts and marks
to be kept. The script took any single buffer load as the port's buffer. The repair after the
clock tree removed that buffer as needless, and the pin then drove the reset synchronizer's
inverter and both clear pins directly. Runs before this one passed only because their netlists
gave ``rst_n`` no such repair buffer. Commit b9cd0e4 keeps a repair buffer that serves as a
port's buffer too. A layout built with it kept a single buffer on each of the 563 inputs other
than the clocks, through routing.

=============================  =====================
Figure                         signoff-fifth
=============================  =====================
Setup slack, func, SS          +38.1 ps
Hold slack (worst, FF)         +3.5 ps
Synthesized cells              60,765
Cell area                      11,226 um2
Wire length                    507,348 um
Power (workload)               89.1 mW
=============================  =====================

The figures above were written to ``runs/signoff.csv`` by this run and replaced by the next. The
run's full report was not kept, because the next run cleaned the build folder.
