Gaeta-SER integration notes
===========================

Gaeta-SER is delivered as one hardened block, ``gaeta_ser``, of 229.77 x 143.64 um in ASAP7. It
takes its input from the column reader tile on the west edge, sends its output to the DMA tile
on the east edge and is configured over AHB-Lite from the south edge. These notes give what the
chip needs to place, feed, clock, time and test it. The ports and registers themselves are
specified in the Gaeta-SER interface document.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the routed database, and reads
each one back before it passes. ``make signoff`` builds them in the same clean run as the
sign-off.

============================  ===================================================================
File                          Contents and what it rests on
============================  ===================================================================
``gaeta_ser.gds``             the signed-off GDS, byte for byte. The RAMs are empty cells, since
                              the kit has no layout for them. ASAP7 has no metal fill rules, so
                              there is no fill, and every free site holds a decap or filler cell.
``gaeta_ser.lef``             abstract: size, every signal pin with its layer and shape, VDD and
                              VSS pins on the M9 straps, and obstructions over M1 to M9 with the
                              reserved M6 and M7 tracks left open
``gaeta_ser_ss.lib``,         timing models in functional mode at SS (0.63 V, 100 C) and FF, each
``gaeta_ser_ff.lib``          written in a session with that corner alone, from the extracted
                              parasitics and a constraint set without driving cells
``gaeta_ser_pins.csv``        every signal pin by edge in order, with layer, centre and shape
``gaeta_ser.v``               routed netlist without fillers and taps
``gaeta_ser_physical.v``      routed netlist with decap, fillers, taps and supply connections
``gaeta_ser_ss.spef``,        extracted parasitics at each corner. The kit has one extraction rule
``gaeta_ser_ff.spef``         set, so both files carry the same wires.
``gaeta_ser_func_ss.sdc``,    stand-alone constraints for each mode and corner, with the clock
``gaeta_ser_func_ff.sdc``,    arrival that the port delays count from written out as numbers
``gaeta_ser_shift_ss.sdc``,
``gaeta_ser_shift_ff.sdc``
``gaeta_ser_scan.txt``        each scan chain's ports, clock, length and flops in order
``gaeta_ser_spares.csv``      every spare cell with its cell, group, lower-left corner and
                              orientation
============================  ===================================================================

Both RAM types (``fakeram_256x64`` and ``fakeram7_64x28``) have a typical view only, which both
corners use with 10% of derate on the RAMs' own delays. Every figure of a path that starts or ends
at a RAM, in the timing models as in sign-off, is therefore an estimate.

Pins
----

Every signal pin is a 24 nm wide rectangle on the edge, 84 nm deep. No pin is on the north edge.

=====  =====  =====  ==================================================================
Edge   Layer  Pins   Signals
=====  =====  =====  ==================================================================
West   M4     483    ``s_axis_*``, the stream from the column reader
East   M4     324    ``m_axis_*``, the stream to the DMA
South  M5     132    AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,
                     ``test_mode``, ``scan_in``, ``scan_out``
=====  =====  =====  ==================================================================

``gaeta_ser_pins.csv`` gives the order along each edge, the west and east edges from south to
north and the south edge from west to east. The abstract and the pin order agree, which the
read-back checks.

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its pins are the vertical M9 straps,
1.6 um wide and 19.968 um apart for each net, with VDD half a pitch from VSS: 11 VDD and 12 VSS
straps from y = 1.071 to 142.569 um. The abstract covers M9 with an obstruction that contains the
straps, so the chip's grid must connect to pins under an obstruction.

The IR analysis assumes that the chip feeds each net from bumps every 40 um in x and y, on a grid
centred on the die, with the VSS bumps 20 um from the VDD bumps in both directions, and that each
bump reaches the block through a 16 um pad on the nearest full M9 strap of its net. The chip must
provide at least that. With it, the static drop at the workload's power was 2.53% on VDD and 2.14%
on VSS (run signoff-ninth), against the specification's 3% for the block. In a chip the block's drop
adds to the drop of the chip's own grid, so the chip's share of the limit is what is left. Fed from
a single point a bump, the same grid read about 4% (run ir-bumps).

Reserved tracks
---------------

Every fourth M6 and M7 track is kept free for the chip's feed-through routing. In block
coordinates the reserved M6 tracks run horizontally at y = 0.016 + 0.256 k um (562 tracks) and
the reserved M7 tracks vertically at x = 0.016 + 0.256 k um (898 tracks), each 32 nm wide. The
block has no shape on them, which the rule report checks on the routed database, and the abstract
leaves a 96 nm strip open along each.

Clocks
------

``clk`` (909 ps) and ``hclk`` (2.5 ns) are asynchronous. Both enter on the south edge, clk at
x = 114.9 um near the middle and hclk at x = 98.7 um. The clk tree runs on M5 to M7 and reaches
14,549 registers, 78 spare flops among them, and the ten RAM clock pins. The hclk tree reaches 121
registers, two of them spare flops.

================  ==================================  ==================================
Corner            clk insertion, registers            hclk insertion, registers
================  ==================================  ==================================
SS                220 to 239 ps, mean 231 ps          74 to 75 ps, mean 74 ps
FF                129 to 147 ps, mean 139 ps          45 to 46 ps, mean 45 ps
================  ==================================  ==================================

The column reader and DMA tiles are balanced to the same clk insertion figure. Balance them
against the mean arrival, 231 ps at SS and 139 ps at FF, because every port budget below counts
from it. The stream port registers lie within 8 ps of that mean. These figures are the router's
extraction in run signoff-ninth, where sign-off's own clock check read a mean of 233 ps at SS
and 140 ps at FF and passed, with every port register (the scan chain ends among them) within
8.6 ps of the mean. The tree of release 1.1 was 25 ps longer, so a chip balanced to 1.1 must be
balanced again.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's registers. Every input
is taken to be driven by a ``BUFx2_ASAP7_75t_L`` and every output to drive 5 fF.

=============================  ======  ================  ===============
Ports                          Clock   Input delay       Output delay
=============================  ======  ================  ===============
``s_axis_*``                   clk     360 ps            360 ps
``m_axis_*``                   clk     450 ps            450 ps
AHB-Lite                       hclk    1.1 ns            1.1 ns
``scan_in``, ``scan_out``      clk     300 ps            300 ps
0 to 13
``scan_in``, ``scan_out``      hclk    1 ns              1 ns
14 and 15
=============================  ======  ================  ===============

The minimum delay of every port is 0. ``rst_n`` and ``hresetn`` are asynchronous. Each reaches
only its reset synchronizer, within one period of its clock.

The stand-alone constraint files turn each port delay into numbers from the register nearest the
mean arrival, early for minimum and late for maximum delays, so they lose the common clock path
credit that sign-off takes on output paths. At SS in run signoff-ninth that made the worst output
setup slack and the worst output hold slack 10.2 ps smaller than signed off in functional mode,
and at FF 12.5 ps and 5.5 ps. A path from a reset
pin to an output, which only a maximum delay bounds, reads one clock arrival better than signed off.
The only such path is ``rst_n`` to ``s_axis_tready`` in shift mode.

Resets
------

``rst_n`` (clk domain) and ``hresetn`` (hclk domain) are active low and asynchronous at the
pins. Each must stay low for at least 16 clk cycles and 4 hclk cycles, so that the other domain
sees the reset and brings its side of the register handshake to idle before the reset ends.

A clk reset alone clears the stream path, STATUS, the descriptors and the counters. Records in
flight are lost, and ``s_axis_tready`` and ``m_axis_tvalid`` stay low until the clk domain leaves
reset. AHB accesses to clk-domain registers get ERROR meanwhile. An hclk reset alone restores CTRL
and SCRATCH and ends any AHB transfer, while the streams carry on. The AHB port takes transfers
from the fourth rising edge of hclk after ``hresetn`` rises. The Gaeta-SER interface document,
section Resets, gives the details.

Scan
----

Scan uses 16 chains of scan flops that capture on the rising edge. Shift runs at 100 MHz on both
clocks, with ``scan_en`` and ``test_mode`` at 1 and both resets high. ``scan_en`` opens every
clock gate and ``test_mode`` takes the resets straight from the pins. In functional mode both are
held at 0.

=======  =========  ==================  ======================================================
Chains   Clock      Length              Ports
=======  =========  ==================  ======================================================
0 to 13  clk        1,032 or 1,033      ``scan_in[0]`` to ``scan_in[13]``, ``scan_out[0]`` to
                                        ``scan_out[13]``
14, 15   hclk       58 and 59           ``scan_in[14]``, ``scan_in[15]``, ``scan_out[14]``,
                                        ``scan_out[15]``
=======  =========  ==================  ======================================================

Each link is taken from a flop's inverted output, so a chain of odd length delivers its bits
inverted. ``gaeta_ser_scan.txt`` lists each chain's flops in order from ``scan_in``. The scan
shift simulation passed a pattern through every chain of the routed netlist in run
signoff-ninth. No test patterns are delivered, and shift timing is the sign-off's shift mode at
SS and FF, with 739 ps of setup and 8.4 ps of hold slack.

The chains follow the clock tree, not the floorplan. They are stitched by location after the first
placement and again once the tree is built, so that the flops of one leaf buffer stand together
and each link between leaves goes from a later to an earlier clock. A chain therefore wanders
over the part of the die that its subtrees cover, and its ends reach the south-edge ports over
longer wires. The order follows each build's tree, and releases 1.0, 1.1 and 1.2 all differ, so
patterns fit only the release that they were made for: take the order from ``gaeta_ser_scan.txt``
of the same build. ``make check-chains`` traces every chain in the routed netlist from port to
port and holds it to that list.

Spare gates
-----------

The block carries 40 groups of spare cells for fixes that change only the metal layers, one
on each point of a grid of about 28 by 25 um, and two in each channel between the ring RAMs. Every
logic cell is within 19.0 um of the centre of a group (run signoff-ninth). A group holds two
INVx1, an INVx3, two BUFx2, a BUFx3, an HB1xp67 hold cell, two NAND2x1, two NOR2x1, an AOI21x1,
an OAI21x1, an XOR2x2, an XNOR2x2, two SDFHx1 scan flops, a TIELOx1 and a TIEHIx1.
``gaeta_ser_spares.csv`` lists them, and the specification's section Spare gates gives the
reasons for the mix.

Every input of a group is tied to its TIELOx1 (net ``spare_gNN_low``), and every output but the
TIELOx1's is open. The spare flops are already on the clock tree and timed: those of group 03
(beside the AHB slave) on hclk, all others on clk. Their SI and SE are tied low, and they are on
no scan chain. A fix works like this:

1. Take the nearest group from the list, and the cells that the fix needs from it.
2. Disconnect each input that the fix uses from ``spare_gNN_low`` and connect it to its new net,
   and connect the output to the pins that it now drives. A flop needs only D and QN, and SE
   stays tied low unless the fix also relinks a chain through the flop.
3. Route only the changed nets again, on the existing cells, and extract and time the block at
   both corners in both modes. Hold on a new short path can take the group's HB1xp67.
4. Run the sign-off with a [frozen] table that keeps the base layers, so that it proves no cell
   was added, removed or moved.

The spares, their tie nets and the decap cells are dont_touch or fixed in the database, so repair
in a fix does not move them. The tie nets are short and run on M2 to M4 inside their group.

Revision B
----------

Revision B is a metal-only revision of the block (the specification's section Revision B, and
the interface's STATUS and STATE fields). Its base layers, cells, places, fill, pins, outline and
clock tree are those of revision A, and so are its masks from V5 up. A chip that has taken
revision A replaces, for revision B:

* the GDS, and in the chip's mask set only the layers that ``gaeta_ser_masks.txt`` names as
  changed, which are M2, M3, M4, M5 and V1 to V4 (run signoff-tenth),
* the netlists with and without physical cells, the SPEF at SS and FF and the Liberty timing
  models, whose cell counts and arcs are unchanged but whose delays on the changed nets moved,
* the scan chain description, since chain 9 now has 1,033 flops and every bit behind the overrun
  register leaves one cycle later and inverted once more, so scan patterns of revision A do not
  fit revision B,
* the list of spares, which marks the 19 cells that the fix uses by the name of their gate.

The LEF abstract, the pin order and the stand-alone SDC files are written again from revision
B's database and read back, but their content is that of revision A: the reserved tracks, pins
and obstructions above M5 did not change. Software tells the two revisions apart by STATE bits
7:4.

Decoupling
----------

Decap cells fill 60% of the free row area, about 8,600 um2 in 46,434 cells of the kit's L
flavour, placed where the timer's estimate of the switching power is highest (the clock tree's
leaves, the packer and the lanes). Their capacitance is estimated at 136 pF between VDD and VSS
at TT by circuit simulation of the kit's cells, since the kit's Liberty gives none. The chip's
dynamic drop analysis can take that figure, as an estimate. The decap cells' leakage is below
1 uW, and they carry no Liberty view, so the power figures leave them out.

What was not checked
--------------------

- The RAMs are black boxes with a typical timing view only, and the GDS has no layout for them.
  Their timing is derated by 10%, and every figure through them is an estimate.
- The timing models cover functional mode only. They were checked for their pins, arcs and
  constraints, and not compared path by path with flat timing of the block in a chip.
- The IR figures assume the bump and pad feed given above. Electromigration was not checked, as
  the kit gives no current limits.
- The timing of the block inside a chip, with the chip's own clock tree and wires, is for the
  chip's flat timing run. The block's hold slack at FF is 8.4 ps (run signoff-ninth), and a
  flat run that reads a few ps less at the block's ports or registers should be expected.
- The deck checked a fifth of the die's 10 um windows, drawn at random, in each sign-off run.
- No metal-only fix was made with the spare cells, and no dynamic drop analysis was run with the
  decap. The decap's capacitance and leakage are estimates from the kit's transistor models.
- Sign-off's comparison of the RTL with the routed netlist proves 44,748 of its 44,763 compare
  points. Fifteen register bits, ``u_egress.head_bytes`` and ``u_egress.spare_bytes`` bits 0 to 4
  and ``u_level_track.e1_steps`` bits 0 and 2 to 5, rest on 64 random runs of 20,000 cycles with
  no difference. Their next states are sums of many small terms (the count of the 32 TKEEP bits
  and the step count over the lanes), which synthesis builds as adder trees of another shape, and
  the comparison's SAT sweep left them undecided within its conflict limit (run signoff-ninth).
  The same held in releases 1.0 and 1.1.
