place-grid: the power grid missed four RAMs
===========================================

The first flow run on the six-lane netlist stopped in the power grid stage:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_ring.g_bank\[1\].g_slice\[2\].u_ram.u_ram/VDD ...
   [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with 0 cell and 4 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The smaller outline moved the RAMs against the M9 straps. With one strap of each net every
19.968 um, the gap between two VDD straps (18.4 um) is wider than a ring RAM (16.72 um) or a
prefix RAM (14.63 um), so three ring RAMs and one prefix RAM had no VDD strap over their M4
pins and got no via stack. The earlier, larger outline had worked by chance.

The grid script now checks every RAM and every group of channel rails for a strap of each net
and adds an M9 segment of the missing net over it, centred between reserved M7 tracks and joined
to the M8 straps that it crosses. The M8 straps now run the full core width, so a segment at the
east edge still finds one. On this outline five segments are added (three ring RAMs and both
prefix RAMs), and check_power_grid finds both nets in one piece. The same script passed on 21
other outlines with core widths from 221 to 244 um. The routed block with these segments later
passed the router, DRC and LVS checks (run signoff-second); its IR drop is in run ir-bumps.
