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
``gaeta_ser_func_ss.lib``,    timing models of each mode at each corner: functional mode and
``gaeta_ser_func_ff.lib``,    scan shift at 100 MHz, at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
``gaeta_ser_shift_ss.lib``,   each measured by the static timer on the routed netlist and the SPEF
``gaeta_ser_shift_ff.lib``    below, with that corner alone loaded (section Timing models)
``gaeta_ser_pins.csv``        every signal pin by edge in order, with layer, centre and shape
``gaeta_ser.v``               routed netlist without fillers and taps
``gaeta_ser_physical.v``      routed netlist with decap, fillers, taps and supply connections
``gaeta_ser_ss.spef``,        extracted parasitics, made as sign-off makes them: the routed DEF
``gaeta_ser_ff.spef``         read into a fresh database with the kit's LEF views, the platform's
                              via resistances, and OpenROAD's extraction with the platform's rules
                              at their first process corner. The kit has one rule set, so both
                              files carry the same wires.
``gaeta_ser_func_ss.sdc``,    stand-alone constraints for each mode and corner, with the clock
``gaeta_ser_func_ff.sdc``,    arrival that the port delays count from written out as numbers
``gaeta_ser_shift_ss.sdc``,
``gaeta_ser_shift_ff.sdc``
``gaeta_ser_scan.txt``        each scan chain's ports, clock, length and flops in order
``gaeta_ser_spares.csv``      every spare cell with its cell, group, lower-left corner and
                              orientation
============================  ===================================================================

Every RAM type (``fakeram_256x64`` and ``fakeram7_64x28``, and ``fakeram7_256x256`` in the
derivative of section Derivative with two ring RAMs) has a typical view only, which both corners use
with 10% of derate on the RAMs' own delays. Every figure of a path that starts or ends at a RAM, in
the timing models as in sign-off, is therefore an estimate.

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
provide at least that. With it, the static drop at the workload's power was 2.52% on VDD and 2.14%
on VSS (run signoff-nineteenth), against the specification's 3% for the block. In a chip the
block's drop adds to the drop of the chip's own grid, so the chip's share of the limit is what is
left. Fed from a single point a bump, the same grid read about 4% on the layout of run ir-bumps.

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
x = 114.9 um near the middle and hclk at x = 98.6 um. The clk tree runs on M5 to M7 and reaches
14,603 registers, 78 spare flops among them, and the ten RAM clock pins. The hclk tree reaches 121
registers, two of them spare flops.

The arrival at the registers is given from the source of a ``BUFx2_ASAP7_75t_L`` that drives the
clock pin, as the block's constraints and sign-off take it:

=====  ======  ===================  ========  ===================
Clock  Corner  Earliest to latest   Mean      Added by the driver
=====  ======  ===================  ========  ===================
clk    SS      198.4 to 262.6 ps    232.7 ps  11.5 ps
clk    FF      119.3 to 160.2 ps    138.5 ps  5.9 ps
hclk   SS      53.1 to 68.5 ps      61.0 ps   11.5 ps
hclk   FF      30.7 to 40.1 ps      35.6 ps   5.8 ps
=====  ======  ===================  ========  ===================

The earliest arrival has the early derate and the latest the late derate, over all registers of
the clock, the RAM clock pins not among them. The mean is taken over each register's arrival
midway between early and late. The last column is what the driver adds to the mean against an
ideal edge of 0 ps slew on the pin: its own delay and the later switching of the first clock buffer
under its slower edge. ``make clock-table`` measures the first three columns with the static timer
on the hand-off netlist and SPEF with the stand-alone constraints of functional mode (here those of
run signoff-nineteenth), and the means agree with the figures that those files name. The last
column is the same measurement with the driver taken off the pin. Revision A's hand-off read
232.68 ps for clk at SS, revision B's 232.69 ps, and sign-off's clock check 232.67 ps.

The timing models count from the block's pin and hold no driver, since the chip's own tree drives
the pin. At a 20 ps slew on the pin their minimum and maximum clock tree path arcs read 194.2 to
255.5 ps for clk at SS and 118.0 to 157.8 ps at FF, and 48.8 to 61.4 ps and 29.4 to 37.7 ps for
hclk (run signoff-nineteenth). These are again the earliest arrival with the early derate and the
latest with the late derate, and the arcs give them over clock slews of 5 to 80 ps. The clk
insertion delay in the README's table, 239.5 ps at SS and 146.7 ps at FF in run signoff-nineteenth,
is another figure: the arrival of the latest register midway between early and late, so without
the derate, with the driver, as the clock report of the route stage reads it on the layout tool's
own extraction.

The column reader and DMA tiles are balanced to the same clk arrival. Balance them against the mean,
because every port budget below counts from it. Sign-off's clock check found every port register
(the scan chain ends among them) within 6.7 ps of it (run signoff-nineteenth). From release 1.10
revision A's tree is trimmed to the clk arrival of releases 1.4 to 1.8 (232.8 ps at SS and 140.4 ps
at FF), which it meets within 0.2 ps and 1.9 ps. The tree of release 1.9 arrived 15.6 ps and 7.2 ps
later, and that of release 1.1 about 25 ps later than 1.8's, so a chip balanced to release 1.9 or
1.1 must be balanced again. The trim's tree also moved hclk: its mean is 11.5 ps earlier at SS and
10.0 ps earlier at FF than in release 1.9 (72.5 and 45.6 ps), and now within 2.0 ps of the grade's
and the two-RAM derivative's. The trim's root buffer, a BUFx12f, puts 2.43 fF on the pin (the
models' pin capacitance) against 1.36 fF in release 1.9, so the driver adds 11.5 ps where it added
7.3 ps. Release 1.3's stand-alone SDC files read 230.6 ps (revision A) and 235.4 ps (revision B) for
the same tree, from parasitics that the layout tool extracted differently (run handoff-extraction);
those of 1.4 read sign-off's figure.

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
only its reset synchronizer, within one period of its clock: ``rst_n`` the data pin of its first
flop, ``hresetn`` the clear pins of both.

The stand-alone constraint files turn each port delay into numbers from the register nearest the
mean arrival, early for minimum and late for maximum delays, so they lose the common clock path
credit that sign-off takes on output paths. At SS in run signoff-ninth that made the worst output
setup slack and the worst output hold slack 10.2 ps smaller than signed off in functional mode,
and at FF 12.5 ps and 5.5 ps. A path from a reset
pin to an output, which only a maximum delay bounds, reads one clock arrival better than signed off.
The only such paths are ``rst_n`` to ``s_axis_tready`` and ``m_axis_tvalid`` in shift mode.

Timing models
-------------

Each model is one Liberty cell, ``gaeta_ser``, measured by the static timer (OpenSTA, as sign-off
times) on the routed netlist and the hand-off SPEF, with one corner loaded and the kit's
sequential libraries in a run-time copy whose clock-gate arcs hold no condition, as sign-off reads
them. The constraints are the stand-alone file of the mode and corner less what the chip gives:
port delays, drivers, loads, clock uncertainty, and the bounds that count without clock latency
(the crossings and the reset bounds). Each port is timed against one clock at a time, with the
paths between the clocks cut.

=====================  ================================================================
Arcs                   What they hold
=====================  ================================================================
inputs                 setup and hold to each clock whose registers the input reaches,
                       over clock slew (5 to 80 ps) and input slew (5 to 160 ps)
outputs                a late and an early clock-to-output arc, over clock slew and load
                       (0.5 to 32 fF), with the output slews; the early arc carries
                       ``sdf_cond : "1'b1"`` so that a timer keeps the two apart, and it
                       takes the larger for late paths and the smaller for early ones
input to output        the same pair of arcs, over input slew and load, where an input
                       reaches an output without a register
``clk``, ``hclk``      minimum and maximum clock tree path: the earliest and the latest
                       arrival at the clock's registers, over clock slew
=====================  ================================================================

The arcs count from the block's pins and hold the block's own clock tree, its derates (0.95 and
1.05 on cells and wires, 0.90 and 1.10 on the RAMs) and nothing else. The chip adds its source
latency up to the clock pins, its clock uncertainty and its derates on its own cells and wires,
and takes the model cell out of its derates, since they are inside already::

    set model [get_lib_cells gaeta_ser_*/gaeta_ser]
    set_timing_derate -cell_delay -early 1.0 $model
    set_timing_derate -cell_delay -late 1.0 $model
    set_timing_derate -cell_check -early 1.0 $model
    set_timing_derate -cell_check -late 1.0 $model

Outside the tables' range a timer extrapolates; ``max_transition`` on the inputs (160 ps) and
``max_capacitance`` on the outputs (32 fF) mark it.

The functional models hold ``scan_en`` and ``test_mode`` at 0, so those pins have no arcs there.
The shift models run both clocks at 10 ns and leave ``scan_en`` and ``test_mode`` free, so that
both get setup and hold arcs to clk and hclk: the tester switches ``scan_en`` between shift and
capture, and every capture path is then timed at 100 MHz as well. In the shift models ``rst_n`` and
``test_mode`` reach ``s_axis_tready`` and ``m_axis_tvalid`` without a register, through the reset
bypass that ``test_mode`` selects, and have input-to-output arcs there.

The models leave out exceptions given with ``-to``, and the bounds that count without clock
latency. The chip applies them itself:

- between clk and hclk, a maximum delay of 909 ps without clock latency both ways, and no hold
  check, on every path that starts in one clock and ends in the other. A chip path that launches
  on one clock and reaches an arc of the other at a model pin is such a path.
- ``rst_n`` and ``hresetn``: the block's constraints bound each by a maximum delay from the pin
  without clock latency (909 ps and 2.5 ns in functional mode, 5 ns in shift mode) and check no
  hold. The models give each instead a setup arc (a recovery arc for ``hresetn``) to its clock,
  with the clock tree inside, and no hold arc. A chip that keeps the block's bound applies it on its own wire up to
  the pin.

Model comparison
~~~~~~~~~~~~~~~~

``make handoff`` compares every model with flat timing of the routed netlist in a small context:
each input driven by a ``BUFx2_ASAP7_75t_L`` from a top-level port with the stand-alone input delay,
each output loaded by a ``DFFHQNx1_ASAP7_75t_L`` clocked at the early and late clock arrival that
the stand-alone constraints name, and clk and hclk with 100 ps of source latency and a 20 ps slew.
The flat view has the block's netlist flattened into the context, with the SPEF's port nodes made
the context cells' pins so that each driver and load sits on the routed wire. Both views are timed
with the same constraints at two variants of wire load, 2 fF and 12 fF on every input and output
net, which give input slews of about 16 to 29 ps and 56 to 89 ps at SS. A port fails when its setup
or hold slack through the model is more than 5 ps from flat or more than 2 ps better. The worst
figures of run signoff-nineteenth (revision B: run signoff-twenty-first), model slack minus flat
slack (positive where the model is optimistic), over all 937 signal ports and both variants:

===========  ==================  ==================  ==================  ==================
Revision     functional SS       functional FF       shift SS            shift FF
===========  ==================  ==================  ==================  ==================
A, setup     -0.60 to +1.16 ps   -0.70 to +0.65 ps   -0.80 to +1.17 ps   -1.71 to +0.65 ps
A, hold      -0.64 to +0.90 ps   -0.42 to +0.53 ps   -0.64 to +0.90 ps   -0.42 to +0.53 ps
B, setup     -0.60 to +1.16 ps   -0.69 to +0.65 ps   -0.80 to +1.17 ps   -1.71 to +0.65 ps
B, hold      -0.64 to +0.90 ps   -0.42 to +0.53 ps   -0.64 to +0.90 ps   -0.42 to +0.53 ps
===========  ==================  ==================  ==================  ==================

Forty port checks are untimed in both views in each mode: both checks of the nine inputs that
reach no register in the routed netlist (``ahb_mastlock``, ``ahb_burst``, ``ahb_prot`` and
``ahb_trans[0]``) and the resets' hold. In functional mode ``scan_en`` and ``test_mode`` are
held by case analysis, and the timer gives such a pin a slack of 0.000 in both views, which the
comparison counts as agreeing. The work folder's ``compare_*/table.txt`` lists every port.

Resets
------

``rst_n`` (clk domain) and ``hresetn`` (hclk domain) are active low and asynchronous at the
pins. Each must stay low for at least 16 clk cycles and 4 hclk cycles, so that the other domain
sees the reset and brings its side of the register handshake to idle before the reset ends.

A clk reset alone clears the stream path, STATUS, the descriptors and the counters. Records in
flight are lost. ``s_axis_tready`` and ``m_axis_tvalid`` fall at the clk edge at which the clk
domain enters reset, the second or third after ``rst_n`` falls, and stay low until it leaves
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
0 to 13  clk        1,036 or 1,037      ``scan_in[0]`` to ``scan_in[13]``, ``scan_out[0]`` to
                                        ``scan_out[13]``
14, 15   hclk       58 and 59           ``scan_in[14]``, ``scan_in[15]``, ``scan_out[14]``,
                                        ``scan_out[15]``
=======  =========  ==================  ======================================================

Each link is taken from a flop's inverted output, so a chain of odd length delivers its bits
inverted. ``gaeta_ser_scan.txt`` lists each chain's flops in order from ``scan_in``. The scan shift
simulation passed a pattern through every chain of the routed netlist in run signoff-nineteenth. No
test patterns are delivered, and shift timing is the sign-off's shift mode at SS and FF, with 709 ps
of setup and 7.2 ps of hold slack.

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
logic cell is within 19.0 um of the centre of a group (run signoff-nineteenth). A group holds two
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
  changed, which are M2, M3, M4, M5 and V1 to V4 (run signoff-twenty-first),
* the netlists with and without physical cells, the SPEF at SS and FF and the four timing
  models, whose pins and arcs are unchanged but whose figures on the changed paths moved (the
  AHB inputs into the new read terms lose up to 71 ps of setup slack at SS, and keep at least
  845 ps in the comparison's context),
* the scan chain description, since chain 4 now has 1,037 flops and every bit behind the overrun
  register leaves one cycle later and inverted once more, so scan patterns of revision A do not
  fit revision B,
* the list of spares, which marks the 21 cells that the fix uses by the name of their gate.

The LEF abstract and the pin order are written again from revision B's database and read back, but
their content is that of revision A: the reserved tracks, pins and obstructions above M5 did not
change. The stand-alone SDC files differ only in the clock arrivals they name: the means by 0.01 ps,
and the early and late arrivals by up to 1.11 ps, because the port delays count from the register
nearest the mean, which is another register in each revision (run signoff-twenty-first; each
register's own arrival agrees within 0.003 ps). Revision B's SPEF equals revision A's in resistance
on every net but the 46 that the change rewired, and in capacitance except on 1,889 nets near the
new wires (up to 1.50 fF). Software tells the two revisions apart by STATE bits 7:4.

1.2 GHz grade
-------------

``gaeta_ser_fast`` is the block implemented again for ``clk`` at 833 ps, for the accelerator's
faster part. Its function is revision B's (STATUS.OVERRUN, STATE.REVISION reads 1), and the chip
takes it in revision A's place: the outline, every pin's shape, layer and place, the pin order, the
power grid and the supply pins are revision A's. Its mean clk arrival is held within 5 ps of 232.8
ps at SS and 140.4 ps at FF, revision A's means of releases 1.4 to 1.8, to which revision A's own
tree is trimmed again from release 1.10 (section Clocks). ``make signoff`` builds its hand-off views
in ``build/fast/handoff/`` with the same names as the revisions' (run signoff-eighteenth), and every
figure below comes from that run unless another is named. The chip's constraints change only in the
clk period, 833 ps, and the bounds that equal it (the rst_n bound and the crossing bounds).

The abstract is compared with revision A's by ``make check-footprint``: the same size, the same
939 signal pins and two supply pins with the same shapes and layers, and the same obstructed area
on each of 13 layers, the reserved M6 and M7 tracks open in the same places. Sign-off's [frozen]
table holds the ports, pin shapes, pin order and outline equal to revision A's routed DEF. The
grade's rule report passes: no shape on the reserved tracks, padding beside every pin-dense cell,
and clock trunk wire off M5 to M7 only within 0.15 um of a pin.

=====  ======  ===================  ========  =========================
Clock  Corner  Earliest to latest   Mean      Revision A's mean
=====  ======  ===================  ========  =========================
clk    SS      205.3 to 299.7 ps    235.6 ps  232.7 ps
clk    FF      122.7 to 176.2 ps    142.5 ps  138.5 ps
hclk   SS      50.7 to 66.7 ps      59.0 ps   61.0 ps
hclk   FF      29.9 to 40.4 ps      35.5 ps   35.6 ps
=====  ======  ===================  ========  =========================

The figures are on the same reference as section Clocks, from ``make clock-table`` on the grade's
hand-off. The grade clocks the level tracker's six step registers (``u_level_track.e1_steps``) about
35 ps after their leaf net on purpose (useful skew), and none of them is a port register. The port
registers lie within 10.6 ps of the mean at SS in sign-off's clock check. The grade's clk mean is
2.8 ps above the 232.8 ps that it is held to at SS and 2.1 ps above 140.4 ps at FF, and 2.9 ps
above revision A's at SS and 4.0 ps at FF (revision A's hand-off of run signoff-nineteenth), so a
chip balanced to revision A's arrival takes the grade within the same 5 ps. The hclk tree arrives
2.0 ps earlier than revision A's at SS and 0.1 ps at FF, and nothing holds it. The AHB inputs keep
at least 891 ps of setup slack in the comparison's context. Against release 1.9's revision A, whose
hclk arrived about 10 ps later at FF, an AHB output of the grade left up to 10 ps earlier; the
output timing of the two levels was not compared again on revision A's tree of release 1.10.

The four timing models are compared with flat timing as revision A's are (section Model
comparison), with the same bars:

===========  ===================  ===================  ===================  ===================
Check        functional SS        functional FF        shift SS             shift FF
===========  ===================  ===================  ===================  ===================
setup        -0.45 to +1.06 ps    -0.54 to +0.58 ps    -0.81 to +1.06 ps    -1.72 to +0.57 ps
hold         -0.63 to +1.05 ps    -0.42 to +0.48 ps    -0.63 to +1.05 ps    -0.42 to +0.48 ps
===========  ===================  ===================  ===================  ===================

Against revision B, a chip that takes the grade replaces every view: the GDS and all masks, the
netlists, the SPEF, the models, the stand-alone SDC files, the scan chain description and the list
of spares. The grade's scan chains are stitched in the order of its own clock tree, so revision B's
scan patterns do not fit it. Its spare groups stand in the same grid as revision A's, with cells
of their own. Its SLVT share is 8.56% of cells against 5.38%, and it has 69,960 placed
instances against 68,773.

Power and leakage of the grade, estimates as in section Power. Sign-off times the workload at the
grade's clk period of 833 ps, so the RAMs and the clock draw more than in revision B:

=============================================  ================  ================
Figure                                         Grade, 1.2 GHz    Revision B
=============================================  ================  ================
Power on the workload, TT                      94.55 mW          88.88 mW
of which the RAMs                              59.88 mW          57.14 mW
of which the clock network                     6.29 mW           5.61 mW
Idle, TT, sign-off's basis                     64.3 mW (1.8)     61.0 mW (1.10)
Leakage, TT, on the workload run               1.44 mW           1.41 mW
Leakage, SS                                    2.47 mW           2.34 mW
Leakage, FF                                    1.37 mW           1.36 mW
=============================================  ================  ================

Derivative with two ring RAMs
-----------------------------

``gaeta_ser_ring2`` is the block implemented again for the next accelerator, with each ring bank in
one ``fakeram7_256x256`` in place of four ``fakeram_256x64`` (the specification's section
Derivative with two ring RAMs). Its function is revision B's (STATUS.OVERRUN, STATE.REVISION reads
1), and it runs ``clk`` at 909 ps and ``hclk`` at 2.5 ns like the revisions. The chip takes it in
revision A's place: the outline, every pin's shape, layer and place, the pin order, the power grid,
the bumps and the supply pins are revision A's. Its mean clk arrival is held within 5 ps of
revision A's means of release 1.8, as the grade's is (section 1.2 GHz grade). ``make signoff``
builds its hand-off views in ``build/ring2/handoff/`` with the same names as the revisions' (run
signoff-seventeenth), and every figure below comes from that run unless another is named. The
chip's constraints do not change.

Inside the block the two ring RAMs stand level on the north edge on either side of an 18 um channel,
about 62% of the way across from the west, and the prefix RAMs sit below them at the channel's
mouth. The clk tree reaches four RAM clock pins where revision A's reaches ten. The abstract shows
none of this: ``make check-footprint`` compares it with revision A's and finds it equal, with the
same size (229.77 x 143.64 um), the same 939 signal pins and two supply pins (VDD and VSS) with the
same shapes and layers, and the same obstructed area on each of 13 layers, the reserved M6 and M7
tracks open in the same places. Sign-off's [frozen] table holds the ports, pin shapes, pin order and
outline equal to revision A's routed DEF.

=====  ======  ===================  =========  =================  ==========
Clock  Corner  Earliest to latest   Mean       Revision A's mean  Difference
=====  ======  ===================  =========  =================  ==========
clk    SS      201.3 to 267.3 ps    236.90 ps  232.66 ps          +4.24 ps
clk    FF      121.4 to 163.8 ps    142.78 ps  138.54 ps          +4.24 ps
hclk   SS      52.3 to 65.9 ps      59.32 ps   60.98 ps           -1.66 ps
hclk   FF      31.2 to 39.4 ps      35.23 ps   35.58 ps           -0.35 ps
=====  ======  ===================  =========  =================  ==========

The figures are on the reference of section Clocks, from ``make VARIANT=ring2 clock-table`` on the
derivative's hand-off, over 14,630 clk registers and 121 hclk registers. The stand-alone SDC files
name means of 236.91 ps and 142.82 ps for clk, and sign-off's clock check reads 236.91 ps and
142.79 ps. The latest clk register of the route stage's clock report is at 246.3 ps at SS and
149.1 ps at FF. The clk arrivals spread a little wider than revision A's (66.0 ps at SS against
64.2 ps, 42.4 ps at FF against 40.9 ps). The clk mean is 4.1 ps above the 232.8 ps that it is held
to at SS and 2.4 ps above 140.4 ps at FF, inside the 5 ps bar but nearer to it than the grade's
2.8 ps, and 4.2 ps above revision A's at both corners (revision A's hand-off of run
signoff-nineteenth), so a chip balanced to revision A's arrival takes the derivative within the
same 5 ps. Sign-off's clock check found every port register within 10.5 ps of the mean at SS and
10.0 ps at FF, where revision A's lie within 6.7 ps, and the timing models carry these arrivals.
The hclk tree arrives 1.7 ps earlier than revision A's at SS and 0.4 ps at FF; as for the grade,
only the clk arrival is held.

The four timing models are compared with flat timing as revision A's are (section Model
comparison), with the same bars:

===========  ===================  ===================  ===================  ===================
Check        functional SS        functional FF        shift SS             shift FF
===========  ===================  ===================  ===================  ===================
setup        -0.44 to +1.05 ps    -0.53 to +0.53 ps    -0.81 to +1.05 ps    -1.72 to +0.53 ps
hold         -0.66 to +1.07 ps    -0.50 to +0.49 ps    -0.66 to +1.07 ps    -0.50 to +0.49 ps
===========  ===================  ===================  ===================  ===================

Against revision B, a chip that takes the derivative replaces every view: the GDS and all masks,
the netlists, the SPEF, the models, the stand-alone SDC files, the scan chain description and the
list of spares. The scan chains keep their ports, clocks and lengths (1,036 or 1,037 flops on clk,
58 and 59 on hclk) but follow the derivative's own clock tree, so revision B's scan patterns do not
fit it. The spare grid spans the whole core, since the ring pair leaves the north edge free beside
it: 56 groups of the same 19 cells (1,064 spare cells) on 8 by 7 points, the flops of group 03 on
hclk, and every logic cell within 19.2 um of a group. A fix works as in section Spare gates. Decap
fills 60.0% of the free row area, 8,807 um2 in 47,392 cells, about 139 pF by the estimate of
section Decoupling. The derivative's SLVT share is 5.56% of cells against 5.38%, and it has 69,727
placed instances against 68,773.

Power and leakage of the derivative are estimates as in section Power. The kit's view gives the
wide RAM the clock energy and leakage of the narrow one, so on the workload each wide ring RAM draws
about what one narrow RAM draws in revision B. Sign-off's figure for the RAMs adds a fixed power for
each RAM that the IR analysis assumes (12 mW for each wide ring RAM and 1 mW for each prefix RAM,
26 mW in all, as in revision B) to the instances' own power, and the logic is the rest:

=============================================  ================  ================
Figure                                         Derivative        Revision B
=============================================  ================  ================
Power on the workload, TT                      70.00 mW          88.88 mW
of which the RAMs                              38.64 mW          57.14 mW
of these, the ring RAM instances               6.44 mW (2)       24.94 mW (8)
of these, the prefix RAM instances             6.20 mW           6.20 mW
of these, the IR analysis's fixed RAM power    26 mW             26 mW
of which the logic                             31.36 mW          31.74 mW
of these, the clock network                    5.71 mW           5.61 mW
Idle, TT, sign-off's basis                     42.6 mW (1.8)     61.0 mW (1.10)
Leakage, TT, on the workload run               0.64 mW           1.41 mW
Leakage, SS                                    1.56 mW           2.34 mW
Leakage, FF                                    0.58 mW           1.36 mW
=============================================  ================  ================

The instance figures are the per-instance rows of sign-off's power report. The RAMs' leakage is
0.52 mW at every corner (four RAMs of 128.9 uW), against 1.29 mW for revision B's ten. A RAM four
times as wide can be expected to draw more on each access than its view says, so the RAM figures,
and the total with them, are the least certain figures of the derivative.

With the bumps and pads of section Supplies, the static drop on the workload was 2.28% on VDD and
2.36% on VSS, against 2.52% and 2.27% for revision A and the specification's 3%. Both worst points
lie in the channel between the ring RAMs at the height of their lower edge: on VDD a clock leaf
buffer (149.4, 59.1 um) and on VSS a logic cell (134.6, 58.9 um).

Eight-lane derivative
---------------------

``gaeta_ser_lanes8`` is the block implemented again for the accelerator's full-rate part, with
eight encoder lanes (the specification's section Eight-lane derivative). Its function is revision
B's (STATUS.OVERRUN, STATE.REVISION reads 1), and it runs ``clk`` at 909 ps and ``hclk`` at 2.5 ns
with revision A's constraints and port budgets. It has an outline, pins, grid and clock tree of its
own, so the chip places it as a new block. ``make signoff`` builds its hand-off views in
``build/lanes8/handoff/`` with the same names as the revisions' (run signoff-eighteenth), and every
figure below comes from that run unless another is named.

==============  ==========================================================================
Item            Derivative
==============  ==========================================================================
Die             235.602 x 147.150 um, the core 1.08 um inside it
Ports           revision B's, with ``s_axis_tdata[511:0]`` and ``s_axis_tuser[127:0]``
Pins            west 643 on M4, east 324 on M4, south 132 on M5, 1,099 in all
Grid            revision A's straps and pitches on M8 and M9, VDD and VSS pins on M9
Views           revision A's files, in ``build/lanes8/handoff/``
==============  ==========================================================================

The west edge holds the stream input from 2.03 to 98.08 um, three M4 tracks (0.144 um) apart or
more, and ``gaeta_ser_pins.csv`` gives the order of every pin. The pin placer chose the order for
short wires, so the lanes lie in bands from north to south, with their column ids and levels
spread over the lower two thirds:

================================  =====  =================
Pins                              Count  From y to y (um)
================================  =====  =================
``s_axis_tdata`` lane 0 (0-63)    64     89.00 to 98.08
lane 1                            64     78.35 to 88.43
lane 2                            64     66.11 to 76.48
lane 3                            64     55.02 to 64.38
lane 4                            64     40.19 to 49.26
lane 5                            64     29.82 to 39.18
lane 6                            64     20.32 to 29.68
lane 7                            64     11.10 to 20.17
``s_axis_tuser``, all lanes       128    2.17 to 70.57
``s_axis_tvalid``                 1      2.03
``s_axis_tready``                 1      10.81
``s_axis_tlast``                  1      10.96
================================  =====  =================

The east edge holds ``m_axis_*`` from 48.97 to 95.48 um as in revision A's band, and the south edge
the AHB port, the clocks, resets and scan pins, with ``clk`` at the middle (x = 117.8 um) and
``hclk`` at x = 105.4 um. The hclk root buffer stands beside its pin, so the pin carries 2.6 fF.

=====  ======  ===================  ========
Clock  Corner  Earliest to latest   Mean
=====  ======  ===================  ========
clk    SS      204.7 to 270.2 ps    239.4 ps
clk    FF      121.4 to 162.6 ps    143.5 ps
hclk   SS      65.4 to 82.2 ps      73.9 ps
hclk   FF      41.7 to 53.0 ps      47.5 ps
=====  ======  ===================  ========

The figures are on the reference of section Clocks, from ``make VARIANT=lanes8 clock-table`` on the
hand-off, over 15,727 clk registers and 121 hclk registers. The part sits in another chip, so its
clk arrival is not held to revision A's: the column reader and the DMA must be balanced to 239.4 ps
at SS and 143.5 ps at FF. Sign-off's clock check found every port register within 8.9 ps of the clk
mean at SS. The clk insertion delay of the latest register in the route stage's clock report is
248.4 ps at SS and 148.1 ps at FF, under the specification's 350 ps.

The four timing models are compared with flat timing as revision A's are (section Model
comparison), with the same bars, over all 1,097 signal ports, and every port is within them:

===========  ===================  ===================  ===================  ===================
Check        functional SS        functional FF        shift SS             shift FF
===========  ===================  ===================  ===================  ===================
setup        -0.76 to +1.27 ps    -0.82 to +0.74 ps    -0.81 to +1.27 ps    -1.73 to +0.74 ps
hold         -0.75 to +0.78 ps    -0.54 to +0.61 ps    -0.75 to +0.78 ps    -0.54 to +0.61 ps
===========  ===================  ===================  ===================  ===================

The input port buffers stand beside their pins, so no input pin carries more than 3.4 fF in the
models.

The scan chains keep revision A's ports and clocks, with 1,117 or 1,118 flops on each clk chain and
58 or 59 on each hclk chain. The spare grid is revision A's, 40 groups of the same 19 cells, with
every logic cell within 19.6 um of a group, and a fix works as in section Spare gates. Decap fills
60.0% of the free row area, 9,041 um2 in 49,676 cells, about 143 pF by the estimate of section
Decoupling. The SLVT share is 6.09% of cells, and there are 74,422 placed instances.

Power and leakage, estimates as in section Power:

=============================================  ================  ================
Figure                                         Derivative        Revision B
=============================================  ================  ================
Power on the workload, TT                      90.16 mW          88.88 mW
of which the RAMs                              57.13 mW          57.14 mW
of which the logic                             33.03 mW          31.74 mW
of these, the clock network                    5.92 mW           5.61 mW
Small-field window, 1.8, sign-off's basis      96.8 mW
of which the RAMs                              57.00 mW
of which the logic                             39.81 mW
of these, the clock network                    7.38 mW
Idle, TT, sign-off's basis                     61.4 mW (1.8)     61.0 mW (1.10)
Leakage, TT, on the workload run               1.43 mW           1.41 mW
Leakage, SS                                    2.45 mW           2.34 mW
Leakage, FF                                    1.37 mW           1.36 mW
=============================================  ================  ================

The workload keeps revision B's traffic, so the added lanes switch little on it, and the logic draws
2.8% more than revision B's. The workload figure therefore understates the part on the traffic it is
made for. On the small-field window, where all eight lanes carry a field every cycle, the static
timer gave 70.80 mW on the layout of release 1.8 from the activity of the directed run on the routed
netlist, 7.1 mW more than the 63.68 mW that the same method gave for the whole workload run
(sign-off read 63.90 mW for that run before the RAMs' fixed power). With the IR analysis's 26 mW of
RAM power, as sign-off adds it, that is about 96.8 mW, 4.2 mW above the power goal of 92.6 mW, which
is set on the workload (run power-budget). Of the 7.1 mW, 5.5 mW were registers and logic, in the
lanes, the descriptor reads and the scope stack's lane sums, and 1.6 mW the clock network, since the
lanes' data gates stay open. The window was not measured again on the layout of release 1.9. With
bumps 40 um apart on the derivative's own grid, as in section Supplies, the static drop on the
workload was 2.10% on VDD and 2.32% on VSS, both at a prefix RAM, against the specification's 3%.

Power
-----

Every figure here is an estimate: the RAMs have a typical view only, and the kit's Liberty is the
only source of cell power.

=============================================  ================  ================  =============
Figure                                         Revision A        Revision B        Source
=============================================  ================  ================  =============
Power on the workload, TT (0.7 V, 25 C)        88.88 mW          88.88 mW           sign-off
of which the RAMs                              57.14 mW          57.14 mW           sign-off
of which the clock network                     5.61 mW           5.61 mW            sign-off
Leakage, TT, on the workload run               1.41 mW           1.41 mW            sign-off
Leakage, SS (0.63 V, 100 C)                    2.34 mW           2.34 mW            hand-off
Leakage, FF (0.77 V, 0 C)                      1.36 mW           1.36 mW            hand-off
=============================================  ================  ================  =============

Sign-off's power check times the routed netlist at TT with the activity of the bench's workload run
(``test=workload``) at the functional clock periods (revision A: run signoff-nineteenth; revision B:
run signoff-twenty-first). The leakage at SS and FF is the static timer's power report on the routed
netlist and SPEF at that corner alone (``flow/handoff_leakage.tcl``, files ``leakage_ss.txt`` and
``leakage_ff.txt`` in the hand-off's work folder); it needs no activity. The RAMs' typical views
give 1.29 mW of leakage at every corner, most of the total. The decap cells have no Liberty view and
are left out; their leakage is below 1 uW.

Idle power
~~~~~~~~~~

With both clocks running at their functional periods, after reset and the descriptor table's
configuration, and with no traffic, each level draws the figures below at TT. The first two rows are
revisions A and B on their layouts of release 1.10 (runs signoff-nineteenth and
signoff-twenty-first), and the rows marked 1.8 are of the layouts of release 1.8 (run power-budget),
which were not measured again. They are estimates for the chip's budget and carry no goal. The
static timer reads the clock network's activity from the quiet spans of the bench's directed run on
the routed netlist and holds every data input, so each clock gate runs as the design leaves it when
idle (``make power-budget``). The kit's RAM views charge their energy on every clock edge whatever
the enables, so the RAMs draw in idle what they draw on the workload. The last column adds the IR
analysis's fixed RAM power (26 mW at every level), as sign-off's workload figure does.

==================  ===========  ==============  ===========  ===========  ==================
Level               RAMs         Clock network   The rest     Total        Sign-off's basis
==================  ===========  ==============  ===========  ===========  ==================
Revision A          30.88 mW     2.05 mW         2.02 mW      34.95 mW     61.0 mW
Revision B          30.88 mW     2.05 mW         2.02 mW      34.95 mW     61.0 mW
Grade, 1.8          33.58 mW     2.25 mW         2.48 mW      38.31 mW     64.3 mW
Two-RAM, 1.8        12.35 mW     1.87 mW         2.34 mW      16.56 mW     42.6 mW
Eight-lane, 1.8     30.88 mW     2.18 mW         2.36 mW      35.42 mW     61.4 mW
==================  ===========  ==============  ===========  ===========  ==================

The ten RAMs alone draw 30.88 mW in idle, about a third of revision A's power on the workload and
88% of its idle figure. On the layouts of release 1.8, 24 of revision A's 168 clock gates stayed
open in idle: the lanes' and the level tracker's control gates, the descriptor table's control gate
and seven of the splice's gates, whose enables follow the front end's advance rather than a valid
beat. With every gate open the idle figures would have been 10.7 to 12.1 mW higher (the timer's
clock-only estimate, in the run record). On the layouts of releases 1.9 and 1.10 that estimate came
out equal to the idle figure, which cannot be right with gates closed in idle; its cause was not
found, and it is not used.

Decoupling
----------

Decap cells fill 60% of the free row area, about 8,600 um2 in 47,212 cells of the kit's L
flavour (run signoff-nineteenth), placed where the timer's estimate of the switching power is
highest (the clock tree's leaves, the packer and the lanes). Their capacitance is estimated at
136 pF between VDD and VSS at TT by circuit simulation of the kit's cells, since the kit's Liberty
gives none. The chip's
dynamic drop analysis can take that figure, as an estimate. The decap cells' leakage is below
1 uW, and they carry no Liberty view, so the power figures leave them out.

What was not checked
--------------------

- The RAMs are black boxes with a typical timing view only, and the GDS has no layout for them.
  Their timing is derated by 10%, and every figure through them is an estimate.
- The timing models were compared port by port with flat timing of the routed netlist in the
  context of section Model comparison, at a clock slew of 20 ps and two wire loads. Other points of
  their tables rest on the timer's measurements at those points and on interpolation between them,
  and were not compared with flat timing.
- The models and the comparison use the static timer that sign-off uses. Another timer may read
  the early clock-to-output arcs, which are told apart only by their ``sdf_cond``, as one arc.
- The IR figures assume the bump and pad feed given above. Electromigration was not checked, as
  the kit gives no current limits.
- The timing of the block inside a chip, with the chip's own clock tree and wires, is for the
  chip's flat timing run. The block's hold slack at FF is 7.2 ps (run signoff-nineteenth), and a
  flat run that reads a few ps less at the block's ports or registers should be expected.
- The deck checked a fifth of the die's 10 um windows, drawn at random, in each sign-off run.
- No dynamic drop analysis was run with the decap. The decap's capacitance and leakage are
  estimates from the kit's transistor models.
- Equivalence is proved four times, each over a different pair and with its own limits:

  * sign-off's equiv check compares the routed netlist with the synthesized netlist (the patched
    RTL's, for revision B): the same port bits, and every output (358), every register's next
    state, clock and reset (14,634 in revision A, 14,635 in revision B) and every RAM input (674)
    proved equal, with ``scan_en`` at 0 and without the scan outputs (runs signoff-nineteenth and
    signoff-twenty-first).
  * sign-off's rtl check compares the routed netlist with the RTL, with ``scan_en`` at 0 and without
    the scan outputs, and proves all other outputs, RAM inputs, clocks and resets and 14,616 of
    14,631 registers' next states in revision A (14,617 of 14,632 in revision B). Fifteen register
    bits, ``u_egress.head_bytes`` and ``u_egress.spare_bytes`` bits 0 to 4 and
    ``u_level_track.e1_steps`` bits 0 and 2 to 5, rest on 64 random runs of 20,000 cycles with no
    difference. Their next states are sums of many small terms (the count of the 32 TKEEP bits and
    the step count over the lanes), which synthesis builds as adder trees of another shape, and the
    comparison's SAT sweep left them undecided within its conflict limit (run signoff-nineteenth).
    The same held in releases 1.0 to 1.3. The eight-lane derivative's check leaves the same 15 of
    its 15,755 registers' next states to the same random runs (run signoff-eighteenth).
  * ``make equiv`` (and CI) compares the placed netlist, before the clock tree and routing, with
    the RTL, with ``scan_en`` held at 0 and the scan outputs left out, on both clocks with the rule
    on glitches and crossings off. It proves functional mode only, and says nothing of the
    routed netlist or of scan.
  * ``make equiv-cts`` compares the clock tree stage's netlist, after the tree, the hold buffers and
    the chain restitch, with the RTL in the same way, and global routing waits for its pass at every
    level that builds a tree (run restitch-proof). It passed at all four such levels in run
    signoff-seventeenth, and on the eight-lane derivative's new tree in run signoff-eighteenth. It
    does not see the repair after routing, the decap or the fill, and CI does not run it.

  None of the four proves the scan paths; the scan shift simulation of every chain on the routed
  netlist stands in for them.
  For the 1.2 GHz grade the same held on its layout of run signoff-eighteenth: the equiv check
  proved all 14,635 registers and 674 RAM inputs against the grade's synthesized netlist, and the
  rtl check proved 14,617 of 14,632 registers' next states and left the same 15 bits to the random
  runs. ``make equiv`` compares the grade's placed netlist with revision B's RTL, and
  ``make equiv-cts`` proved the grade's clock tree netlist in run signoff-seventeenth, which run
  signoff-eighteenth kept. In one trial of the grade the chain restitch rewired shared repair
  buffers, which sign-off's checks caught then (run fast-closure) and ``make equiv-cts`` now stops
  before routing.
  For the derivative the same hold (run signoff-seventeenth): the equiv check proves all 14,635
  registers and 608 RAM inputs against its synthesized netlist, the rtl check proves 14,617 of
  14,632 registers' next states and leaves the same 15 bits to the random runs, and
  ``make equiv-cts`` proves its clock tree netlist against its own RTL, revision B's with the ring
  patch. ``make equiv`` compares its placed netlist with the same RTL.
- The grade's mean clk arrival is held to revision A's means of releases 1.4 to 1.8 (232.8 ps at
  SS and 140.4 ps at FF) on placement estimates right after its tree, and checked against them on
  the hand-off at both corners. Revision A's own tree is held to the same figures from release
  1.10, but no check compares the grade's hand-off with revision A's (2.9 ps later at SS and 4.0 ps
  at FF in run signoff-nineteenth), and none holds its hclk arrival (2.0 ps earlier at SS).
- The derivative's mean clk arrival is held to the same figures in the same way, on targets that add
  the fall from the tree to the routes measured on its own earlier layouts (run ring2-closure), and
  checked on the hand-off. It is 4.2 ps later than revision A's at SS and at FF, and its hclk
  arrival 1.7 ps earlier at SS, and no check holds either to revision A's hand-off.
- The derivative's RAM power, in the power figure and in the IR analysis, rests on the kit's view
  of the wide RAM, which gives it the narrow RAM's clock energy and leakage.
