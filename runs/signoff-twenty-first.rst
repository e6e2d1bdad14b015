signoff-twenty-first: revision B on release 1.10's revision A, with the gate map found again
============================================================================================

``SIGNOFF_CLEAN=0 SIGNOFF_LEVELS=b make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit 8723923
on run signoff-nineteenth's build, 62 minutes. The commit carries the gate map with the one path that
the repair after the new tree had changed (run signoff-nineteenth). The run first rebuilt revision A's
clock tree stage and routes, whose scripts had changed in 3633c84, and revision A's DEF and GDS came
out byte for byte those of run signoff-nineteenth.

The sign-off command passed, with the equivalence check that had failed on the old map:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS gaeta_ser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision B keeps every cell, place and fill of revision A and its masks from V5 up (frozen, 15 of 15
items with 0 changes), adds, removes, moves and resizes no cell, and reroutes 46 nets (goal at most
80). It takes 21 spare cells of groups 03, 04, 11 and 12, the same cells as in release 1.9, and its
overrun register joins scan chain 4 at 6.5 um of added chain wire. The router drew 772 um of wire
on M2 to M5, and the masks that change are M2 to M5 and V1 to V4.

==========================  ==========================  ================================
Figure                      Revision A (nineteenth)     Revision B (this run)
==========================  ==========================  ================================
Setup at SS                 +36.1 ps                    +36.1 ps (revision A's path)
Hold at SS, at FF           +19.4, +7.2 ps              +19.4, +6.3 ps
Scan shift setup            +709.0 ps                   +707.9 ps
Power on the workload, TT   88.877 mW                   88.879 mW
Mean clk arrival SS, FF     232.68, 138.52 ps           232.69, 138.53 ps
Idle power, TT              34.95 mW                    34.95 mW
==========================  ==========================  ================================

Revision B's worst hold at FF is the scan link into its overrun register, from
``u_scope_stack.g_size_level[0].stored_size[10]`` to ``spare_g04_sdfh_0/SI``, +6.3 ps at sign-off
(+6.8 ps on the router's extraction in the ECO stage), the thinnest hold margin of any level. Its
new read path into ``cross_rdata[6]`` keeps +45.6 ps of setup there. The timing models are within
the bars, as revision A's. The idle figure is ``make power-budget-eco`` on this build.

Every own check passed but eco-spef, which failed as in run signoff-nineteenth: the stand-alone SDC
files count port delays from the register nearest the mean arrival, which is
``u_packer.p4_bytes[156]`` in revision A and ``u_level_track.e1_open[3]`` in revision B, and their
early and late arrivals differ by 1.09 and 1.11 ps against the check's 1 ps bar, while the means
agree within 0.01 ps. The check is unchanged; it stands in ``signoff/pending``, and the summary read
again with that list gives SIGNOFF OPEN for revision B (excerpts in the report file). Revision B's
SPEF equals revision A's in resistance on all 69,404 unchanged nets, and differs in capacitance on
1,889 of them by up to 1.50 fF beside the new wires; with the changed nets' wires taken out of both
layouts the two extractions agree on every net.

Its sign-off command waited for run signoff-twentieth's, with which it shared the lock file, and took
26.6 minutes; the hand-off took 18.5 minutes.
