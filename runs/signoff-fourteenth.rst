signoff-fourteenth: release 1.7, five levels with the eight-lane derivative
============================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit 64243a7 from an empty build folder
(``build`` linked to an empty folder) in 133.8 minutes. The eight-lane derivative's lane started at
once, beside revision A's layout, since it needs no pins of revision A's. Once revision A reached
GDS, four more lanes ran as in run signoff-thirteenth: revision A's hand-off, own checks and
sign-off, revision B's ECO stage, the 1.2 GHz grade and the derivative with two ring RAMs. The
sign-off command ran one configuration at a time. Every own check passed on all five levels:

.. code-block:: text

   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_ring2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gaeta_ser_lanes8 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The eight-lane derivative is open on one item, its cell area goal, which stands in
``signoff/pending`` (run lanes8-closure):

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail cell_area_um2: 11983 (at most 11750) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared

All five routed DEFs are byte for byte those of the builds before: revision A's, B's, the grade's
and the two-RAM derivative's those of run signoff-thirteenth, and the eight-lane derivative's that
of run lanes8-closure after its hclk root fix. The record check left the first four levels' rows of
``runs/signoff.csv`` as they were and wrote the eight-lane derivative's eighteen figures.

Time
----

=========================================  ===============================  ========================================
Step                                       Time                             Beside it
=========================================  ===============================  ========================================
Revision A and the eight-lane derivative   2.8 and 3.1 min                  each other
to GDS
Layouts of B, the grade, ring2             1.1, 8.3, 7.9 min                revision A's and lanes8's hand-offs
Hand-offs of A, B, grade, ring2, lanes8    31.2, 30.8, 27.4, 28.0, 33.8     each other, four timing sessions each
                                           min
Sign-off commands A, lanes8, grade,        23, 24.5, 18.5, 17.3, 17.5 min   the other lanes' remaining checks
ring2, B
Whole run                                  133.8 min
=========================================  ===============================  ========================================

The five sign-off commands, which must not run together, took 101 of the 134 minutes. The hand-offs
took five minutes longer each than in run signoff-thirteenth, with five of them sharing the machine.

The eight-lane derivative against revision B
--------------------------------------------

==================================  =====================  =====================
Figure                              Revision B             Eight-lane derivative
==================================  =====================  =====================
Setup, functional SS                +44.4 ps               +27.2 ps
Hold, functional SS / FF            +26.5 / +8.4 ps        +25.9 / +8.7 ps
Scan shift setup, SS                +703.7 ps              +733.6 ps
Mean clk arrival, sign-off SS       232.8 ps               242.9 ps
Port registers from the mean, SS    8.6 ps                 11.5 ps
Clock slew at the registers, TT     30.3 ps                29.6 ps
Power on the workload, TT           88.71 mW               89.90 mW
of which the RAMs                   57.14 mW               57.14 mW
Static IR drop, VDD / VSS           2.53 / 2.14%           2.10 / 2.32%
Cell area                           11,042 um2             11,983 um2
Placed instances                    68,963                 74,770
Die area                            33,004 um2             34,669 um2
Wire                                527,009 um             610,878 um
==================================  =====================  =====================

Its worst setup path is the descriptor table's entry into the level tracker's step registers, and
its worst hold path at FF runs from a ring bank's write data register into a RAM data input:

.. code-block:: text

   pass setup/func/SS : 0.027247 ns (at least 0), u_desc_table.i1_def[4]$_SDFF_PP0_/QN to u_level_track.e1_steps[0]$_SDFF_PP0_/D
   pass hold/func/FF : 0.008719 ns (at least 0), u_ring.g_bank[1].data_register[168]$_SDFF_PP0_/QN to u_ring.g_bank[1].g_slice[2].u_ram.u_ram/wd_in[40]

The power goal of 92.6 mW leaves 2.7 mW, the placed instance goal 630 instances, and the small-field
window reads 32,000 bytes per 1,000 cycles on the derivative's RTL. The cell area misses its goal by
233 um2. Excerpts are in ``signoff-fourteenth-report.txt``.

What was not run
----------------

The hand-offs were not compared with hand-offs run alone on this commit; their content was read
back by each hand-off's own checks. ``make clock-table`` is not part of ``make signoff``. It was run
afterwards on this build for both derivatives, and both tables are in the integration notes. The
eight-lane derivative's equals that of the build of run lanes8-closure, which holds the same DEF.
