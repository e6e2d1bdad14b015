signoff-fifteenth: release 1.8, the eight-lane derivative's corrected cell area goal
====================================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit 6c87b8e from an empty build folder
(a fresh clone, ``build`` linked to an empty folder) in 117.8 minutes. The commit differs from
run signoff-fourteenth's only in the eight-lane derivative's cell area goal (12,086 um2, design
review row L6), the goals script and its test, the specification and design review, and an empty
``signoff/pending``; no file that builds a layout changed. The lanes ran as in run
signoff-fourteenth, and every own check passed on all five levels:

.. code-block:: text

   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_ring2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All five routed DEFs and GDS files are byte for byte those of run signoff-fourteenth: each equals
the copy that signoff-fourteenth's sign-off command kept of the DEF it read
(``layout/final.def`` in its folder), and the GDS files equal that build's. The figures of all five
levels are therefore those of runs signoff-thirteenth and signoff-fourteenth, and the record check
wrote the same figures into ``runs/signoff.csv``, which did not change.

The eight-lane derivative passes the corrected goal with the layout that missed the old one:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   figures: ... die_area_um2=34669 core_area_um2=33847 cell_area_um2=11983 wire_length_um=6.1088e+05 power_mw=89.895 ...
   SIGNOFF PASS gaeta_ser_lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ============  ==============  ==========
Goal                         Figure        Limit           Margin
===========================  ============  ==============  ==========
Power on the workload, TT    89.90 mW      92.6 mW         2.7 mW
Cell area                    11,983 um2    12,086 um2      103 um2
Placed instances             74,770        75,400          630
Die area                     34,669 um2    34,669 um2      the outline
===========================  ============  ==============  ==========

Excerpts are in ``signoff-fifteenth-report.txt``.

Time
----

=========================================  ===============================  ========================================
Step                                       Time                             Beside it
=========================================  ===============================  ========================================
Revision A and the eight-lane derivative   1.8 and 1.9 min                  each other
to GDS
Layouts of B, the grade, ring2             0.6, 6.1, 5.9 min                revision A's and lanes8's hand-offs
Hand-offs of A, B, grade, ring2, lanes8    24.5, 24.6, 23.0, 23.7, 26.7     each other, four timing sessions each
                                           min
Sign-off commands A, lanes8, grade,        19.3, 20.8, 16.8, 16.9, 16.7     the other lanes' remaining checks, the
ring2, B                                   min                              power estimates on the signoff-fourteenth
                                                                            build and a CI run
Whole run                                  117.8 min
=========================================  ===============================  ========================================

The run took 16 minutes less than run signoff-fourteenth. The five sign-off commands, which must not
run together, took 90 of the 118 minutes.

What was not run
----------------

The power estimates of run power-budget were made on the build of run signoff-fourteenth, whose
DEFs this run rebuilt byte for byte, and are not part of ``make signoff``. ``make clock-table`` was
not run on this build.
