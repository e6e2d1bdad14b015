signoff-tenth: revision B, a metal-only change, with revision A rebuilt beside it
=================================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit 4174a3b from an empty build folder in
52 minutes. It rebuilt revision A to GDS with its hand-off views and own checks and ran its
sign-off, then made revision B by the ECO stage on revision A's routed database (the
specification's section Revision B), wrote and read back revision B's hand-off views, compared
the two GDS files layer by layer, ran the own checks on revision B and its sign-off with the
[frozen] table. Both ended in SIGNOFF PASS, and ``signoff/pending`` stayed empty:

.. code-block:: text

   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   goals   pass  cells_added                0 (at most 0)
   goals   pass  cells_removed              0 (at most 0)
   goals   pass  cells_moved                0 (at most 0)
   goals   pass  cells_resized              0 (at most 0)
   goals   pass  nets_rerouted              45 (at most 80)
   frozen  pass  base_layers                0 changes
   frozen  pass  layer/V5                   0 changes    (and M6, V6, M7, V7, M8, V8, M9)

Revision A's figures equal those of signoff-ninth to the last digit given there, so the rebuild
is exact. ``--record`` wrote revision B's figures to ``signoff.csv`` beside revision A's, for the
record check of the release. The check lines, goal and frozen items, own steps and the mask list
are in ``signoff-tenth-report.txt``.

The ECO stage took under a minute. It used 19 spare cells in groups 03, 04, 11 and 12, changed
45 nets (19 new, 4 tie nets and 22 existing nets that gained or lost a pin), and the router drew
825 um of wire on M2 to M5 with no violation. The per-layer comparison of the GDS files names M2,
M3, M4, M5 and V1 to V4 as changed, and no other layer. The equivalence check proved the routed
netlist equal to the resynthesized patched RTL, and the rtl check left the same 15 compare points
to random cycles as in revision A. All eight runs of revision B's bench passed on the patched
RTL, on its synthesized netlist and on the routed netlist, the scan shift passed through all 16
chains with the overrun register in chain 9, and the spares check reported the 19 used cells as
the fix's and the 36 other groups as complete.

================================  =======================  =======================  ==============
Figure                            Revision A               Revision B               Limit or goal
================================  =======================  =======================  ==============
Setup slack, func, SS             +44.4 ps                 +44.4 ps                 >= 0
Hold slack, func, FF / SS         +8.4 / +26.5 ps          +8.4 / +26.5 ps          >= 0
Setup / hold slack, shift         +739.1 / +8.4 ps         +703.7 / +8.4 ps         >= 0
clk mean arrival, SS / FF         232.8 / 140.4 ps         232.8 / 140.3 ps         goal 350 ps
Clock skew, port skew             17.1 ps, 8.6 ps          17.0 ps, 8.6 ps          port 45.5 ps
Static IR drop, VDD / VSS         2.53% / 2.14%            2.53% / 2.14%            3%
Power on the workload             88.707 mW                88.709 mW                goal < 89.49
Clock power                       5.672 mW                 5.673 mW
Cell area, placed instances       11,042 um2, 68,963       11,042 um2, 68,963       goals
Wire length, vias                 526,404 um, 775,182      527,009 um, 775,417
Wire on M6 / M7                   70,862 / 20,542 um       70,862 / 20,542 um
Registers (sign-off count)        14,580                   14,581
DRC markers beyond stock          0                        0                        0
Router violations                 0                        0                        0
Line / branch coverage            99.0% / 98.9%            99.0% / 98.9%            90%
Mutants, all / control            86.7% / 95%              86.7% / 95%              85% / 70%
================================  =======================  =======================  ==============

Revision B's worst shift setup path is new: the STATE read term into ``ahb_rdata[4]`` under the
crossing's maximum delay, +703.7 ps at SS. On the changed paths, the ECO stage's timing on
extracted wires gave, at SS for setup and FF for hold: ``cross_rdata[6]`` +91.4 / +47.8 ps, the
overrun register's D +245.0 / +40.4 ps, its scan input +14.7 ps of hold, the link out of it
+688.2 / +25.1 ps, and ``ahb_rdata[4]`` +904.9 ps (hclk) and +701.1 ps under the crossing's maximum
delay, with +37.1 ps of hold. Power rose by about 1 uW.

Not checked: no dynamic drop analysis was run, the decap's capacitance is still an estimate, and
the hand-off SPEF of revision B comes from a database read back from DEF, which extracts 14% to
31% more wire resistance than revision A's database for the same wires (run eco-trials), so its
timing models are a few ps more pessimistic than revision A's.

``runs/spares-used.png`` shows the four groups with the used cells and the new wires.
