hold-paths: why release 1.0 took 9,541 hold buffers
===================================================

Release 1.0 (run signoff-seventh, commit 46ec5eb) carries 9,541 hold buffers: 7,487 BUFx2 and
2,054 BUFx4, 12.7% of its 74,877 placed instances and 756 um2 of its 11,508 um2 of cells. We
counted them on the routed netlist of that build with ``make check-hold-buffers`` and read the
fast-corner hold paths that caused them with ``make hold-paths``, which builds the tree on the
same placed database and reports every endpoint under the 12 ps repair margin before any repair.
Both were run at commit f4b2006 on the 1.0 build folder, whose placement is the one that the
flow gives at every later commit of this job.

Hold buffers by what they serve
-------------------------------

Each buffer is followed forward through buffers and inverters to the pins that it reaches.

.. code-block:: text

   hold_buffers: 9541 hold buffers in 6460 chains
   hold_buffers: 5070 drive only scan inputs
   hold_buffers: 4471 reach a data input
   hold_buffers: 4755 chains from a cell to scan inputs
   hold_buffers: 16 chains from an input port to scan inputs
   hold_buffers: 1202 chains from a cell to data inputs
   hold_buffers: 487 chains from an input port to data inputs

The scan-only chains are spread over every unit, most in the record-end FIFO (1,118), the splice
(965), the ingest (697) and the scope stack (631). Of the buffers that reach a data input, about
1,800 serve the ingest registers behind the stream input ports and about 120 the RAM inputs.

Scan paths
----------

In functional mode 4,777 scan inputs are under the margin at FF, and 4,827 in shift mode. The
scan flop's SI checks carry no condition on SE, so both modes time the same links. Their cause is
the clock path that the two flops of a link do not share. The chains were stitched by location on
the global placement, before the tree existed, so most links join flops under different leaf
buffers. The timer removes the derate pessimism only on the shared part of the two clock paths,
and every unshared buffer costs about a tenth of its delay (5% early on launch, 5% late on
capture) on top of the 8 ps uncertainty.

============================  ==========  ======================
Clock buffers not shared      Links       Under 12 ps at FF
============================  ==========  ======================
0 (same leaf net)             7,798       17
1                             789         84
2                             921         310
3                             2,352       2,076
4                             1,291       1,046
5 and 6                       1,409       1,244
============================  ==========  ======================

The arrivals themselves differ little: between launch and capture of a link they differ by
1.8 ps (standard deviation) at FF. A link inside one leaf net meets the margin in all but 17
cases, and one that shares all but three levels misses it in most cases.

Functional paths
----------------

The data endpoints under the margin fall into two groups. Skew between subtrees is not their
cause: with the skew of each path taken out, 547 of the 923 register paths and 926 of the 993
port paths would still miss the margin.

- RAM inputs (561 endpoints). The RAM views ask 50 ps of hold, derated by 10% as a typical-only
  view, against a data register's clock-to-output of 32 ps and one gate. A path reads:

  .. code-block:: text

     139.1  clock network delay (propagated)
     171.3 ^ u_ring.g_bank[1].data_register[162]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     189.1 v u_ring.g_bank[1].g_slice[2].u_ram.u_ram/wd_in[34] (fakeram_256x64)
     170.2  clock network delay (propagated)
      -6.3  clock reconvergence pessimism
      50.0  library hold time
     -32.8  slack (VIOLATED)

- Stream and AHB inputs (993 endpoints, 962 of them the ingest registers). The input delay is 0
  at its minimum and counts from a register at the mean arrival, with the early derate, while the
  capture register takes the late derate on its whole tree. No clock path is shared, so the
  derates on a 155 ps tree cost about 16 ps, and the port buffer gives back 12 ps:

  .. code-block:: text

     150.5  clock network delay (propagated)
     163.0 v input4660/Y (BUFx2_ASAP7_75t_L)
     163.3 v u_ingest.g_entry[0].stored[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     180.2  clock network delay (propagated)
       8.0  clock uncertainty
       6.6  library hold time
     -31.5  slack (VIOLATED)

Shift mode adds 400 register paths into D pins of the descriptor table and the scope stack, which
shift mode times because the D checks have no condition on SE and every clock gate is open.

Fixes
-----

- The chains are stitched again after the tree, in tree order (commit 74985d0): the flops of one
  leaf net stay together, the next leaf comes from under the same parent, and the branch with the
  latest clock goes first. ``make hold-paths`` with ``RESTITCH=1`` on the same placement leaves 61
  scan inputs under the margin in functional mode and 53 in shift mode. The chains hold 634
  changes of leaf net and 41 mm of wire by distance, against 22 mm.

  ============================  ===================  =====================
  Clock buffers not shared      Links, by location   Links, in tree order
                                (under 12 ps)        (under 12 ps)
  ============================  ===================  =====================
  0 (same leaf net)             7,798 (17)           13,926 (25)
  1                             789 (84)             406 (6)
  2                             921 (310)            127 (10)
  3                             2,352 (2,076)        63 (14)
  4 to 6                        2,700 (2,290)        38 (6)
  ============================  ===================  =====================

  The endpoints under the margin, functional mode at FF, before and after:

  .. code-block:: text

     by location:   4777 scan input endpoints from a register, 12 from an input port
     in tree order:   61 scan input endpoints from a register,  6 from an input port
                     561 / 548 RAM input endpoints, 993 / 993 port data endpoints (unchanged)
- The RAM and port misses come from the RAM views and the port budgets, which this job keeps.
  Each is 20 to 35 ps, which took three or four of the smallest buffers. The kit's hold buffer
  cells (HB1xp67 to HB4xp67, two to three times the delay of BUFx2 for about the same area) are
  free for hold repair from the tree on (commit 494d9e4).
- Tried and not kept: moving each RAM clock pin to the net ahead of its leaf buffer. The nets
  ahead lie far from the RAMs, and the RAMs came 1 to 19 ps later at SS instead of earlier
  (2,737 hold buffers). Moving each RAM's own leaf buffer one level up clocked the RAMs 8 to 22 ps
  early at FF and saved 94 hold buffers, but setup repair into the RAMs added 207 buffers and
  resized 3,300 more cells, and the placed utilization rose from 51.99% to 52.06%.

Trial builds from the 1.0 placement, to routing:

==========================  ============  ===============  ==========  ===========  ===========
Build                       Hold buffers  Scan inputs only  Placed      Placed       Flow hold,
                                                                        utilization  FF
==========================  ============  ===============  ==========  ===========  ===========
Release 1.0                 9,541         5,070            74,877      53.73%       +12.1 ps
Tree-order chains           4,436         82               69,811                   +12.0 ps
and hold cells              2,410         77               67,993      51.99%       +12.0 ps
==========================  ============  ===============  ==========  ===========  ===========

The trial figures come from the router's own timing and the project's own counts; the sign-off
figures are in run signoff-eighth.
