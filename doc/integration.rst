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

The arrival at the registers is given from the source of a ``BUFx2_ASAP7_75t_L`` that drives the
clock pin, as the block's constraints and sign-off take it:

=====  ======  ===================  ========  ===================
Clock  Corner  Earliest to latest   Mean      Added by the driver
=====  ======  ===================  ========  ===================
clk    SS      204.9 to 261.1 ps    232.8 ps  11.4 ps
clk    FF      122.3 to 161.4 ps    140.4 ps  5.8 ps
hclk   SS      67.0 to 81.0 ps      73.9 ps   16.8 ps
hclk   FF      40.9 to 49.4 ps      45.1 ps   8.0 ps
=====  ======  ===================  ========  ===================

The earliest arrival has the early derate and the latest the late derate, over all registers of
the clock, the RAM clock pins not among them. The mean is taken over each register's arrival
midway between early and late. The last column is what the driver adds to the mean against an
ideal edge of 0 ps slew on the pin: its own delay of 4 to 10 ps and the later switching of the
first clock buffer under its slower edge. ``make clock-table`` measures the first three columns
with the static timer on the hand-off netlist and SPEF with the stand-alone constraints of
functional mode (here those of run signoff-eleventh), and the means agree with the figures that
those files name. Revision A's hand-off read
232.81 ps for clk at SS, revision B's 232.75 ps, and sign-off's clock check 232.83 ps.

The timing models count from the block's pin and hold no driver, since the chip's own tree drives
the pin. At a 20 ps slew on the pin their minimum and maximum clock tree path arcs read 200.8 to
254.1 ps for clk at SS and 121.0 to 159.0 ps at FF, and 57.9 to 68.4 ps and 38.1 to 45.2 ps for
hclk (run signoff-eleventh). These are again the earliest arrival with the early derate and the
latest with the late derate, and the arcs give them over clock slews of 5 to 80 ps. The clk
insertion delay in the README's table, 238.8 ps at SS and 146.7 ps at FF in run signoff-eleventh,
is another figure: the arrival of the latest register midway between early and late, so without
the derate, with the driver, as the clock report of the route stage reads it on the layout tool's
own extraction.

The column reader and DMA tiles are balanced to the same clk arrival. Balance them against the
mean, because every port budget below counts from it. The stream port registers lie within 8 ps
of that mean, and sign-off's clock check found every port register (the scan chain ends among
them) within 8.6 ps of it. The tree of release 1.1 was 25 ps longer, so a chip balanced to 1.1
must be balanced again. Release 1.3's stand-alone SDC files read 230.6 ps (revision A) and
235.4 ps (revision B) for the same tree, from parasitics that the layout tool extracted
differently (run handoff-extraction); those of 1.4 read sign-off's figure.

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
The only such path is ``rst_n`` to ``s_axis_tready`` in shift mode.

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
each input driven by a ``BUFx2_ASAP7_75t_L`` from a top-level port with the stand-alone input
delay, each output loaded by a ``DFFHQNx1_ASAP7_75t_L`` clocked at the early and late clock arrival
that the stand-alone constraints name,
and clk and hclk with 100 ps of source latency and a 20 ps slew. The flat view has the block's
netlist flattened into the context, with the SPEF's port nodes made the context cells' pins so
that each driver and load sits on the routed wire. Both views are timed with the same constraints
at two variants of wire load, 2 fF and 12 fF on every input and output net, which give input slews
of about 16 to 29 ps and 56 to 89 ps at SS. A port fails when its setup or hold slack through the
model is more than 5 ps from flat or more than 2 ps better. The worst
figures of run signoff-eleventh, model slack minus flat slack (positive where the model is
optimistic), over all 937 signal ports and both variants:

===========  ==================  ==================  ==================  ==================
Revision     functional SS       functional FF       shift SS            shift FF
===========  ==================  ==================  ==================  ==================
A, setup     -1.51 to +1.47 ps   -1.54 to +1.12 ps   -1.51 to +1.47 ps   -1.72 to +1.12 ps
A, hold      -1.46 to +1.18 ps   -1.25 to +1.18 ps   -1.46 to +1.18 ps   -1.25 to +1.18 ps
B, setup     -1.51 to +1.47 ps   -1.54 to +1.12 ps   -1.51 to +1.47 ps   -1.72 to +1.12 ps
B, hold      -1.46 to +1.18 ps   -1.25 to +1.18 ps   -1.46 to +1.18 ps   -1.25 to +1.18 ps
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
* the netlists with and without physical cells, the SPEF at SS and FF and the four timing
  models, whose pins and arcs are unchanged but whose figures on the changed paths moved (the
  AHB inputs into the new read terms lose up to 84 ps of setup slack at SS, and keep at least
  795 ps in the comparison's context),
* the scan chain description, since chain 9 now has 1,033 flops and every bit behind the overrun
  register leaves one cycle later and inverted once more, so scan patterns of revision A do not
  fit revision B,
* the list of spares, which marks the 19 cells that the fix uses by the name of their gate.

The LEF abstract and the pin order are written again from revision B's database and read back,
but their content is that of revision A: the reserved tracks, pins and obstructions above M5 did
not change. The stand-alone SDC files differ only in the clock arrivals they name, by at most
0.6 ps (run signoff-eleventh). Revision B's SPEF equals revision A's in resistance on every net
that the change did not rewire, and in capacitance except on 2,339 nets beside the new wires (up
to 0.78 fF). Software tells the two revisions apart by STATE bits
7:4.

1.2 GHz grade
-------------

``gaeta_ser_fast`` is the block implemented again for ``clk`` at 833 ps, for the accelerator's
faster part. Its function is revision B's (STATUS.OVERRUN, STATE.REVISION reads 1), and the chip
takes it in revision A's place: the outline, every pin's shape, layer and place, the pin order,
the power grid and the supply pins are revision A's, and its mean clk arrival lies within 5 ps of
revision A's at SS and at FF. ``make signoff`` builds its hand-off views in ``build/fast/handoff/``
with the same names as the revisions' (run signoff-twelfth), and every figure below comes from that
run. The chip's constraints change only in the clk period, 833 ps, and the bounds that equal it
(the rst_n bound and the crossing bounds).

The abstract is compared with revision A's by ``make check-footprint``: the same size, the same
939 signal pins and two supply pins with the same shapes and layers, and the same obstructed area
on each of 13 layers, the reserved M6 and M7 tracks open in the same places. Sign-off's [frozen]
table holds the ports, pin shapes, pin order and outline equal to revision A's routed DEF.

=====  ======  ===================  ========  =========================
Clock  Corner  Earliest to latest   Mean      Revision A's mean
=====  ======  ===================  ========  =========================
clk    SS      193.8 to 297.4 ps    232.6 ps  232.8 ps
clk    FF      117.9 to 175.2 ps    139.6 ps  140.4 ps
hclk   SS      52.5 to 65.1 ps      58.8 ps   73.9 ps
hclk   FF      30.6 to 37.5 ps      34.0 ps   45.1 ps
=====  ======  ===================  ========  =========================

The figures are on the same reference as section Clocks, from ``make clock-table`` on the grade's
hand-off. The latest clk register is one of the level tracker's six step registers
(``u_level_track.e1_steps``), which the grade clocks about 35 ps after their leaf net on purpose
(useful skew); none of them is a port register, and the port registers lie within 9.4 ps of the
mean in sign-off's clock check. The hclk tree arrives about 15 ps earlier than revision A's.
Only the clk arrival is held to revision A's, since the column reader and the DMA are balanced to
it; the AHB budgets keep over 900 ps of setup slack, and an AHB output leaves up to 11 ps earlier
at FF, which a chip that times its AHB fabric's hold to revision A must allow for.

The four timing models are compared with flat timing as revision A's are (section Model
comparison), with the same bars:

===========  ===================  ===================  ===================  ===================
Check        functional SS        functional FF        shift SS             shift FF
===========  ===================  ===================  ===================  ===================
setup        -0.55 to +1.08 ps    -0.56 to +0.64 ps    -0.79 to +1.08 ps    -1.75 to +0.62 ps
hold         -0.65 to +1.00 ps    -0.52 to +0.45 ps    -0.66 to +1.00 ps    -0.52 to +0.46 ps
===========  ===================  ===================  ===================  ===================

Against revision B, a chip that takes the grade replaces every view: the GDS and all masks, the
netlists, the SPEF, the models, the stand-alone SDC files, the scan chain description and the list
of spares. The grade's scan chains are stitched in the order of its own clock tree, so revision B's
scan patterns do not fit it. Its spare groups stand in the same grid as revision A's, with cells
of their own. Its SLVT share is 6.59% of cells against 6.04%, and it has 70,496 placed
instances against 68,963.

Power and leakage of the grade, estimates as in section Power. Sign-off times the workload at the
grade's clk period of 833 ps, so the RAMs and the clock draw more than in revision B:

=============================================  ================  ================
Figure                                         Grade, 1.2 GHz    Revision B
=============================================  ================  ================
Power on the workload, TT                      94.30 mW          88.71 mW
of which the RAMs                              59.87 mW          57.14 mW
of which the clock network                     6.32 mW           5.67 mW
Idle, TT, sign-off's basis (section Power)     64.3 mW           61.4 mW
Leakage, TT, on the workload run               1.42 mW           1.42 mW
Leakage, SS                                    2.39 mW           2.34 mW
Leakage, FF                                    1.36 mW           1.36 mW
=============================================  ================  ================

Derivative with two ring RAMs
-----------------------------

``gaeta_ser_ring2`` is the block implemented again for the next accelerator, with each ring bank in
one ``fakeram7_256x256`` in place of four ``fakeram_256x64`` (the specification's section
Derivative with two ring RAMs). Its function is revision B's (STATUS.OVERRUN, STATE.REVISION reads
1), and it runs ``clk`` at 909 ps and ``hclk`` at 2.5 ns like the revisions. The chip takes it in
revision A's place: the outline, every pin's shape, layer and place, the pin order, the power grid,
the bumps and the supply pins are revision A's, and its mean clk arrival lies within 5 ps of
revision A's at SS and at FF. ``make signoff`` builds its hand-off views in ``build/ring2/handoff/``
with the same names as the revisions' (run signoff-thirteenth), and every figure below comes from
that run. The chip's constraints do not change.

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
clk    SS      200.0 to 260.0 ps    230.51 ps  232.8 ps           -2.29 ps
clk    FF      114.8 to 165.2 ps    141.66 ps  140.4 ps           +1.26 ps
hclk   SS      53.7 to 66.0 ps      59.86 ps   73.9 ps            -14.0 ps
hclk   FF      31.7 to 39.0 ps      35.27 ps   45.1 ps            -9.8 ps
=====  ======  ===================  =========  =================  ==========

The figures are on the reference of section Clocks, from ``make VARIANT=ring2 clock-table`` on the
derivative's hand-off in the build of run signoff-fourteenth, whose routed DEF is that of run
signoff-thirteenth, over 14,576 clk registers and 121 hclk registers. The stand-alone SDC files
name means of 230.50 ps and 141.69 ps for clk, and sign-off's clock check reads 230.51 ps and
141.66 ps. The latest clk register of the route stage's clock report is at 238.8 ps at SS and
152.0 ps at FF. The clk arrivals spread wider than revision A's (60.0 ps at SS against 56.2 ps,
50.4 ps at FF against 39.1 ps). The clk mean
is 2.30 ps early at SS, inside the 5 ps bar but nearer to it than the grade's 0.20 ps. Sign-off's
clock check found every port register within 11.7 ps of the mean at SS and 17.2 ps at FF (a
register of lane 0, early), where revision A's lie within 8.6 ps, and the timing models carry these
arrivals. The hclk tree arrives 14.0 ps earlier than revision A's at SS and 9.8 ps at FF. As for
the grade, only the clk arrival is held to revision A's, so an AHB output can leave about 10 ps
earlier at FF, which a chip that times its AHB fabric's hold to revision A must allow for.

The four timing models are compared with flat timing as revision A's are (section Model
comparison), with the same bars:

===========  ===================  ===================  ===================  ===================
Check        functional SS        functional FF        shift SS             shift FF
===========  ===================  ===================  ===================  ===================
setup        -0.43 to +1.02 ps    -0.49 to +0.51 ps    -0.86 to +1.02 ps    -1.71 to +0.51 ps
hold         -0.51 to +1.03 ps    -0.36 to +0.52 ps    -0.51 to +1.03 ps    -0.36 to +0.52 ps
===========  ===================  ===================  ===================  ===================

Against revision B, a chip that takes the derivative replaces every view: the GDS and all masks,
the netlists, the SPEF, the models, the stand-alone SDC files, the scan chain description and the
list of spares. The scan chains keep their ports, clocks and lengths (1,032 or 1,033 flops on clk,
58 and 59 on hclk) but follow the derivative's own clock tree, so revision B's scan patterns do not
fit it. The spare grid spans the whole core, since the ring pair leaves the north edge free beside
it: 56 groups of the same 19 cells (1,064 spare cells) on 8 by 7 points, the flops of group 03 on
hclk, and every logic cell within 19.0 um of a group. A fix works as in section Spare gates. Decap
fills 60.0% of the free row area, 8,825 um2 in 47,270 cells, about 140 pF by the estimate of
section Decoupling. The derivative's SLVT share is 5.35% of cells against 6.04%, and it has 69,642
placed instances against 68,963.

Power and leakage of the derivative are estimates as in section Power. The kit's view gives the
wide RAM the clock energy and leakage of the narrow one, so on the workload each wide ring RAM draws
about what one narrow RAM draws in revision B. Sign-off's figure for the RAMs adds a fixed power for
each RAM that the IR analysis assumes (12 mW for each wide ring RAM and 1 mW for each prefix RAM,
26 mW in all, as in revision B) to the instances' own power, and the logic is the rest:

=============================================  ================  ================
Figure                                         Derivative        Revision B
=============================================  ================  ================
Power on the workload, TT                      69.49 mW          88.71 mW
of which the RAMs                              38.64 mW          57.14 mW
of these, the ring RAM instances               6.45 mW (2)       24.94 mW (8)
of these, the prefix RAM instances             6.20 mW           6.20 mW
of these, the IR analysis's fixed RAM power    26 mW             26 mW
of which the logic                             30.85 mW          31.57 mW
of these, the clock network                    5.24 mW           5.67 mW
Idle, TT, sign-off's basis (section Power)     42.6 mW           61.4 mW
Leakage, TT, on the workload run               0.64 mW           1.42 mW
Leakage, SS                                    1.55 mW           2.34 mW
Leakage, FF                                    0.58 mW           1.36 mW
=============================================  ================  ================

The instance figures are the per-instance rows of sign-off's power report, and revision B's are
those of run signoff-twelfth. The RAMs' leakage is 0.52 mW at every corner (four RAMs of 128.9 uW),
against 1.29 mW for revision B's ten. A RAM four times as wide can be expected to draw more on each
access than its view says, so the RAM figures, and the total with them, are the least certain
figures of the derivative.

With the bumps and pads of section Supplies, the static drop on the workload was 2.08% on VDD and
2.42% on VSS (run signoff-thirteenth), against 2.53% and 2.14% for revision A and the
specification's 3%. The worst VDD point is at prefix RAM 0 (125.9, 54.9 um) and the worst VSS point
at a clock leaf buffer below bank 1 (167.8, 57.2 um).

Eight-lane derivative
---------------------

``gaeta_ser_lanes8`` is the block implemented again for the accelerator's full-rate part, with
eight encoder lanes (the specification's section Eight-lane derivative). Its function is revision
B's (STATUS.OVERRUN, STATE.REVISION reads 1), and it runs ``clk`` at 909 ps and ``hclk`` at 2.5 ns
with revision A's constraints and port budgets. It has an outline, pins, grid and clock tree of its
own, so the chip places it as a new block. ``make signoff`` builds its hand-off views in
``build/lanes8/handoff/`` with the same names as the revisions' (run signoff-fourteenth), and every
figure below comes from that run unless another is named.

==============  ==========================================================================
Item            Derivative
==============  ==========================================================================
Die             235.602 x 147.150 um, the core 1.08 um inside it
Ports           revision B's, with ``s_axis_tdata[511:0]`` and ``s_axis_tuser[127:0]``
Pins            west 643 on M4, east 324 on M4, south 132 on M5, 1,099 in all
Grid            revision A's straps and pitches on M8 and M9, VDD and VSS pins on M9
Views           the same files as revision A's, in ``build/lanes8/handoff/``
==============  ==========================================================================

The west edge holds the stream input from 2.03 to 98.94 um, three M4 tracks (0.144 um) apart or
more, and ``gaeta_ser_pins.csv`` gives the order of every pin. The pin placer chose the order for
short wires, so the lanes lie in bands from north to south, with their column ids and levels
spread over the lower half:

================================  =====  =================
Pins                              Count  From y to y (um)
================================  =====  =================
``s_axis_tdata`` lane 0 (0-63)    64     89.87 to 98.94
lane 1                            64     79.64 to 89.44
lane 2                            64     68.41 to 78.64
lane 3                            64     57.76 to 67.12
lane 4                            64     43.07 to 52.14
lane 5                            64     32.41 to 41.48
lane 6                            64     23.20 to 32.27
lane 7                            64     14.70 to 52.86
``s_axis_tuser``, all lanes       128    2.03 to 57.47
``s_axis_tvalid``                 1      57.61
``s_axis_tready``                 1      18.88
``s_axis_tlast``                  1      18.44
================================  =====  =================

The east edge holds ``m_axis_*`` from 48.97 to 95.48 um as in revision A's band, and the south edge
the AHB port, the clocks, resets and scan pins, with ``clk`` at the middle (x = 117.8 um) and
``hclk`` at x = 108.9 um. The hclk root buffer stands beside its pin, so the pin carries 2.6 fF.

=====  ======  ===================  ========
Clock  Corner  Earliest to latest   Mean
=====  ======  ===================  ========
clk    SS      210.9 to 274.1 ps    242.9 ps
clk    FF      124.3 to 162.8 ps    144.2 ps
hclk   SS      64.5 to 83.3 ps      74.2 ps
hclk   FF      40.8 to 54.5 ps      48.0 ps
=====  ======  ===================  ========

The figures are on the reference of section Clocks, from ``make VARIANT=lanes8 clock-table`` on the
hand-off, over 15,673 clk registers and 121 hclk registers. The part sits in another chip, so its
clk arrival is not held to revision A's: the column reader and the DMA must be balanced to 242.9 ps
at SS and 144.2 ps at FF. Sign-off's clock check found every port register within 11.5 ps of the clk
mean at SS. The clk insertion delay of the latest register in the route stage's clock report is
253.6 ps at SS and 149.0 ps at FF, under the specification's 350 ps.

The four timing models are compared with flat timing as revision A's are (section Model
comparison), with the same bars:

===========  ===================  ===================  ===================  ===================
Check        functional SS        functional FF        shift SS             shift FF
===========  ===================  ===================  ===================  ===================
setup        -0.52 to +1.08 ps    -0.49 to +0.55 ps    -0.83 to +1.08 ps    -1.71 to +0.55 ps
hold         -0.61 to +1.03 ps    -0.48 to +0.45 ps    -0.62 to +1.03 ps    -0.48 to +0.45 ps
===========  ===================  ===================  ===================  ===================

The scan chains keep revision A's ports and clocks, with 1,113 or 1,114 flops on each clk chain and
58 or 59 on each hclk chain. The spare grid is revision A's, 40 groups of the same 19 cells, with
every logic cell within 19.5 um of a group, and a fix works as in section Spare gates. Decap fills
60.0% of the free row area, 9,037 um2 in 50,243 cells, about 142 pF by the estimate of section
Decoupling. The SLVT share is 7.51% of cells, and there are 74,770 placed instances.

Power and leakage, estimates as in section Power:

=============================================  ================  ================
Figure                                         Derivative        Revision B
=============================================  ================  ================
Power on the workload, TT                      89.90 mW          88.71 mW
of which the RAMs                              57.14 mW          57.14 mW
of which the logic                             32.76 mW          31.57 mW
of these, the clock network                    5.76 mW           5.67 mW
Small-field window, TT, sign-off's basis       96.8 mW
of which the RAMs                              57.00 mW
of which the logic                             39.81 mW
of these, the clock network                    7.38 mW
Idle, TT, sign-off's basis (section Power)     61.4 mW           61.4 mW
Leakage, TT, on the workload run               1.44 mW           1.42 mW
Leakage, SS                                    2.51 mW           2.34 mW
Leakage, FF                                    1.37 mW           1.36 mW
=============================================  ================  ================

The workload keeps revision B's traffic, so the added lanes switch little on it, and the logic draws
3.8% more than revision B's. The workload figure therefore understates the part on the traffic it is
made for. On the small-field window, where all eight lanes carry a field every cycle, the static
timer gives 70.80 mW from the activity of the directed run on the routed netlist, 7.1 mW more than
the 63.68 mW that the same method gives for the whole workload run (sign-off reads 63.90 mW for that
run before the RAMs' fixed power). With the IR analysis's 26 mW of RAM power, as sign-off adds it,
that is about 96.8 mW, 4.2 mW above the power goal of 92.6 mW, which is set on the workload (run
power-budget). Of the 7.1 mW, 5.5 mW are registers and logic, in the lanes, the descriptor reads and
the scope stack's lane sums, and 1.6 mW the clock network, since the lanes' data gates stay open. With
bumps 40 um apart on the derivative's own grid, as in section Supplies, the static drop on the
workload was 2.10% on VDD and 2.32% on VSS, both at a prefix RAM, against the specification's 3%.

Power
-----

Every figure here is an estimate: the RAMs have a typical view only, and the kit's Liberty is the
only source of cell power.

=============================================  ================  ================  =============
Figure                                         Revision A        Revision B        Source
=============================================  ================  ================  =============
Power on the workload, TT (0.7 V, 25 C)        88.71 mW          88.71 mW          sign-off
of which the RAMs                              57.14 mW          57.14 mW          sign-off
of which the clock network                     5.67 mW           5.67 mW           sign-off
Leakage, TT, on the workload run               1.42 mW           1.42 mW           sign-off
Leakage, SS (0.63 V, 100 C)                    2.34 mW           2.34 mW           hand-off
Leakage, FF (0.77 V, 0 C)                      1.36 mW           1.36 mW           hand-off
=============================================  ================  ================  =============

Sign-off's power check times the routed netlist at TT with the activity of the bench's workload
run (``test=workload``) at the functional clock periods (run signoff-eleventh). The leakage at SS
and FF is the static timer's power report on the routed netlist and SPEF at that corner alone
(``flow/handoff_leakage.tcl``, files ``leakage_ss.txt`` and ``leakage_ff.txt`` in the hand-off's
work folder); it needs no activity. The RAMs' typical views give 1.29 mW of leakage at every
corner, most of the total. The decap cells have no Liberty view and are left out; their leakage
is below 1 uW.

Idle power
~~~~~~~~~~

With both clocks running at their functional periods, after reset and the descriptor table's
configuration, and with no traffic, each level draws the figures below (run power-budget, TT). They
are estimates for the chip's budget and carry no goal. The static timer reads the clock network's
activity from the quiet spans of the bench's directed run on the routed netlist and holds every data
input, so each clock gate runs as the design leaves it when idle (``make power-budget``). The kit's
RAM views charge their energy on every clock edge whatever the enables, so the RAMs draw in idle
what they draw on the workload. The last column adds the IR analysis's fixed RAM power (26 mW at
every level), as sign-off's workload figure does.

==================  ===========  ==============  ===========  ===========  ==================
Level               RAMs         Clock network   The rest     Total        Sign-off's basis
==================  ===========  ==============  ===========  ===========  ==================
Revision A and B    30.88 mW     2.22 mW         2.28 mW      35.38 mW     61.4 mW
1.2 GHz grade       33.58 mW     2.25 mW         2.48 mW      38.31 mW     64.3 mW
Two-RAM derivative  12.35 mW     1.87 mW         2.34 mW      16.56 mW     42.6 mW
Eight-lane          30.88 mW     2.18 mW         2.36 mW      35.42 mW     61.4 mW
==================  ===========  ==============  ===========  ===========  ==================

The ten RAMs alone draw 30.88 mW in idle, a third of revision A's 88.71 mW on the workload and 87%
of its idle figure. In
idle, 24 of revision A's 168 clock gates stay open: the lanes' and the level tracker's control
gates, the descriptor table's control gate and seven of the splice's gates, whose enables follow
the front end's advance rather than a valid beat. With every gate open the idle figures would be
10.7 to 12.1 mW higher (the timer's clock-only estimate, in the run record).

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
- The timing models were compared port by port with flat timing of the routed netlist in the
  context of section Model comparison, at a clock slew of 20 ps and two wire loads. Other points of
  their tables rest on the timer's measurements at those points and on interpolation between them,
  and were not compared with flat timing.
- The models and the comparison use the static timer that sign-off uses. Another timer may read
  the early clock-to-output arcs, which are told apart only by their ``sdf_cond``, as one arc.
- The IR figures assume the bump and pad feed given above. Electromigration was not checked, as
  the kit gives no current limits.
- The timing of the block inside a chip, with the chip's own clock tree and wires, is for the
  chip's flat timing run. The block's hold slack at FF is 8.4 ps (run signoff-ninth), and a
  flat run that reads a few ps less at the block's ports or registers should be expected.
- The deck checked a fifth of the die's 10 um windows, drawn at random, in each sign-off run.
- No dynamic drop analysis was run with the decap. The decap's capacitance and leakage are
  estimates from the kit's transistor models.
- Equivalence is proved four times, each over a different pair and with its own limits:

  * sign-off's equiv check compares the routed netlist with the synthesized netlist (the patched
    RTL's, for revision B): the same port bits, and every output (358), every register's next
    state, clock and reset (14,580) and every RAM input (674) proved equal, with ``scan_en`` at 0
    and without the scan outputs (run signoff-eleventh).
  * sign-off's rtl check compares the routed netlist with the RTL, with ``scan_en`` at 0 and without
    the scan outputs, and proves all other outputs, RAM inputs, clocks and resets and 14,562 of
    14,577 registers' next states. Fifteen register bits,
    ``u_egress.head_bytes`` and ``u_egress.spare_bytes`` bits 0 to 4 and ``u_level_track.e1_steps``
    bits 0 and 2 to 5, rest on 64 random runs of 20,000 cycles with no difference. Their next states
    are sums of many small terms (the count of the 32 TKEEP bits and the step count over the lanes),
    which synthesis builds as adder trees of another shape, and the comparison's SAT sweep left them
    undecided within its conflict limit (run signoff-eleventh). The same held in releases 1.0 to 1.3.
    The eight-lane derivative's check leaves 15 of its 15,701 registers' next states to the same
    random runs, from ``u_egress.head_bytes`` on (run lanes8-closure).
  * ``make equiv`` (and CI) compares the placed netlist, before the clock tree and routing, with
    the RTL, with ``scan_en`` held at 0 and the scan outputs left out, on both clocks with the rule
    on glitches and crossings off. It proves functional mode only, and says nothing of the
    routed netlist or of scan.
  * ``make equiv-cts`` compares the clock tree stage's netlist, after the tree, the hold buffers and
    the chain restitch, with the RTL in the same way, and global routing waits for its pass at every
    level that builds a tree (run restitch-proof). It does not see the repair after routing, the
    decap or the fill, and CI does not run it.

  None of the four proves the scan paths; the scan shift simulation of every chain on the routed
  netlist stands in for them.
  For the 1.2 GHz grade the same hold (run signoff-twelfth): the equiv check proves all 14,581
  registers against the grade's synthesized netlist, the rtl check leaves 15 register bits to the
  random runs, and ``make equiv`` proves the grade's placed netlist against revision B's RTL.
  ``make equiv-cts`` proves the clock tree netlists of revision A and of the grade as released
  (run restitch-proof). In one trial of the grade the chain restitch rewired shared repair buffers,
  which sign-off's checks caught then (run fast-closure) and ``make equiv-cts`` now stops before
  routing.
  For the derivative the same hold (run signoff-thirteenth): the equiv check proves all 14,581
  registers and 608 RAM inputs against its synthesized netlist, the rtl check proves 14,563 of
  14,578 registers' next states and leaves the same 15 bits to the random runs, and ``make equiv``
  and ``make equiv-cts`` prove its placed and clock tree netlists against its own RTL, revision B's
  with the ring patch.
- The grade's mean clk arrival is held to revision A's on placement estimates right after its
  tree and checked on the hand-off at both corners; no check holds its hclk arrival to revision
  A's, and it is 15 ps earlier at SS.
- The derivative's mean clk arrival is held to revision A's in the same way, on targets that add
  the fall from the tree to the routes measured on its own earlier layouts (run ring2-closure), and
  checked on the hand-off. Its hclk arrival is 14.0 ps earlier than revision A's at SS, which no
  check holds, and its earliest and latest arrivals were not measured.
- The derivative's RAM power, in the power figure and in the IR analysis, rests on the kit's view
  of the wide RAM, which gives it the narrow RAM's clock energy and leakage.
