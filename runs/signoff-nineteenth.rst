signoff-nineteenth: release 1.10, revision A's clock tree trimmed to its arrival of 1.4 to 1.8
==============================================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit d0ee004 from an empty build folder (a
fresh clone, ``build`` linked to an empty folder), 152 minutes. The commit gives revision A the
grade's candidate clock trees and root trim (``flow/revision_a.mk``), with targets of 241.0 ps
slow and 144.4 ps fast right after the tree, revision A's figures of release 1.4 at that point.

Revision A, the grade and the two-RAM derivative passed every own check and their sign-off:

.. code-block:: text

   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_ring2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's and the two-RAM derivative's routed DEF and GDS are byte for byte those of runs
signoff-eighteenth and signoff-seventeenth, and their sign-off figures are the same. Revision B and
the eight-lane derivative failed, each for a cause of its own, and were signed off again by runs
signoff-twentieth and signoff-twenty-first.

Revision A
----------

The choice among the fifteen candidate trees took ``100_24`` (buffer distance 100 um, 24
registers on a leaf buffer), whose mean arrival right after the tree read 241.7 ps slow and 141.7 ps
fast on placement estimates, against 256.9 and 151.8 ps for the tree that the builder makes unasked.
The trim kept the root buffer as a BUFx12f (241.1 and 142.6 ps). Routed, the router's extraction
read 230.6 and 137.0 ps, and the hand-off's stand-alone constraints name 232.68 ps at SS and
138.54 ps at FF.

============================  ===========================  ===========================
Figure                        Release 1.9 (seventeenth)    This run
============================  ===========================  ===========================
Setup at SS                   +32.3 ps                     +36.1 ps
Hold at SS, at FF             +27.5, +9.8 ps               +19.4, +7.2 ps
Scan shift setup              +715.8 ps                    +709.0 ps
Mean clk arrival SS, FF       248.4, 147.6 ps              232.7, 138.5 ps
Mean hclk arrival SS, FF      72.5, 45.6 ps                61.0, 35.6 ps
Latest clk register (route)   254.5 ps SS, 152.7 ps FF     239.5 ps SS, 146.7 ps FF
Port registers from the mean  7.8 ps                       6.7 ps
Cell area                     11,090 um2                   11,078 um2
Placed instances              68,718                       68,773
Hold buffers (scan only)      2,105 (74)                   1,945 (68)
Power on the workload, TT     89.272 mW                    88.877 mW
Clock network power           6.09 mW                      5.61 mW
IR drop VDD, VSS              2.52%, 2.27%                 2.52%, 2.14%
Idle power, TT                35.18 mW                     34.95 mW
============================  ===========================  ===========================

The worst hold at FF is now the stream input ``s_axis_tuser[83]`` into an ingest register, 7.15
ps, which the router read at its 12 ps repair margin. The timing models are within the bars (setup
-0.60 to +1.17 ps, hold -0.64 to +0.90 ps over both modes at SS). The idle figure is
``make power-budget`` on this build; its clocks-alone bound again came out equal to idle, as in
release 1.9, and is not used.

Revision B
----------

Revision B's ECO ran on the new routed database with the gate map of release 1.9. Its own checks
passed but one, and its sign-off command was stopped after two failures:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 14635 registers' next states differ from the synthesised netlist: u_ctrl_clk.cross_rdata[6]
   FAIL  gatesim      15 of 16 items passed
           fail final/test=overrun: fails from seed1, seed2, seed3, ones: BENCH FAIL (9 errors), after: [84.527 ns cyc 93] overrun: two errors without a clear

The repair after the new tree had swapped the two inputs of the gate behind ``cross_rdata[0]``, so
the gate map's path ``u_ctrl_clk.cross_rdata[0]/D /A2`` reached another net. ``scripts/eco_remap.py``
on the old and new routed netlists found that path alone changed (now ``/A1``), and with the new map
the three changed flop inputs agree with the old map's in all five regimes, while the old map on the
new netlist differs on ``read_bit6`` (commit 8723923). Run signoff-twenty-first signed revision B off
with it.

The own check eco-spef failed too:

.. code-block:: text

   figure: build/eco/handoff/gaeta_ser_func_ss.sdc clk early 213.80 -> 212.71, late 251.56 -> 252.67, mean 232.68 -> 232.69 ps
   check: build/eco/handoff/gaeta_ser_func_ss.sdc clk differs by up to 1.11 ps from build/handoff/gaeta_ser_func_ss.sdc

The stand-alone constraints count the port delays from the register nearest the mean arrival,
which the sign-off helper picks: ``u_packer.p4_bytes[156]`` in revision A and
``u_level_track.e1_open[3]`` in revision B, whose midpoints lie 0.06 ps apart while their early and
late arrivals are 1.1 ps apart. The static timer on both revisions' hand-off netlists and SPEF read
each of the two registers within 0.003 ps of itself in the other revision (213.7362:251.5106 against
213.7385:251.5130 ps for the first, 212.6855:252.6758 against 212.6875:252.6779 ps for the
second), so the clock arrivals agree and only the reference differs.

Eight-lane derivative
---------------------

The eight-lane derivative's clock tree stage ran revision A's root trim: ``flow/revision_a.mk``
exported its targets, and ``make signoff`` runs the other levels' make commands from revision A's,
so they reached the derivative's stage, whose own settings give no target. Its tree came out at
242.2 and 145.7 ps right after the tree instead of 245.9 and 146.8 ps. Its sign-off command was
stopped; commit 3633c84 hands the targets to the clock tree stage's session alone, and run
signoff-twentieth built and signed off the derivative again.

At commit 3633c84 revision A's DEF and GDS and revision B's DEF (old gate map) were rebuilt in
another build folder and are byte for byte those of this run.

Time
----

=========================================  ================================  ==============================
Step                                       Time                              Beside it
=========================================  ================================  ==============================
Revision A and the eight-lane derivative   7.5 and 4.9 min (A with its       each other
to GDS                                     fifteen candidate trees)
Layouts of B, the grade, ring2             1.2, 9.9, 9.7 min                 revision A's and lanes8's
                                                                             hand-offs
Hand-offs of A, B, grade, ring2, lanes8    30.9, 30.3, 28.9, 28.5, 33.6 min  each other
Sign-off commands A, ring2, grade          22.4, 24.7, 27.1 min              one at a time, with the
                                                                             stopped ones between
Whole run                                  152 min, the stopped commands
                                           included
=========================================  ================================  ==============================
