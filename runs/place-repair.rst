place-repair: setup repair at placement
=======================================

With setup repair after the electrical repair, the same netlist and floorplan read:

==========================  ===========  ===========
Figure                      place-first  place-repair
==========================  ===========  ===========
WNS, slow corner            -57.53 ps    +53.82 ps
TNS                         -742.74 ps   0
Failing endpoints           30           0
Cells                       65,506       64,915
SLVT share of cells         not counted  4.9%
==========================  ===========  ===========

The repair resized 14,779 cells (2,278 up, 1,971 down, the rest Vt swaps), removed 617 buffers
and inserted 243. The worst clk endpoints are now spread over the splice (``window_dist``,
``dist_window``) and the level tracker's step count, each with about 54 ps to spare:

.. code-block:: text

   u_splice.window_dist[7]$_SDFFE_PP0P_/D    857.70  803.88   53.82 (MET)
   u_level_track.e1_steps[5]$_SDFF_PP0_/D    845.20  791.06   54.14 (MET)
   u_level_track.e1_steps[0]$_SDFF_PP0_/D    851.71  797.01   54.71 (MET)
   u_splice.dist_window[0]$_SDFF_PP0_/D      857.70  802.10   55.60 (MET)

The scope stack's size loop (``size_inner`` back to ``size_inner``), the tightest loop that the
plan names, has 169.3 ps of slack; the full path is in ``place-repair-scope-loop.txt``. The
output ports keep 110 ps (``m_axis_tvalid``) and 145 ps (``s_axis_tready``), and hclk keeps
883 ps.

Not checked in this run: hold (no clock tree yet), the fast corner, the shift mode, routing
congestion and the scan chains, which are not yet stitched. The layout picture is
``placed.png`` (since replaced by the routed picture by unit).
