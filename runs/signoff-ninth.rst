signoff-ninth: SIGNOFF PASS with spare gates and decap
======================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` rebuilt the design from an empty build folder at
commit df7fbf1. Against release 1.1 (run signoff-eighth) it adds 40 groups of spare gates after
placement repair and decap cells in the free row sites before detailed routing, and the sign-off
configuration gains a goal on the mean clk arrival. The RTL, constraints, outline, derates,
uncertainties and the 12 ps hold repair margin are those of 1.1. The layout reached GDS, the
hand-off views (now with the list of spares) were written and read back, every own check passed,
the new spare, decap and chain checks among them, and the sign-off command passed every check
that applies, with its six goals:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The check lines, goal items and own steps are in ``signoff-ninth-report.txt``, and the run wrote
its figures to ``signoff.csv``. The pending list was empty. The structure, equivalence, RTL and
crossing checks passed with the spares in the netlist and needed no entry: the spare flops have
constant inputs and no load, and nothing reads the spare outputs.

================================  =======================  =======================  ==============
Figure                            signoff-eighth (1.1)     signoff-ninth            Limit or goal
================================  =======================  =======================  ==============
Setup slack, func, SS             +38.3 ps                 +44.4 ps                 >= 0
Hold slack, func, FF / SS         +10.4 / +24.1 ps         +8.4 / +26.5 ps          >= 0
Setup / hold slack, shift         +741.0 / +10.4 ps        +739.1 / +8.4 ps         >= 0
clk mean arrival, SS / FF         257.4 / 155.2 ps         232.8 / 140.4 ps         goal 350 ps
clk insertion, latest register    263.2 SS, 159.6 FF ps    238.8 SS, 146.7 FF ps    <= 350 ps
Clock skew, port skew             24.4 ps, 16.5 ps         17.1 ps, 8.6 ps          port 45.5 ps
Clock pin slew                    30.3 ps                  30.3 ps                  60 ps
Static IR drop, VDD / VSS         2.52% / 2.23%            2.53% / 2.14%            3%
DRC markers beyond stock          0                        0                        0
Router violations                 0                        0                        0
Reserved-track shapes             0                        0                        0
Trunk wire off M5 to M7           37.9 um                  47.2 um                  pin access only
Pin-dense cells padded            41,612, none without     41,582, none without
SLVT share                        5.88%                    6.04%                    25%
Mutants caught, all / control     86.7% / 95%              86.7% / 95%              85%, 70%
Lines and branches covered        99.0%, 98.9%             99.0%, 98.9%             90%
Power (workload)                  88.3 mW                  88.7 mW                  goal < 89.5
Clock power                       5.41 mW                  5.67 mW
Cell area                         10,948 um2               11,042 um2               goal 11,200
Placed cells                      67,993                   68,963                   goal 70,000
Spare groups, spare cells         none                     40, 760                  30 groups
Worst distance to a whole group                            19.0 um (mean 10.1 um)   20 um
Decap share of free row area      none                     60.0% (8,617 um2)        40%
Decap capacitance (estimate)                               136.3 pF at TT
Hold buffers, scan inputs only    77 of 2,410              83 of 2,421              goal 500
Wire length                       525 mm                   526 mm
Die area                          33,004 um2               33,004 um2               33,005 um2
================================  =======================  =======================  ==============

The spares cost 87 um2 of the 94 um2 of added cell area and 760 of the 970 added instances. The
other 210 instances, 11 of them hold buffers, came with a different clock tree. With 80 more sinks
(78 spare flops on clk and 2 on hclk) the tree builder clustered the leaves anew, and its mean
arrival fell by 25 ps at SS. Setup gained 6 ps. Clock power rose by 0.26 mW, and the total power by
0.40 mW, which leaves 0.78 mW to the goal. The clock trunk wire off M5 to M7 grew from 37.9 to
47.2 um, all of it within 0.12 um of a pin.

Hold at FF fell from 10.4 to 8.4 ps. The worst path now ends at ``addr_in[5]`` of
``u_ring.g_bank[0].g_slice[2].u_ram.u_ram``, a RAM input that asks 50 ps of hold in its typical
view. The router's extraction read that path at the 12 ps repair margin, and sign-off reads it
3.7 ps lower, as in earlier runs. The margin was left as it is, since it is one of the items that
this release keeps.

Picture ``spares-decap.png`` shows the groups and the decap. Decap fills the bins with the
highest estimated power first, which leaves free rows chiefly in the empty south-east corner, in
the channel west of the first ring pair (groups 32 and 36) and in patches along the west edge.

What failed on the way
----------------------

The first layout with decap ended with FF hold at 5.9 ps in the router's own report. The repair
on extracted wires had inserted 50 hold buffers and then undone its round:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 11 sites (0.59x0.27 um) at (106.87, 1.62) um between decap_36360 and hold9725
   [WARNING RCX-0913] Round 1 failed: DPL-0002

The repair takes spacer cells out of the sites that its buffers need and lays the ones already
placed into what remains. With decap alone placed, those were widths of 4 to 22 sites, all even,
and a gap of 11 sites could not be filled. The decap stage now fills the ends of its gaps that are
too narrow for a decap with the flow's fillers at once, each in the threshold flavour of the cell
on its left (a second attempt with L fillers alone stopped on ``DPL-0050 No fillers found for
SLVTN``). With that the repair kept both rounds and FF hold reached 12.1 ps in its report.

The first group layout put scan flops over the M2 pads of the grid's via stacks under the M8
straps, and detailed placement failed its blocked-layer check on 12 of them. The spare stage now
keeps every group off those pads.

Not checked
-----------

No metal-only fix was made with the spare cells, and no dynamic drop analysis was run with the
decap. The decap's capacitance and leakage come from circuit simulation of the kit's cells and
are estimates (specification, section Decoupling).
