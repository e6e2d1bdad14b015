signoff-thirteenth: release 1.6, revisions A and B, the 1.2 GHz grade and the derivative
=========================================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit b82008d from an empty build folder
(``build`` linked to an empty folder) in 123.0 minutes. It built revision A's layout, then ran four
lanes side by side: revision A's hand-off, own checks and sign-off; revision B's ECO stage, hand-off,
mask comparison, own checks and sign-off; the 1.2 GHz grade and the derivative with two ring RAMs,
each from its sources to GDS in its own folder, with its hand-off, own checks and footprint check
against revision A's hand-off. The sign-off command ran one configuration at a time. All four ended
in SIGNOFF PASS, every own check passed, and ``signoff/pending`` stayed empty:

.. code-block:: text

   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_ring2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision A's, B's and the grade's routed DEFs are byte for byte those of run signoff-twelfth, so
their figures are unchanged, and the record check left their rows of ``runs/signoff.csv`` as they
were and wrote the derivative's seventeen figures. The derivative's DEF is byte for byte that of
the build in run ring2-closure.

Time
----

=======================================  ==========================  ========================================
Step                                     Time                        Beside it
=======================================  ==========================  ========================================
Revision A to GDS                        2.5 min                     alone
Layouts of B, the grade, the derivative  1.4, 6.9, 6.7 min           revision A's hand-off
Hand-offs of A, B, grade, derivative     26.6, 26.3, 25.6, 26.2 min  each other, four timing sessions each
Sign-off commands A, grade, ring2, B     about 20 min each           the other lanes' remaining checks
Whole run                                123.0 min
=======================================  ==========================  ========================================

Run signoff-twelfth took 118.5 minutes for three levels one after another. The four sign-off
commands, which must not run together, now take 80 of the 123 minutes, and each hand-off took
about ten minutes longer than alone, with four of them sharing the machine.

The derivative against revision B
---------------------------------

==================================  =====================  =====================
Figure                              Revision B             Derivative
==================================  =====================  =====================
Setup, functional SS                +44.4 ps               +36.5 ps
Hold, functional SS / FF            +26.5 / +8.4 ps        +21.9 / +10.5 ps
Scan shift setup, SS                +703.7 ps              +734.2 ps
Mean clk arrival, hand-off SS / FF  232.75 / 140.34 ps     230.50 / 141.69 ps
Port registers from the mean        8.6 ps at SS           11.7 ps SS, 17.2 ps FF
Clock slew at the registers, TT     30.3 ps                30.6 ps
Power on the workload, TT           88.71 mW               69.49 mW
of which the RAMs                   57.14 mW               38.64 mW
Leakage SS / FF                     2.34 / 1.36 mW         1.55 / 0.58 mW
Static IR drop, VDD / VSS           2.53 / 2.14%           2.08 / 2.42%
Cell area                           11,042 um2             11,105 um2
Placed instances                    68,963                 69,642
SLVT share                          6.04%                  5.35%
clk insertion, latest register      238.8 / 146.7 ps       238.8 / 152.0 ps
Wire                                527,009 um             517,477 um
Start utilization                   49.94%                 49.92%
==================================  =====================  =====================

The derivative's worst setup path is the grade's cone, from the descriptor table into the level
tracker's step registers; its worst hold path at FF runs from the splice's output register into
the egress:

.. code-block:: text

   pass setup/func/SS : 0.036512 ns (at least 0), u_desc_table.i1_entry[19]$_SDFF_PP0_/QN to u_level_track.e1_steps[0]$_SDFF_PP0_/D
   pass hold/func/FF : 0.010468 ns (at least 0), u_splice.o_data[158]$_DFF_P_/QN to u_egress.spare_entry[158]$_DFF_P_/D

The power goal of 71.4 mW leaves 1.9 mW, the cell area goal 95 um2 and the placed instances goal
358. The RAMs' 38.64 mW are 12.65 mW from the four RAM instances and the 26 mW that the IR
analysis assigns to them. The derivative's abstract equals revision A's, its [frozen] table passed
4 of 4 (ports, pins, pin order, outline) against revision A's routed DEF, and its four timing models
are within 1.71 ps of flat timing at every port (worst: shift FF, ``m_axis_tvalid`` setup at the
high load, pessimistic), against the bars of 5 ps and 2 ps of optimism.

Excerpts are in ``signoff-thirteenth-report.txt``.

What was not run
----------------

The lanes' hand-offs were not compared with a hand-off run alone on this commit; their time is
longer, their content was read back by each hand-off's own checks. ``make clock-table`` is not part
of ``make signoff`` and was not run on the derivative.
