signoff-eighth: SIGNOFF PASS with the scan-only hold buffers recovered
=====================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` rebuilt the design from an empty build folder at
commit 9354d6e. Against release 1.0 it stitches the scan chains again in clock tree order after
the tree is built, frees the kit's hold buffer cells for hold repair from the tree on, and adds
the goals of release 1.1 to the sign-off configuration (run record hold-paths gives the causes).
The RTL, constraints, outline, derates, uncertainties and the 12 ps hold repair margin are those
of 1.0. The layout reached GDS, the hand-off views were written and read back, every own check
passed, and the sign-off command passed every check that applies, the five goals included:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The check lines, goal items and own steps are in ``signoff-eighth-report.txt``, and the run wrote
its figures to ``signoff.csv``. The pending list was empty. The scan shift simulation passed on the
routed netlist with the chain list of the tree-order stitch.

================================  =======================  =======================  ==============
Figure                            signoff-seventh (1.0)    signoff-eighth           Limit or goal
================================  =======================  =======================  ==============
Setup slack, func, SS             +38.2 ps                 +38.3 ps                 >= 0
Hold slack, func, FF / SS         +9.6 / +22.8 ps          +10.4 / +24.1 ps         >= 0
Setup / hold slack, shift         +737.2 / +9.6 ps         +741.0 / +10.4 ps        >= 0
clk mean arrival, SS / FF         256.8 / 154.9 ps         257.4 / 155.2 ps
clk insertion, latest register    263.4 SS, 159.6 FF ps    263.2 SS, 159.6 FF ps    <= 350 ps
Clock skew, port skew             23.3 ps, 7.0 ps          24.4 ps, 16.5 ps         port 45.5 ps
Clock pin slew                    30.3 ps                  30.3 ps                  60 ps
Static IR drop, VDD / VSS         2.53% / 2.10%            2.52% / 2.23%            3%
DRC markers beyond stock          0                        0                        0
Router violations                 0                        0                        0
Reserved-track shapes             0                        0                        0
Trunk wire off M5 to M7           38.1 um                  37.9 um, within 0.1 um of a pin
Pin-dense cells padded            41,502                   41,612, none without
SLVT share                        5.13%                    5.88%                    25%
Start utilization, placed         49.94%, 53.73%           49.94%, 51.99%           50% at start
Mutants caught, all / control     86.7% / 95%              86.7% / 95%              85%, 70%
Lines and branches covered        99.0%, 98.9%             99.0%, 98.9%             90%
Power (workload)                  89.5 mW                  88.3 mW                  goal < 89.5
Cell area                         11,508 um2               10,948 um2               goal 11,200
Placed cells                      74,877                   67,993                   goal 70,000
Hold buffers                      9,541                    2,410
Hold buffers, scan inputs only    5,070                    77                       goal 500
Wire length                       515 mm                   525 mm
Die area                          33,004 um2               33,004 um2               33,005 um2
================================  =======================  =======================  ==============

The chains in tree order are 19 mm longer by distance, and the routed wire grew by 10.7 mm, since
the hold buffer chains that left had wire of their own. Power fell by 1.2 mW, of which 1.0 mW is internal
power of the cells that left. Setup and the insertion delay stayed within 0.6 ps.

The port skew rose from 7.0 to 16.5 ps at FF because the chain ends are port registers (through
``scan_in`` and ``scan_out``), and one of the new ends, ``u_ring.g_bank[1].data_register[126]``,
has an early clock. It is within the bar of 45.5 ps (5% of the clk period).

The remaining 2,333 hold buffers serve data inputs: about 970 the ingest registers behind the
stream input ports and about 810 the RAM inputs, for the reasons in run record hold-paths. The
stand-alone constraint files read the worst output path 10.1 ps (setup) and 10.8 ps (hold) more
pessimistic than sign-off in functional mode at SS, and 5.8 ps and 9.1 ps at FF, since they lose
the common clock path credit.

The RTL comparison proves 44,748 of its 44,763 compare points. Fifteen register bits rest on 64
random runs of 20,000 cycles without a difference: ``u_egress.head_bytes[0:4]``,
``u_egress.spare_bytes[0:4]`` and ``u_level_track.e1_steps`` bits 0 and 2 to 5. Both are sums of
many one-bit or small terms (the count of the 32 TKEEP bits, and the step count over the six
lanes), whose adder trees synthesis builds in another shape, and the comparison's SAT sweep left
them undecided within its conflict limit. The same note stood in release 1.0. The deck ran on 69
of the die's 345 windows, as in every run.
