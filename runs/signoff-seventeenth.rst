signoff-seventeenth: release 1.9, every level from the mended RTL
=================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit bb54dcf from an empty build folder (a
fresh clone, ``build`` linked to an empty folder). The commit carries the mended RTL of run
rtl-repair, revision B's new gate map, the hclk root beside its pin at every level and the
eight-lane derivative's synthesis at high effort (run signoff-sixteenth).

Revision A, revision B and the two-RAM derivative passed every own check and their sign-off:

.. code-block:: text

   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_ring2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Two own checks failed on the other two levels:

- The grade's rule report found one piece of a clock trunk off the clock layers beyond pin access:
  ``clknet_leaf_3_clk M4 (103.164 92.940) to (103.260 92.940), 4.09 um from a pin``. The router had
  moved the trunk from one M5 track to the next through 96 nm of M4 between two vias.
- The eight-lane derivative's hand-off failed its model comparison on one port:
  ``check: func_ss: low s_axis_tuser[125] hold: flat 77.93, model 80.76, 2.82 ps optimistic`` (3.12
  ps at FF). Setup repair at placement had rebuffered that port's net and left its buffer 80.5 um
  from the pin, and the flow kept that buffer as the port's buffer, so the port net's wire reaches
  the model only as pin capacitance. 27 such buffers stood more than 10 um from their pins, against
  at most 3.4 um at the other levels.

Both were mended in the flow: commit e180d80 moves a port buffer that stands more than 10 um from its
pin beside it before detailed placement, and commit 0bdb5ca routes again, on its own, a clock trunk
that leaves its layers more than 0.5 um from a pin. Neither changes revision A, revision B or the
two-RAM derivative: at commit 0bdb5ca revision A's routed DEF and GDS, revision B's (with the gate
map's comment changed in ab9a028) and the two-RAM derivative's DEF were rebuilt and are byte for
byte those of this run. The grade and the eight-lane derivative were rebuilt and signed off on this
build by run signoff-eighteenth. The grade's sign-off command of this run was stopped before it
started, and the eight-lane derivative's passed (setup +9.5 ps, hold +8.8 ps at FF, 74,946
instances) but its hand-off did not, so neither counts here.

The levels signed off here, at sign-off (SS with the 5% derate for setup):

============================  ============  ============  ============
Figure                        Revision A    Revision B    Two-RAM
============================  ============  ============  ============
Setup at SS                   +32.3 ps      +32.6 ps      +36.2 ps
Hold at SS, at FF             +27.5, +9.8   +27.5, +9.8   +19.5, +8.3
Scan shift setup              +715.8 ps     +696.6 ps     +732.2 ps
Cell area                     11,090 um2    11,090 um2    11,140 um2
Placed instances              68,718        68,718        69,727
Power on the workload, TT     89.272 mW     89.273 mW     69.995 mW
IR drop VDD, VSS              2.52%, 2.27%  2.52%, 2.27%  2.28%, 2.36%
Mean clk arrival SS, FF       248.4, 147.6  248.4, 147.7  236.9, 142.8
============================  ============  ============  ============

Revision B keeps every cell, place and fill of revision A and its masks from V5 up (frozen, 15 of 15
items with 0 changes), adds no cell, and reroutes 46 nets (goal at most 80). Its hand-off SPEF
equals revision A's in resistance on every unchanged net, and in capacitance on all of them once the
changed wires are taken out of both extractions. Its clk arrival is that of revision A within
0.3 ps. Revision A's power is 0.22 mW under its goal of 89.49 mW.

Revision A's mean clk arrival in its stand-alone constraints is 248.4 ps at SS and 147.6 ps at FF,
15.6 ps and 7.2 ps later than the figures of releases 1.4 to 1.8 (232.8 and 140.4 ps), which the
grade's and the two-RAM derivative's footprint checks still hold them to. The new RTL's placement
gave a longer tree, and revision A's tree is not trimmed to a target. The specification lists this
among its known weaknesses.

Time
----

=========================================  ===============================  ========================================
Step                                       Time                             Beside it
=========================================  ===============================  ========================================
Revision A and the eight-lane derivative   2.4 and 3.5 min                  each other
to GDS
Layouts of B, the grade, ring2             0.8, 6.9, 6.8 min                revision A's and lanes8's hand-offs
Hand-offs of A, B, grade, ring2, lanes8    27.5, 27.7, 26.1, 26.0, 25.8     each other, four timing sessions each
                                           min
Sign-off commands A, lanes8, ring2, B      25.1, 29.3, 19.5, 20.7 min       the grade's and the eight-lane
                                                                            derivative's layouts and hand-offs
                                                                            of run signoff-eighteenth, and a CI run
Whole run                                  125 min
=========================================  ===============================  ========================================

Excerpts are in ``signoff-seventeenth-report.txt``.
