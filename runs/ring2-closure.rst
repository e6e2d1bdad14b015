ring2-closure: the derivative from its first route to sign-off
==============================================================

After the trial (run ring2-trial) the derivative went through the whole flow four times, each from
the stage that a change touched, and then through the sign-off command. Timing closed at the first
route. What took the runs was the clock arrival that the chip expects and the spare grid, both of
which the new ring floorplan changes.

First route
-----------

The first full flow (``make VARIANT=ring2 gds`` at commit add35e1) built the grade's fifteen
candidate trees from revision A's LVT buffers, aimed at revision A's mean clk arrival right after
its tree (241.0 ps at SS, 144.4 ps at FF). Every candidate came late, from 247.2 to 279.2 ps at SS,
and the root trim, which then could only add delay, kept the nearest (buffer distance 100 um, 48
registers a leaf) at 247.2 and 148.7 ps. Routing was clean and timing met:

.. code-block:: text

   timing: slow setup wns 28.4 tns 0.0
   timing: slow hold wns 29.1 tns 0.0
   timing: fast hold wns 12.0 tns 0.0
   clock: clk slow registers 14612 insertion 220.4 to 244.4 mean 234.4 stream registers within 9.0 of the mean
   clock: clk fast registers 14612 insertion 130.3 to 149.6 mean 141.2 stream registers within 6.0 of the mean

The own spare check failed, and with it the hand-off's spare list:

.. code-block:: text

   own_checks spares: _079866_ at (98.604, 114.345) is 27.473 um from the nearest complete spare group, over 20 um

The spare grid of revision A divides the rows below the RAMs that stand on the top edge into four
grid rows and continues upwards at that pitch. Under the pair that pitch is 14.1 um, which gave 74
groups (1,406 cells), and the points that fell on bank 0 moved to the middle of the 98 um row piece
west of it, at x = 50 um, leaving the logic beside the RAM 27 um from a group.

Clock arrival
-------------

Two changes brought the arrival to revision A's. First, the root trim got a further kind of
candidate where a setting allows it (``ARRIVAL_TRIM_LEVELS``): the buffers of the top one to four
levels of the tree in their SLVT twins. On this tree the SLVT root alone took 6 ps off at SS:

.. code-block:: text

   arrival_trim: as built (BUFx12f_ASAP7_75t_L) slow 247.2 fast 148.7, off by up to 6.2
   arrival_trim: top 1 levels in SLVT (1 buffers) slow 243.5 fast 147.7, off by up to 3.3
   arrival_trim: top 2 levels in SLVT (2 buffers) slow 237.4 fast 145.6, off by up to 3.6
   arrival_trim: top 3 levels in SLVT (7 buffers) slow 230.4 fast 143.3, off by up to 10.6

Second, the target. From the end of the clock tree stage to the router's extraction the mean
arrival falls as the clock wires go from estimates to routes, and the derivative's fell by more
than revision A's:

============================  ==============  ==============  ==============
Layout                        After the tree  Routed          Fall
============================  ==============  ==============  ==============
Revision A, signoff-eleventh  240.9 / 144.4   230.6 / 138.7   10.3 / 5.7
Derivative, 74 spare groups   243.4 / 147.7   230.6 / 139.9   12.8 / 7.8
Derivative, 56 spare groups   241.9 / 145.8   227.6 / 138.1   14.3 / 7.7
============================  ==============  ==============  ==============

(ps at SS and FF, mean over the clk registers, placement estimates after the tree and the
router's extraction after detailed routing). The derivative's targets are revision A's plus the
difference, 244.2 ps and 146.4 ps, so that the routed arrivals meet. With them the trim kept the
SLVT root (243.2 and 147.8 ps), the routed arrival was 228.9 and 140.3 ps, and the hand-off views
read 230.50 and 141.69 ps, 2.30 ps early at SS and 1.29 ps late at FF against the 5 ps bar.

Spare grid
----------

The derivative's grid spans the whole core (``SPARE_GRID_SPAN``), and a point on a RAM moves to the
nearest end of the nearest row piece rather than its middle (``SPARE_SNAP``). Revision A and the
grade keep their grid. With 8 by 6 points the farthest logic cell was still 20.18 um from a group,
a packer register at (116.6, 52.2) um under bank 0, between the prefix RAM and the channel. With
8 by 7 points (28.5 by 20.2 um) the check passes:

.. code-block:: text

   spares: 56 groups, 56 complete, 1064 spare instances, 0 used, at least 30 complete groups
   spares: worst distance 18.970 um from u_splice.slot_held\[6\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) at (167.805, 56.835) to group 22, limit 20 um

Sixteen groups more than revision A's 40 cost 304 placed instances. The new placement also took
3,571 hold cells (HB1 to HB4, counted in the DEF) where the first route took 3,046, so the placed
instances rose to 69,642 of the goal's 70,000. On the routed DEF the farthest logic cell is 19.02 um
from a group.

Sign-off
--------

``signoff run signoff/gaeta_ser_ring2.toml -j 8`` on that layout (the build of commit 02e2589) passed
28 checks. Two failed. ``frozen`` could not read revision A's routed DEF, its start, because that
DEF names the narrow RAMs, whose kit view the derivative's configuration did not load:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 218 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x64) ...

The configuration now names that view, and with it ``frozen`` passed (4 of 4, ports, pins, pin
order and outline) and ``macros`` still passed. ``record`` failed for want of a row in
runs/signoff.csv, which only a run with ``--record`` writes (run signoff-thirteenth). The figures
of this run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 397 s
      pass setup/func/SS : 0.036512 ns (at least 0), u_desc_table.i1_entry[19]$_SDFF_PP0_/QN to u_level_track.e1_steps[0]$_SDFF_PP0_/D
      pass hold/func/FF : 0.010468 ns (at least 0), u_splice.o_data[158]$_DFF_P_/QN to u_egress.spare_entry[158]$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 972 s
      pass drop/VDD : 2.0824 % (at most 3), 14.6 mV at u_prefix_slots.g_bank[0].u_ram.u_ram (125.889, 54.936)
      pass drop/VSS : 2.4177 % (at most 3), 16.9 mV at clkbuf_leaf_2_clk (167.832, 57.24)
   PASS  goals        6 of 6 items passed, 0 s
      pass power_mw : 69.494 (at most 71.4)
      pass cell_area_um2 : 11105 (at most 11200)
      pass placed_cells : 69642 (at most 70000)

No mutant survived in the ring's new code: the draw put one mutant in ``ser_ring`` and one in
``ser_ram_256x256``, and the bench caught both. The four survivors lie in code that revision B
shares (the packer's head valid, the splice's resynchronization and two counter terms of the clock
domain control).

==============================  ================  ==================  ===================
Figure                          First route       Sign-off layout     Revision B
                                                                      (signoff-twelfth)
==============================  ================  ==================  ===================
Setup, SS (router / sign-off)   +28.4 ps / n.r.   +27.9 / +36.5 ps    +44.4 ps
Hold, FF (router / sign-off)    +12.0 ps / n.r.   +12.1 / +10.5 ps    +8.4 ps
clk arrival, hand-off SS / FF   n.r.              230.50 / 141.69 ps  232.75 / 140.34 ps
Spare groups, farthest cell     74, 27.5 um       56, 19.0 um         40 (36 complete)
Hold cells (HB1 to HB4)         3,046             3,571               3,305
Placed instances                69,454            69,642              68,963
Power on the workload           n.r.              69.49 mW            88.71 mW
==============================  ================  ==================  ===================

n.r.: not run on that layout.

What remains close
------------------

The placed instances leave 358 below the goal. The hold cells moved by 525 between two
placements that differ only in the spare grid, so a small change of the floorplan or of the hold
margin can cross the goal. The hand-off's arrival at SS sits 2.3 ps early of revision A's against
the 5 ps bar, and the fall from the tree to the routes, which the targets correct, moved by 1.5 ps
between two layouts.
