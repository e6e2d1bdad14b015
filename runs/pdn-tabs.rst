pdn-tabs: grid stack pads kept off the M8 strap edges
=====================================================

Run signoff-third failed one DRC rule, M8.S.4, on 30 markers over the slice 3 ring RAM. A grid
stack whose pad fell on or within 100 nm of an M8 strap of its own net ended on M8 with a tab
drawn from the pad to the strap. Where the pad lay near the strap's edge the tab stood 40 to
120 nm past that edge. Stack columns are 256 nm apart and the tabs are 200 nm wide, so two
neighbouring tabs left a 56 nm gap between sides of 60 to 80 nm, where the rule wants 60 nm (and
M8.S.5 wants 80 nm beside sides of 80 to 120 nm). The deck ran on 69 of the die's 345 windows, so
the markers showed only part of the fault.

The fix is in the pad placement of the grid script (commit a0627e9). A pad now takes the nearest
place between reserved M6 tracks that lies either wholly inside an M8 strap of its own net, with
its M8 enclosure, or at least 220 nm clear of every M8 strap, as pads already were from the other
net's straps. A stack inside its own strap ends there, and its M8 pad is drawn the same size as
every other pad. The script counts the pads against the straps from the database at the end of
the stage and stops if one stands past a strap's edge or nearer than 120 nm to one.
``make check-pdn`` runs the same count on any saved database.

.. code-block:: text

   before (commit b631172, make check-pdn on its grid database)
   pdn: VDD stack pads on M8 9715, inside a strap 1396, past a strap's edge 671, apart but within 120 nm 0
   pdn: VSS stack pads on M8 11511, inside a strap 1697, past a strap's edge 676, apart but within 120 nm 0
   Error: check_pdn: 1347 stack pads on M8 stand past a strap of their net or too near it

   after (commit a0627e9, the grid stage)
   pdn: 9715 via stacks on VDD, 2119 of them ending inside its M8 straps, 0 left out for want of a pad place
   pdn: 11511 via stacks on VSS, 2433 of them ending inside its M8 straps, 0 left out for want of a pad place
   pdn: VDD stack pads on M8 9715, inside a strap 2119, past a strap's edge 0, apart but within 120 nm 0
   pdn: VSS stack pads on M8 11511, inside a strap 2433, past a strap's edge 0, apart but within 120 nm 0

Of the 4,440 stacks that ended on a strap of their own net, 1,347 had a tab past its edge; now
none does, and every stack is still placed. The layout was built to GDS from an empty folder and
the grid, routing, power, IR and DRC checks of the sign-off command were run on it, DRC three
times with different window draws (seeds 1, 2 and 3):

==============================  =====================  =====================
Figure                          signoff-third          pdn-tabs
==============================  =====================  =====================
DRC markers beyond stock        30 (M8.S.4)            0, 0, 0 (three draws)
Router violations               0                      0
Static IR drop                  2.48% VDD, 1.92% VSS   2.53% VDD, 2.23% VSS
Reserved-track shapes           0                      0 (rule report)
Router's slow setup, fast hold  +30.2 ps, +5.1 ps      +30.3 ps, +5.0 ps
Power (workload)                89.1 mW                89.2 mW
==============================  =====================  =====================

The router's figures before the fix come from run hooks-rerun, which built the same layout as
signoff-third. The drop on VSS rose because more stacks now end in the M8 straps rather than climbing to M9
beside them. The timing, antenna, scan and four-state checks and LVS were not run on this build. The
three DRC draws cover 207 window places of 345, with overlaps, so part of the die was still not
checked by the deck, and the count from the database is what covers the whole grid.
