lanes8-trial: the eight-lane derivative's synthesis pair, outline, floorplan, placement and global route
=========================================================================================================

The eight-lane derivative was synthesized from revision B's sources with ``LANES`` set to 8, and
revision B's sources were synthesized again at six lanes in the same folder with the same script,
constraints and medium effort (``make VARIANT=lanes8 synth eco-synth``, commit 9cb89ff). The outline
was computed from the eight-lane netlist, and the floorplan, placement, clock tree and global route
ran with revision A's stages and the derivative's pin band (scripts of commit 461d559, without the
routability setting for the first placement). The trial's layout then ran on through detailed
routing and GDS before the goals were written into the configuration. The goals depend only on the
synthesis pair and revision B's sign-off, not on that layout.

Synthesis pair
--------------

=========================  ==============  ==============  ======
Figure                     Six lanes       Eight lanes     Growth
=========================  ==============  ==============  ======
Cells, RAMs included       61,142          65,919          1.07813
Registers                  14,581          15,704          1.07702
Area, synthesis report     14,918.511 um2  15,652.191 um2  1.04918
Standard cells             9,264.2 um2     9,997.9 um2     1.07919
Worst slack, estimate      -74.0 ps        -99.5 ps
=========================  ==============  ==============  ======

The six-lane netlist is byte for byte revision B's synthesis in the build of run
signoff-thirteenth. The units and the goals derived from the pair are in the specification's section
Eight-lane derivative (``make VARIANT=lanes8 synth-pair``). The estimate's worst path at eight lanes
runs from the scope stack's innermost size into its dead-slot distance, 25 ps worse than at six
lanes. That is the synthesis estimate with wires by fan-out, before any repair.

Outline and pins
----------------

The eight-lane netlist gives 11,142.5 um2 of cells with every flop at its scan twin's area and
5,793.5 um2 of RAMs, so the outline at 50% is a die of 235.602 x 147.150 um (34,669 um2) around a
core of 233.442 x 144.990 um, 50.04% start utilization. It is fixed from here on. The floorplan
check passed: the ring row as in revision A, 643 west pins from 2.03 to 98.94 um on M4, the band
ending at 100.96 um, 2 um below the ring row's keep-out, every gap at least three M4 tracks
(0.144 um, 625 of 642 gaps), 1,099 pins in all.

.. image:: lanes8-placed.png

First placement and global route
--------------------------------

Placement met timing with ideal clocks at SS (+21.8 ps after detailed placement). Global routing
of the first clock tree overflowed 5,241 tracks on 3,284 gcell edges at first, and the router's
congestion passes left 7 gcell edges 7 tracks over the adjusted capacity, all with free tracks. The
tightest area, (116.3, 16.0) to (118.6, 18.2) um at 108% of what detailed routing can fill, lay in
the descriptor table's cells. The picture of the units showed why: the descriptor table's eight
read multiplexers, fed by all 32 entries, packed into one disc below the packer at the target
density of 0.62.

``make VARIANT=lanes8 congestion-map`` counts the router's guides against the tracks for the
descriptor table's region beside the packer's and for the west pin band:

=====================================  ======  ======  ======  ======
Region, share of tracks                M3      M4      M5      M6
=====================================  ======  ======  ======  ======
Descriptor table, (88, 0) to (126, 50)  81.0%   77.1%   47.4%   50.0%
Packer, (45, 50) to (150, 110)          64.4%   69.7%   36.5%   46.1%
West pin band, (0, 2) to (25, 99)       37.8%   45.9%   11.1%   11.2%
Die                                     45.9%   48.1%   20.8%   23.0%
=====================================  ======  ======  ======  ======

The fix was routability-driven placement for the derivative alone (``PLACE_ROUTABILITY``). The
router counts on 75% of the tracks (``ROUTE_ADJUSTMENT`` 0.25), so the placer swells cells where
its own global routes ask for more than 0.75 of the tracks. Its four rounds brought the top 1% of
the die from 1.55 to 1.16 times that target. Detailed placement then read +18.4 ps. Global routing
overflowed 3,344 tracks on 2,073 edges at first and none at the end on any layer. The tightest area
fell to 92%, at (106.0, 26.2) um. Setup after the repair on the global routes read +13.6 ps, hold
+23.8 ps at SS and +12.0 ps at FF.

=====================================  ======  ======  ======  ======
Region, share of tracks                M3      M4      M5      M6
=====================================  ======  ======  ======  ======
Descriptor table                        82.1%   76.3%   47.4%   50.4%
Packer                                  64.2%   70.5%   36.6%   46.1%
West pin band                           37.9%   45.7%   11.1%   11.2%
=====================================  ======  ======  ======  ======

The region's mean barely moved, but the gcells over their tracks fell from 2,050 to 1,639 on M3 and
from 1,098 to 366 on M4. The west pin band stays well inside its tracks on M4, so the pins need no
M6 (finding L1).

.. image:: lanes8-congestion.png

Path classes
------------

``make VARIANT=lanes8 path-classes`` on the routability-driven placement, beside revision A's
placement in the build of run signoff-thirteenth, ideal clocks, placement parasitics:

=================================  ==============  ==============
Class                              Derivative      Revision A
=================================  ==============  ==============
Register to register, clk          +18.4 ps        +20.9 ps
Descriptor reads                   +18.4 ps        +25.4 ps
Scope stack lane sums              +38.1 ps        +61.7 ps
Scope stack change position        +42.9 ps        +46.0 ps
Packer third merge level           +162.7 ps       +196.0 ps
Ring read into the splice          +283.7 ps       +314.7 ps
Packer into the ring               +411.7 ps       +427.4 ps
Prefix slot read                   +517.0 ps       +497.2 ps
``m_axis_tvalid``                  +142.8 ps       +98.3 ps
``s_axis_tready``                  +167.9 ps       +91.8 ps
Stream inputs, ``m_axis_tready``   +153.7 ps       +140.2 ps
AHB inputs                         +967.5 ps       +889.1 ps
AHB outputs                        +1,167.3 ps     +1,151.2 ps
=================================  ==============  ==============

The worst path of both is the descriptor table's entry into the level tracker's step count, the
class that the descriptor reads lead. The lane sums lose 24 ps and the packer's third merge level
33 ps to the two added lanes, and both keep ample slack. No class needs an RTL change.

Small-field window on six lanes
-------------------------------

The bench's window (``lanes8/window.patch``) was run once on revision B's RTL and bench at six
lanes, with the patch applied to a scratch copy of revision B's patched sources and the design
and bench checks of a scratch configuration. It read ``small_out_bytes_per_kcycle`` 24,721, the
input rate of six lanes of about 4.1 bytes, against 32,000 on the derivative.
