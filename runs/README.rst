Gaeta-SER runs
==============

Every run that decided something is listed here, with a short record beside it. Figures are at
the slow corner (SS, 0.63 V, 100 C) with the functional constraints. Before the clock tree,
clocks are ideal and wires are placement estimates. "Cells" counts every standard cell but taps,
decap and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-lanes
     - 67f3865
     - synthesis at LANES 8, 7 and 6
     - -95 (estimate, LANES 6)
     - 
     - not run
     - 
     - 
     - 14,939 um2 of cells, 61,065 cells (LANES 6)
     - `synth-lanes.rst <synth-lanes.rst>`_
   * - place-grid
     - 67f3865
     - power grid stage failed (PSM-0069)
     - 
     - 
     - 
     - 
     - 
     - die 230 x 144 um
     - `place-grid.rst <place-grid.rst>`_
   * - place-first
     - 9b54558
     - detailed placement
     - -57.5
     - -742.7
     - not run
     - not run
     - not run
     - 65,506 cells, 51.6% placed
     - `place-first.rst <place-first.rst>`_
   * - place-repair
     - 47b7406
     - detailed placement
     - +53.8
     - 0
     - not run
     - not run
     - not run
     - 64,915 cells, 10,706 um2
     - `place-repair.rst <place-repair.rst>`_
   * - route-first
     - cc73f15
     - GDS and whole sign-off
     - +25.9 (sign-off)
     - 0
     - +3.0 FF
     - 5 tracks, none short
     - 0
     - 70,975 cells, 53% utilization
     - `signoff-first.rst <signoff-first.rst>`_
   * - signoff-second
     - 80ab483
     - GDS and whole sign-off
     - +30.7 (sign-off)
     - 0
     - +3.8 FF
     - 5 tracks, none short
     - 0
     - 71,068 cells, 53.2% utilization
     - `signoff-second.rst <signoff-second.rst>`_
   * - ir-bumps
     - 75005ec
     - power and IR only
     - 
     - 
     - 
     - 
     - 0 router
     - 2.48% VDD, 2.17% VSS
     - `ir-bumps.rst <ir-bumps.rst>`_
   * - signoff-third
     - 75005ec
     - make signoff, whole sign-off
     - +35.7 (sign-off)
     - 0
     - +3.9 FF
     - none short
     - 30 (M8.S.4)
     - 70,723 cells, 53.1% utilization
     - `signoff-third.rst <signoff-third.rst>`_
   * - hooks-rerun
     - 27cfd24
     - GDS, before and after the layout hooks
     - +30.2 (router's extraction)
     - 0
     - +5.1 FF (router's extraction)
     - 
     - 0 router
     - every stage's DEF and the GDS unchanged
     - `hooks-rerun.rst <hooks-rerun.rst>`_
   * - pdn-tabs
     - a0627e9
     - GDS; grid, routing, power, IR and DRC checks
     - +30.3 (router's extraction)
     - 0
     - +5.0 FF (router's extraction)
     - 
     - 0 (three window draws)
     - 2.53% VDD, 2.23% VSS drop
     - `pdn-tabs.rst <pdn-tabs.rst>`_
   * - signoff-fourth
     - c852c43
     - make signoff, whole sign-off
     - +37.4 (sign-off)
     - 0
     - +3.1 FF
     - none short
     - 0
     - 70,737 cells, 53.1% utilization
     - `signoff-fourth.rst <signoff-fourth.rst>`_
   * - bench-splice
     - 3f9beb2 to 8e83cf2
     - RTL bench, mutants, coverage, placement
     - +20.9 (placed estimate)
     - 0
     - not run
     - 
     - 
     - 60,775 cells synthesized
     - `bench-splice.rst <bench-splice.rst>`_
   * - signoff-fifth
     - 8e83cf2
     - make signoff, whole sign-off
     - +38.1 (sign-off)
     - 0
     - +3.5 FF
     - none short
     - 0
     - 60,765 cells synthesized
     - `signoff-fifth.rst <signoff-fifth.rst>`_
   * - signoff-sixth
     - b9cd0e4
     - make signoff, SIGNOFF PASS
     - +38.5 (sign-off)
     - 0
     - +2.1 FF
     - none short
     - 0
     - 71,086 cells, 53.2% utilization
     - `signoff-sixth.rst <signoff-sixth.rst>`_
   * - release-first
     - b98b95c
     - sign-off with the release bars, on the signoff-sixth build
     - +38.5 (sign-off)
     - 0
     - +2.1 FF
     - none short
     - 0
     - 71,086 cells, 53.2% utilization
     - `release-first.rst <release-first.rst>`_
   * - signoff-seventh
     - 46ec5eb
     - make signoff with a 12 ps hold margin, SIGNOFF PASS
     - +38.2 (sign-off)
     - 0
     - +9.6 FF
     - none short
     - 0
     - 74,877 cells, 53.7% utilization
     - `signoff-seventh.rst <signoff-seventh.rst>`_
   * - release-1.0
     - 5f71c94
     - sign-off with the release bars, on the signoff-seventh build
     - +38.2 (sign-off)
     - 0
     - +9.6 FF
     - none short
     - 0
     - 74,877 cells, 53.7% utilization
     - `release-1.0.rst <release-1.0.rst>`_
   * - hold-paths
     - f4b2006, on the 1.0 placement
     - clock tree before hold repair, both modes; trial routes
     - +31.4 (router's extraction, tree-order chains and hold cells)
     - 0
     - 6,705 FF endpoints under 12 ps before repair, 1,926 in tree order
     - 
     - 
     - 9,541 hold buffers in 1.0, 2,410 in the trial
     - `hold-paths.rst <hold-paths.rst>`_
   * - signoff-eighth
     - 9354d6e
     - make signoff with tree-order chains and hold cells, SIGNOFF PASS
     - +38.3 (sign-off)
     - 0
     - +10.4 FF
     - none short
     - 0
     - 67,993 cells, 10,948 um2, 52.0% utilization
     - `signoff-eighth.rst <signoff-eighth.rst>`_
   * - release-1.1
     - 645a02f
     - sign-off with the release bars, on the signoff-eighth build
     - +38.3 (sign-off)
     - 0
     - +10.4 FF
     - none short
     - 0
     - 67,993 cells, 10,948 um2, 52.0% utilization
     - `release-1.1.rst <release-1.1.rst>`_
   * - signoff-ninth
     - df7fbf1
     - make signoff from an empty build folder: GDS, hand-off views, own checks, SIGNOFF PASS
     - +44.4 (sign-off)
     - 0
     - +8.4 FF
     - none short
     - 0
     - 68,963 cells (760 spares), 11,042 um2, 52.3% utilization; decap on 60% of the free rows
     - `signoff-ninth.rst <signoff-ninth.rst>`_
   * - release-1.2
     - 232bcef
     - sign-off with the release bars, on the signoff-ninth build
     - +44.4 (sign-off)
     - 0
     - +8.4 FF
     - none short
     - 0
     - 68,963 cells (760 spares), 11,042 um2, 52.3% utilization; decap on 60% of the free rows
     - `release-1.2.rst <release-1.2.rst>`_
   * - eco-trials
     - d06027b, 61bac5b
     - revision B's ECO stage and its frozen, equivalence and RTL checks, three trials
     - 
     - 
     - 
     - 
     - 0 router violations
     - 19 spare cells, 45 nets changed
     - `eco-trials.rst <eco-trials.rst>`_
   * - signoff-tenth
     - 4174a3b
     - make signoff from an empty build folder: revision A and revision B (ECO), SIGNOFF PASS for both
     - +44.4 (sign-off, both)
     - 0
     - +8.4 FF (both)
     - none short
     - 0
     - 68,963 cells, 11,042 um2 in both; revision B changes 45 nets on M2 to M5
     - `signoff-tenth.rst <signoff-tenth.rst>`_
   * - release-1.3
     - 96adbd7
     - sign-off with the release bars on both revisions, on the signoff-tenth build
     - +44.4 (sign-off, both)
     - 0
     - +8.4 FF (both)
     - none short
     - 0
     - 68,963 cells, 11,042 um2 in both; revision B changes 45 nets on M2 to M5
     - `release-1.3.rst <release-1.3.rst>`_
   * - handoff-extraction
     - 4174a3b build, then f55c56b
     - trials of the hand-off's extraction and timing models on the signoff-tenth build
     - 
     - 
     - 
     - 
     - 
     - hand-off SPEF equal to sign-off's; models within 1.5 ps of flat
     - `handoff-extraction.rst <handoff-extraction.rst>`_
   * - signoff-eleventh
     - 1717942
     - make signoff from an empty build folder: revision A and revision B (ECO) with the hand-off of release 1.4, SIGNOFF PASS for both
     - +44.4 (sign-off, both)
     - 0
     - +8.4 FF (both)
     - none short
     - 0
     - 68,963 cells, 11,042 um2 in both; every timing model within 1.72 ps of flat
     - `signoff-eleventh.rst <signoff-eleventh.rst>`_
   * - release-1.4
     - 38c5c28
     - sign-off with the release bars on both revisions, on the signoff-eleventh build
     - +44.4 (sign-off, both)
     - 0
     - +8.4 FF (both)
     - none short
     - 0
     - 68,963 cells, 11,042 um2 in both
     - `release-1.4.rst <release-1.4.rst>`_
   * - fast-trial
     - d6b63e9
     - the 1.2 GHz grade's first synthesis and placement at 833 ps, path classes against revision A
     - -7.3 (placement estimate)
     - -7.7
     - not run
     - 
     - 
     - 61,130 cells, 14,928 um2 synthesized; start utilization 50.09%
     - `fast-trial.rst <fast-trial.rst>`_
   * - fast-closure
     - d6b63e9 to c19c64d
     - the grade from its first route to sign-off: tree buffers, synthesis effort, useful skew, revision A's pins, tree choice and root trim, restitch fix
     - -6.8 (sign-off, step 2) to +5.8 (sign-off, step 4)
     - -11.7 to 0
     - +8.05 FF (step 4)
     - none short
     - 0
     - 70,295 cells (step 7)
     - `fast-closure.rst <fast-closure.rst>`_
   * - signoff-twelfth
     - ce2eb97
     - make signoff from an empty build folder: revision A, revision B (ECO) and the 1.2 GHz grade, SIGNOFF PASS for all three
     - +44.4 (A, B), +18.6 (grade, 833 ps)
     - 0
     - +8.4 FF (A, B), +10.1 FF (grade)
     - none short
     - 0
     - 68,963 cells, 11,042 um2 (A, B); 70,496 cells, 11,162 um2 (grade); grade's clk arrival 0.20 and 0.80 ps from revision A's
     - `signoff-twelfth.rst <signoff-twelfth.rst>`_
   * - release-1.5
     - 119b52c
     - sign-off with the release bars on revision A, revision B and the grade, on the signoff-twelfth build
     - +44.4 (A, B), +18.6 (grade)
     - 0
     - +8.4 FF (A, B), +10.1 FF (grade)
     - none short
     - 0
     - 68,963 cells, 11,042 um2 (A, B); 70,496 cells, 11,162 um2 (grade)
     - `release-1.5.rst <release-1.5.rst>`_
   * - ring2-trial
     - b5c460e, scripts of c402219 and 72e4e9e
     - the derivative with two ring RAMs: first synthesis, floorplan with the ring pair, placement and global route; path classes against revision A and the channel's congestion map
     - +21.7 (placement estimate)
     - 0
     - +12.0 FF (global route)
     - none after three congestion passes (5,563 tracks at first)
     -
     - 61,033 cells, 14,906 um2 synthesized; start utilization 49.92%; channel at 58.5% of its M3 tracks
     - `ring2-trial.rst <ring2-trial.rst>`_
   * - restitch-proof
     - ccb28db to 7b4e48e, on the release 1.5 builds
     - equivalence of the clock tree stage's netlist with the RTL on revision A's and the grade's trees, and on the grade's tree with the restitch before its fix
     -
     -
     -
     -
     -
     - equal in 13.4 s (A) and 15.5 s (grade); not equal with the old restitch, 14,111 points differing, global route not started
     - `restitch-proof.rst <restitch-proof.rst>`_
   * - ring2-closure
     - add35e1 to 02e2589
     - the derivative from its first route to sign-off: spare grid over the whole core, SLVT root trim and corrected arrival targets, first sign-off (frozen and record checks failed)
     - +28.4 (router, first route) to +36.5 (sign-off)
     - 0
     - +10.5 FF (sign-off)
     - none short
     - 0
     - 69,642 cells, 11,105 um2, 69.49 mW; clk arrival 2.30 ps early (SS) and 1.29 ps late (FF) of revision A's
     - `ring2-closure.rst <ring2-closure.rst>`_
   * - signoff-thirteenth
     - b82008d
     - make signoff from an empty build folder with four lanes side by side: revision A, revision B (ECO), the 1.2 GHz grade and the derivative with two ring RAMs, SIGNOFF PASS for all four, 123.0 minutes
     - +44.4 (A, B), +18.6 (grade, 833 ps), +36.5 (derivative)
     - 0
     - +8.4 FF (A, B), +10.1 FF (grade), +10.5 FF (derivative)
     - none short
     - 0
     - A, B and the grade as in signoff-twelfth; derivative 69,642 cells, 11,105 um2, 69.49 mW, clk arrival 2.30 ps early (SS) and 1.29 ps late (FF) of revision A's
     - `signoff-thirteenth.rst <signoff-thirteenth.rst>`_
   * - release-1.6
     - 8857c06
     - sign-off with the release bars on revision A, revision B, the grade and the derivative, on the signoff-thirteenth build
     - +44.4 (A, B), +18.6 (grade), +36.5 (derivative)
     - 0
     - +8.4 FF (A, B), +10.1 FF (grade), +10.5 FF (derivative)
     - none short
     - 0
     - as in signoff-thirteenth
     - `release-1.6.rst <release-1.6.rst>`_
   * - lanes8-trial
     - 9cb89ff, scripts of 461d559
     - the eight-lane derivative: synthesis pair at six and eight lanes, outline, floorplan with the west pin band, placement (first without, then with routability-driven placement) and global route; path classes against revision A and the congestion map of the descriptor table, the packer and the west pins
     - +21.8, then +18.4 (placement estimate)
     - 0
     - +12.0 FF (global route)
     - 7 tracks over the adjusted capacity on 7 edges, then none
     -
     - 65,919 cells, 15,652 um2 synthesized; die 235.602 x 147.150 um at 50.04%; descriptor table at 82% of its M3 tracks
     - `lanes8-trial.rst <lanes8-trial.rst>`_
   * - lanes8-closure
     - 461d559 to 64243a7
     - the eight-lane derivative from its first route to its first sign-off: hclk root at its pin for the timing model comparison, four attempts at the cell area goal, first sign-off (cell area goal and record failed)
     - +22.3 (router, first route) to +27.2 (sign-off)
     - 0
     - +8.7 FF (sign-off)
     - none short
     - 0
     - 74,770 cells, 11,983 um2 (goal 11,750, pending), 89.90 mW
     - `lanes8-closure.rst <lanes8-closure.rst>`_
   * - signoff-fourteenth
     - 64243a7
     - make signoff from an empty build folder with five lanes, the eight-lane derivative beside revision A's layout: SIGNOFF PASS for revision A, revision B, the grade and the two-RAM derivative, SIGNOFF OPEN for the eight-lane derivative (cell area goal pending), 133.8 minutes
     - +44.4 (A, B), +18.6 (grade), +36.5 (ring2), +27.2 (lanes8)
     - 0
     - +8.4 FF (A, B), +10.1 FF (grade), +10.5 FF (ring2), +8.7 FF (lanes8)
     - none short
     - 0
     - first four as in signoff-thirteenth; lanes8 74,770 cells, 11,983 um2 (goal 11,750), 89.90 mW
     - `signoff-fourteenth.rst <signoff-fourteenth.rst>`_
   * - release-1.7
     - fae641d
     - sign-off with the release bars on all five levels, on the signoff-fourteenth build: SIGNOFF PASS for revision A, revision B, the grade and the two-RAM derivative; SIGNOFF FAIL for the eight-lane derivative on its pending cell area goal alone
     - +44.4 (A, B), +18.6 (grade), +36.5 (ring2), +27.2 (lanes8)
     - 0
     - +8.4 FF (A, B), +10.1 FF (grade), +10.5 FF (ring2), +8.7 FF (lanes8)
     - none short
     - 0
     - as in signoff-fourteenth
     - `release-1.7.rst <release-1.7.rst>`_
   * - power-budget
     - 8489a97, on the signoff-fourteenth build
     - idle power of every level and the eight-lane derivative's small-field window, by the static timer at TT from gate-level runs of the directed and workload tests
     - 
     - 
     - 
     - 
     - 
     - idle 35.38 mW (A, B), 38.31 (grade), 16.56 (ring2), 35.42 (lanes8), 26 mW more on the sign-off's basis; lanes8 window 70.80 mW, workload 63.68 mW by the same method
     - `power-budget.rst <power-budget.rst>`_
   * - signoff-fifteenth
     - 6c87b8e
     - make signoff from an empty build folder with five lanes, the eight-lane derivative's cell area goal corrected to 12,086 um2: SIGNOFF PASS for all five levels, 117.8 minutes; routed DEFs byte for byte those of signoff-fourteenth
     - +44.4 (A, B), +18.6 (grade), +36.5 (ring2), +27.2 (lanes8)
     - 0
     - +8.4 FF (A, B), +10.1 FF (grade), +10.5 FF (ring2), +8.7 FF (lanes8)
     - none short
     - 0
     - as in signoff-fourteenth; lanes8 11,983 um2 against its goal of 12,086
     - `signoff-fifteenth.rst <signoff-fifteenth.rst>`_
   * - release-1.8
     - f1d1ca3
     - sign-off with the release bars on all five levels, on the signoff-fifteenth build: SIGNOFF PASS for revision A, revision B, the grade, the two-RAM derivative and the eight-lane derivative
     - +44.4 (A, B), +18.6 (grade), +36.5 (ring2), +27.2 (lanes8)
     - 0
     - +8.4 FF (A, B), +10.1 FF (grade), +10.5 FF (ring2), +8.7 FF (lanes8)
     - none short
     - 0
     - as in signoff-fifteenth
     - `release-1.8.rst <release-1.8.rst>`_
   * - rtl-repair
     - 0f1c317
     - four RTL faults mended (false ring overflow at a close, hang on the slot overflow, four cycles a record at the splice, handshakes falling at rst_n), each with a bench test that fails on the old RTL; every level laid out to the routed database; revision B's gate map found again on the new netlist
     - +27.9 (A), +28.8 (grade), +28.9 (ring2), +15.8 (lanes8), the layout's own timing after routing
     - 0
     - +12.0 FF (A), +12.1 FF (grade), +12.0 FF (ring2), +12.1 FF (lanes8), the layout's own timing
     - none short
     - not run
     - 
     - `rtl-repair.rst <rtl-repair.rst>`_
   * - signoff-sixteenth
     - a7bdbc9
     - make signoff of the mended RTL, stopped after 61 minutes: revision A SIGNOFF PASS, but revision A's and B's timing models 2.03 to 2.15 ps optimistic on 41 AHB ports (hclk root away from its pin), the eight-lane derivative 75,760 placed instances against 75,400, and one M4 clock piece in the two-RAM derivative; trials of each fix
     - +33.1 (A, sign-off); +15.8 (lanes8, router)
     - 0
     - +9.9 FF (A, sign-off)
     - none short
     - 0
     - A 11,091 um2, 68,744 instances, 89.27 mW
     - `signoff-sixteenth.rst <signoff-sixteenth.rst>`_
   * - signoff-seventeenth
     - bb54dcf
     - make signoff from an empty build folder, release 1.9: SIGNOFF PASS and every own check for revision A, revision B and the two-RAM derivative, 125 minutes; the grade's rule report (one M4 trunk jog) and the eight-lane derivative's hand-off (one port 2.82 ps optimistic) failed
     - +32.3 (A), +32.6 (B), +36.2 (ring2)
     - 0
     - +9.8 FF (A, B), +8.3 FF (ring2)
     - none short
     - 0
     - A 11,090 um2, 68,718 instances, 89.27 mW; ring2 11,140 um2, 69,727, 70.00 mW
     - `signoff-seventeenth.rst <signoff-seventeenth.rst>`_
   * - signoff-eighteenth
     - 94164c2
     - make signoff of the grade and the eight-lane derivative only, on signoff-seventeenth's build, after the port buffer and trunk fixes: SIGNOFF PASS and every own check for both
     - +28.5 (grade), +14.6 (lanes8)
     - 0
     - +6.7 FF (grade), +9.3 FF (lanes8)
     - none short
     - 0
     - grade 11,150 um2, 69,960 instances, 94.55 mW; lanes8 11,976 um2, 74,422 instances, 90.16 mW
     - `signoff-eighteenth.rst <signoff-eighteenth.rst>`_
   * - rate-edge
     - 8b93a30
     - RTL simulation of test=rate_edge at every level: records back to back of 490 to 511 beats, each one outermost submessage; full output rate up to a body of 15,839 bytes, 2 to 23 cycles a record lost above it
     - 
     - 
     - not run
     - 
     - 
     - 
     - `rate-edge.rst <rate-edge.rst>`_
   * - signoff-nineteenth
     - d0ee004
     - make signoff with revision A's clock tree trimmed to its arrival of 1.4 to 1.8: revision A, the grade and the two-RAM derivative SIGNOFF PASS with every own check; revision B wrong on the stale gate map and the eight-lane derivative trimmed by leaked targets, both stopped and redone
     - +36.1 (A)
     - 0
     - +7.2 FF (A)
     - none short
     - 0
     - A 11,078 um2, 68,773 instances, 88.88 mW; clk arrival 232.7/138.5 ps
     - `signoff-nineteenth.rst <signoff-nineteenth.rst>`_
   * - signoff-twentieth
     - 3633c84
     - make signoff of the eight-lane derivative only, without revision A's targets: its layout of 1.9 again, SIGNOFF PASS and every own check
     - +14.6 (lanes8)
     - 0
     - +9.3 FF (lanes8)
     - none short
     - 0
     - lanes8 11,976 um2, 74,422 instances, 90.16 mW
     - `signoff-twentieth.rst <signoff-twentieth.rst>`_
   * - signoff-twenty-first
     - 8723923
     - make signoff of revision B only, with the gate map found again: SIGNOFF PASS; every own check but eco-spef (reference register of the stand-alone SDC, pending)
     - +36.1 (B)
     - 0
     - +6.3 FF (B)
     - none short
     - 0
     - B 11,078 um2, 68,773 instances, 88.88 mW, 46 nets rerouted
     - `signoff-twenty-first.rst <signoff-twenty-first.rst>`_
