ring2-trial: the derivative's first synthesis, floorplan, placement and global route
====================================================================================

The derivative with two ring RAMs was synthesized from revision B's sources with the ring patch,
floorplanned with the ring pair at an 18 um channel and placed with the same grid, scan swap,
stitch, repair, spare and detailed placement stages as revision A (``make VARIANT=ring2 place``
at commit b5c460e, medium synthesis effort). The clock tree of this trial was the tree builder's
own choice, and the global route its first route on that tree. The path classes and the
congestion map come from the scripts of commits c402219 and 72e4e9e on the same databases.

Synthesis gave 61,033 cells, 14,581 of them registers, and 14,906 um2 with the RAMs, against
61,142 cells and 14,919 um2 for revision B's sources. Without the RAMs that is 9,144 um2 of cells
against 9,125 um2. The floorplan check reads a start utilization of 49.92% (revision A 49.94%,
bound 51%) and finds the pair as planned: bank 0 R180 at x = 99.95 um, bank 1 MX at 151.19 um,
a channel of 17.98 um and the prefix RAMs at the channel's sides, ten M4 tracks below the RAMs.

.. image:: ring2-placed.png

Path classes
------------

``make VARIANT=ring2 path-classes`` on the placed database, with ideal clocks and placement
parasitics, beside revision A's placement from the build of run signoff-twelfth:

=================================  ==================  ==================
Class                              Derivative          Revision A
=================================  ==================  ==================
Register to register, clk          +21.7 ps            +20.9 ps
Ring read into the splice          +397.3 ps           +314.7 ps
Packer into the ring               +373.7 ps           +427.4 ps
Prefix slot read                   +545.7 ps           +497.2 ps
Into the RAMs                      +676.4 ps           +556.0 ps
Scope stack loop                   +34.5 ps            +46.0 ps
``m_axis_tvalid``                  +99.8 ps            +98.3 ps
``s_axis_tready``                  +140.9 ps           +91.8 ps
Stream inputs, ``m_axis_tready``   +171.3 ps           +140.2 ps
AHB inputs                         +974.7 ps           +889.1 ps
AHB outputs                        +1,191.0 ps         +1,151.2 ps
=================================  ==================  ==================

.. code-block:: text

   class: register to register, clk worst 21.7
         21.7  u_splice.read_ptr[0]$_SDFFE_PP0P_/QN -> u_splice.dist_written[3]$_SDFF_PP0_/D
         23.2  u_desc_table.i1_def[4]$_SDFF_PP0_/QN -> u_level_track.e1_steps[0]$_SDFF_PP0_/D
   class: ring read worst 397.3
        397.3  u_ring.g_bank[0].u_ram.u_ram/rd_out[244] -> u_splice.g_line[0].stored[244]$_DFF_P_/D
   class: packer into the ring worst 373.7
        373.7  u_packer.head_valid$_SDFF_PP0_/QN -> u_ring.wr_ready$_SDFF_PP0_/D
        411.2  u_packer.head_valid$_SDFF_PP0_/QN -> u_ring.ram_address[0]$_SDFFE_PP0P_/D

Placed timing at SS is positive, so the trial met the bar of 5% of the period without a change.
The ring read keeps 82 ps more than in revision A: the read data leave the channel at its mouth,
next to the splice, where revision A's eight RAMs spread their slices over the whole north edge.
The packer's write request into the ring keeps 54 ps less, since the packer's head registers now
sit west of the pair and the ring's request registers in the channel. Every other class is within
a few ps of revision A's, and the worst register paths are the same two cones (the splice's read
pointer into its distance counters, the descriptor table into the level tracker's step registers).

Global route and the channel
----------------------------

The first route of the trial tree overflowed 5,563 tracks on 2,271 gcell edges (revision A:
4,048 on 2,532), and the router's congestion passes brought that to 0 after three rounds (65, 19,
4). The final report has no overflow on any layer, with 21.9% of the tracks in use and 668,387 um
of wire. Its tightest area, at 104% of what detailed routing can fill, is (147.1, 99.2) to
(149.3, 101.5) um, in the channel next to bank 1's pin edge. Setup at SS after the repair on the
global routes was +20.6 ps and hold +27.1 ps at SS and +12.0 ps at FF.

``make VARIANT=ring2 congestion-map`` counts each net's guides once per gcell and layer against the
tracks there (25% taken off for the layer adjustment, every fourth M6 and M7 track reserved, M1 to
M4 closed over the RAMs). M2 is left out, since its guides are mostly pin access. Beside it are two
of revision A's channels, between the RAMs of slices 1 and 2:

==========  ====================  =====================  ==================  ==================
Layer       Derivative channel    Derivative mouth       Revision A channel  Whole die,
            (133.2 to 151.2 um)   (123.2 to 161.2 um,    of slice 1          derivative
                                  y 40 to 58.5 um)
==========  ====================  =====================  ==================  ==================
M3          58.5%                 34.2%                  35.5%               45.9%
M4          51.1%                 45.2%                  40.2%               41.5%
M5          47.5%                 10.9%                  21.7%               20.1%
M6          24.2%                 22.3%                  17.5%               20.5%
M7          26.5%                 0.2%                   4.4%                6.5%
==========  ====================  =====================  ==================  ==================

These figures are from the final tree of run ring2-closure, on the same floorplan; the trial's
first tree gave the channel 59.0%, 51.7%, 47.8%, 22.9% and 24.1% on M3 to M7. The channel's
vertical layers carry the two read lines and the write line down to the mouth, and stay at or
under the 60% that the specification's width allows for them. The mouth is less loaded than the
die on the vertical layers, since the lines turn there into the packer and the splice.

.. image:: ring2-congestion.png

In the map (final tree of run ring2-closure), each gcell shows its worst layer's use: blue unused, green half, yellow 80%, red 100%
or more, macros in white. The red stripe along bank 1's pin edge is the write data and address
reaching its pins on M3 and M4; the router resolved it with no overflow.

What was not checked here
-------------------------

The map is our own count from the router's guides, not the router's capacity model, so its gcell
figures over 100% are not overflow: a guide covers a whole gcell where a wire may use a part of it.
Only the router's own report gives the overflow. The row area of the channel's cells, the roughest
estimate of the channel width, was not measured separately; the channel holds the ring's and part
of the packer's cells, as the placed picture shows.
