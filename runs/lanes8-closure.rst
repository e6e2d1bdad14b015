lanes8-closure: the eight-lane derivative from its first route to its first sign-off
=====================================================================================

The trial's routability-driven placement (run lanes8-trial) was routed with revision A's clock tree,
hold, routing, spare, decap and fill stages (``make VARIANT=lanes8 gds``, commit 461d559). Timing
never needed a fix. Two other things did: the timing model's comparison with flat timing, and the
cell area goal, which stays open.

First route
-----------

=====================================  ===============
Figure                                 First route
=====================================  ===============
Setup, SS, router's extraction         +22.3 ps
Hold, SS and FF                        +30.7 ps, +12.0 ps
Router violations                      0
Cell area, placed instances            11,991 um2, 74,778
=====================================  ===============

The hand-off then failed its model comparison (``make VARIANT=lanes8 handoff``)::

    check: func_ss: high ahb_addr[0] setup: flat 916.25, model 918.93, 2.68 ps optimistic
    check: func_ss: low ahb_rdata[19] hold: flat 67.26, model 69.35, 2.08 ps optimistic
    check: func_ss: 180 port checks outside the bar (more than 5.0 ps from flat or 2.0 ps optimistic)
    check: func_ff: 67 port checks outside the bar (more than 5.0 ps from flat or 2.0 ps optimistic)

Every port outside the bar was on hclk (the AHB ports, ``hresetn`` and scan chains 14 and 15),
setup and output hold 2.1 to 2.7 ps optimistic, input hold as much pessimistic: the model's hclk
arrived about 2 ps later than flat timing's. The model gave ``hclk`` a pin capacitance of 6.11 fF
against 3.69 fF in revision A. The tree builder had put the hclk root buffer at the middle of the
AHB slave's registers, 20.4 um from the pin (revision A's stands 3.6 um from it), and the pin drove
that wire alone. Flat timing sees the wire's resistance between the chip's driver and its load,
while the model can only lump it into the pin. The fix moves each root buffer that a setting names
beside its clock pin after the tree is built (``ROOT_AT_PIN`` = hclk, commit 12f0fd2), and detailed
placement legalizes it. The pin capacitance fell to 2.62 fF, and every port came within the bar:

===========  ===================  ===================  ===================  ===================
Check        functional SS        functional FF        shift SS             shift FF
===========  ===================  ===================  ===================  ===================
setup        -0.52 to +1.08 ps    -0.49 to +0.55 ps    -0.83 to +1.08 ps    -1.71 to +0.55 ps
hold         -0.61 to +1.03 ps    -0.48 to +0.45 ps    -0.62 to +1.03 ps    -0.48 to +0.45 ps
===========  ===================  ===================  ===================  ===================

The route after the fix read setup +23.5 ps, hold +30.0 ps at SS and +12.1 ps at FF, with no router
violations. The hand-off took 19 minutes, and every own check passed: start utilization 50.04%,
SLVT 7.51%, clk insertion 253.6 ps at SS and 149.0 ps at FF, 74,770 placed instances (goal 75,400),
74 hold buffers serving only scan inputs, 40 spare groups with every logic cell within 19.5 um of
one, decap on 60.0% of the free row area, the chains, the rule report (0 shapes on reserved tracks,
43.4 um of trunk wire off M5 to M7, all within 0.10 um of a pin), the scan shift simulation and the
four-state simulation.

First sign-off
--------------

``signoff run signoff/gaeta_ser_lanes8.toml -j 8`` on that layout, with the small-field window in
the bench, took 26.4 minutes and ended in SIGNOFF FAIL with 27 checks passed::

    FAIL  goals        6 of 7 items passed, 0 s
            fail cell_area_um2: 11983 (at most 11750)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gaeta_ser_lanes8: run once with --record, and commit it

The record check needs a run with ``--record``, which ``make signoff`` gives. The other goals passed:
89.90 mW against 92.6 mW, 74,770 placed instances against 75,400, a die of 34,669 um2, 32,000 bytes
per 1,000 cycles on the workload and on the small-field window, clk latency 242.9 ps. Setup was
+27.2 ps at SS, hold +25.9 ps at SS and +8.7 ps at FF, scan shift setup +733.6 ps, IR drop 2.10% on
VDD and 2.32% on VSS, mutants 26 of 30 and 20 of 20, coverage 99.6% of lines and 99.3% of branches.

Cell area
---------

The goal is revision B's 11,200 um2 times the growth of the synthesized area, which counts the RAMs
(1.04918), so 11,750 um2. The cell area by stage, counted from each stage's DEF with the kit's
LEF sizes as sign-off counts it:

=================================  ==========  ===========  ==============================
Stage                              Derivative  Revision A   What it adds
=================================  ==========  ===========  ==============================
Scan netlist (flops at scan size)  11,142.5    10,287.9
Global placement                   11,441.5                 3,517 buffers of the placer
Placement repair                   11,506.6                 port and repair buffers
Detailed placement                 11,593.5                 760 spare cells
Clock tree and its repair          11,965.5                 1,092 clock buffers, 2,165 hold
                                                            buffers, 524 more repair buffers
Routed                             11,983.5    11,042.4     hold buffers on the global routes
=================================  ==========  ===========  ==============================

The layout adds 7.5% to the scan netlist, as it adds 7.3% in revision A. The scan netlist alone
holds 94.8% of the goal. Four attempts were made to reach it, each run to the router from the same
floorplan:

=================================================  ==========  =========  ==============
Attempt                                            Cell area   Instances  Setup, router
=================================================  ==========  =========  ==============
The signed layout (synthesis at medium effort)     11,983.5    74,770     +23.5 ps
1. Slack beyond 10 or 40 ps given back for area    no change   no change  no change
   after the placement repair
2. Synthesis at high effort                        11,918.6    73,865     +14.6 ps
3. Synthesis at high effort for area               11,944.1    73,847     +18.2 ps
4. The placer leaves the netlist to the repair     12,007.8    74,610     +24.6 ps
   (medium; at high effort 11,940.2)
=================================================  ==========  =========  ==============

The first attempt found nothing to give: the setup repair already ends with a pass that sizes all
cells together for slack and area, which had sized 1,538 cells down. Synthesis at high effort gave
0.6% less area and 8 ps less setup margin. With area weighed above speed it gave more area. When the
placer left the netlist alone, the repair after it put back what the placer had added. The best
figure, 11,918.6 um2, still misses by 169 um2, and the signed layout keeps medium effort, the script
of the synthesis pair, and its margin. The goal stays in ``signoff/pending`` with its figure and
cause. Counted without the RAMs, synthesis grew the standard cells by 1.07919, which would give a
goal of 12,087 um2, and the layout would meet it. The goal was left as derived.

Corrected goal
--------------

The attempts above were judged against 11,750 um2. That goal was wrong, not missed: the cell area
figure counts standard cells alone, while the goal scaled revision B's 11,200 um2 by the growth of
the synthesized area with the ten RAMs (1.04918), whose 5,654 um2 of synthesized area is the same at
both lane counts. Scaled by the standard cells' own growth in the pair (9,997.9 / 9,264.2 um2 =
1.07919), the goal is 12,086 um2, rounded down, and the signed layout's 11,983 um2 meets it by
103 um2 (design review row L6). The layout was not changed for it: run signoff-fifteenth signs the
same routed DEF off against the corrected goal.
