Gaeta-SER release notes
=======================

Every release of Gaeta-SER is one commit. Its section below says what it adds, names its release
commit and the commit of its design, and gives its figures and the runs that made them. The
figures of the current levels also stand in the README's targets table.

To rebuild a release, check out its commit, make ``build/`` an empty folder (or a link to one) and
run ``make signoff SIGNOFF_ARGS="--record -j 8"``, which builds every level of that release from its
sources and signs each off. The sign-off run named in the release's section is its record, with the
figures to expect. What that run builds grew with the releases:

- from 1.3 on, revision A and then revision B,
- from 1.4 on, also the comparison of each timing model with flat timing,
- from 1.5 on, also the 1.2 GHz grade after them,
- from 1.6 on, revision A's layout first and then revision A's hand-off, revision B, the grade and
  the derivative with two ring RAMs side by side,
- from 1.7 on, also the eight-lane derivative, beside revision A's layout from the start,
- from 1.9 on, only the levels that ``SIGNOFF_LEVELS`` names, when it is set (with
  ``SIGNOFF_CLEAN=0``, on the build of a whole run).

A single level of a release is built with that release's own commands: the grade is
``make GRADE=fast`` in 1.5 and ``make VARIANT=fast`` from 1.6 on, the derivative with two ring RAMs
is ``make VARIANT=ring2`` and the eight-lane derivative ``make VARIANT=lanes8``.

``make handoff`` (and ``make signoff``) puts the hand-off views in ``build/handoff/`` (revision B's
in ``build/eco/handoff/``, the grade's in ``build/fast/handoff/``, the two-RAM derivative's in
``build/ring2/handoff/`` and the eight-lane derivative's in ``build/lanes8/handoff/``): the
signed-off GDS, the LEF abstract with the reserved tracks open, Liberty timing models for each mode
and corner, the pin order, the routed netlist with and without physical cells, SPEF at SS and FF,
stand-alone SDC for each mode and corner, the scan chain description and the list of spare cells.
Each view is read back, and each timing model compared with flat timing, before the target passes.
The integration notes say what each one rests on. Figures of the timing models and of sign-off on
paths through a RAM rest on the RAMs' typical-only views and are estimates.

Release 1.10
------------

Version 1.10 holds revision A's clock tree to its arrival of releases 1.4 to 1.8 again and states
where the output's full rate ends:

- Revision A's tree is chosen among fifteen candidate trees and its root trimmed, as the grade's
  is (``flow/revision_a.mk``), toward revision A's figures of release 1.4 right after the tree. Its
  mean clk arrival in the stand-alone constraints is 232.7 ps at SS and 138.5 ps at FF (232.8 and
  140.4 ps in 1.4 to 1.8, 248.4 and 147.6 ps in 1.9), so a chip balanced to releases 1.4 to 1.8
  takes revisions A and B again without balancing the column reader and the DMA anew, and the
  grade and the two-RAM derivative, held to the same figures, take their place within 4.3 ps. The
  tree also moved hclk, to 61.0 ps at SS and 35.6 ps at FF (72.5 and 45.6 ps in 1.9).
- Revision B's gate map was found again, because the repair after the new tree swapped the inputs
  of one gate on the map's paths (``scripts/eco_remap.py``).
- Revision A's clock settings are handed to its own clock tree stage alone; exported, they reached
  the eight-lane derivative's stage inside ``make signoff`` (run signoff-nineteenth).
- The specification's Throughput and Known weaknesses, and the interface's Stream output, say that
  the output stays full only up to an outermost submessage of 15,839 bytes when records back to
  back each hold one, and what a larger one costs a record (2 to 23 cycles). The bench's
  ``test=rate_edge`` and ``make rate-edge`` measure it at the RTL (run rate-edge). The integration
  notes' Port budgets name both reset paths to outputs in shift mode.

Run signoff-nineteenth (``make signoff`` at d0ee004, 152 minutes) signed off revision A, the grade
and the two-RAM derivative; the grade's and the derivative's routed DEF and GDS are those of 1.9.
Run signoff-twentieth signed off the eight-lane derivative at 3633c84, whose layout is again that
of 1.9, and run signoff-twenty-first revision B at 8723923 with the new gate map, each on that build.
At sign-off, setup at SS is +36.1 ps in revisions A and B, hold at FF +7.2 ps in revision A and
+6.3 ps in revision B (the scan link into its overrun register), power on the workload 88.877 and
88.879 mW (goal 89.49 mW), cell area 11,078 um2 and placed instances 68,773. Revision B reroutes 46
nets and changes no cell. The grade, the two-RAM derivative and the eight-lane derivative keep
their figures of 1.9. Revision B's own check eco-spef fails, since the sign-off helper takes another
register as the one nearest the mean arrival in each revision, and its early and late arrivals lie
1.1 ps from revision A's against a 1 ps bar; the check stands in ``signoff/pending``, and revision
B's summary reads SIGNOFF OPEN (the specification's known weaknesses). The release bars were not
run on 1.10.

Version 1.10 is commit d47fd38. Its design and flow are those of commit 8723923, and the commits
between add run records, documents and the pending row of revision B's own check eco-spef.

Release 1.9
-----------

Version 1.9 mends four faults of the RTL (design review rows F1 to F4, run rtl-repair) and lays every
level out again from the mended RTL:

- A submessage that fits the ring is no longer cut with a ring overflow when the lane that closes it
  writes a depth-0 field, or when a replace or a null lane closes it. The bytes behind the close of
  the outermost submessage belong to depth 0 and can only stall.
- The tile raises the slot overflow instead of hanging when the outermost submessage sits at slot 128
  to 255 counted since the last cut.
- The splice no longer stops four cycles in each record that carries one large top-level submessage,
  so the output keeps one full beat a cycle in that traffic.
- ``s_axis_tready`` and ``m_axis_tvalid`` change only at clk edges when ``rst_n`` falls. The clk domain
  enters reset at the second clk edge after ``rst_n`` falls (the third when the synchronizer takes a
  cycle more).

Each fault has a test in the bench that failed on the RTL of 1.8. The directed run measures two new
windows at full rate, records of 74 beats with one large submessage each and flat records of about
2,000 bytes, and every level has the sign-off goal ``bench_large_out_bytes_per_kcycle`` of at least
32,000. Both reference models count the bytes behind such a close at depth 0. The interface and the
specification now also state the stream enable latency, the ring's first write position, the
response of a transfer that an hclk reset cuts, when the first ERROR cycle comes, which DESC values
must not be written and which cause a step reports when it fails both the ring and the slot check.

The layouts changed with the RTL, and the flow with them:

- Revision B's gate map names nets of revision A's synthesized netlist and was found again for the
  new netlist (``scripts/eco_remap.py``). The map of 1.3 to 1.8 is kept as ``eco/gates_1_8.tcl``
  outside the build, and runs at commit f1d1ca3.
- The hclk root buffer stands beside its pin at every level, as in the eight-lane derivative, since
  revision A's timing models otherwise read 41 AHB port checks just over 2 ps optimistic (run
  signoff-sixteenth).
- The eight-lane derivative is synthesized at high effort, which keeps its placed instances under
  the goal of 75,400 (run signoff-sixteenth).
- Placement repair moves a port buffer that stands more than 10 um from its pin beside it, and the
  router routes again a clock trunk that leaves its layers more than 0.5 um from a pin (run
  signoff-seventeenth). Neither changes revision A's, revision B's or the two-RAM derivative's layout.
- ``make signoff`` takes ``SIGNOFF_LEVELS`` for a partial run on the build of a whole one.

Run signoff-seventeenth (``make signoff`` at bb54dcf, 125 minutes) signed off revision A, revision
B and the two-RAM derivative, and run signoff-eighteenth the grade and the eight-lane derivative at
94164c2 on the same build; the first three levels' routed DEFs at 94164c2 are byte for byte those
of signoff-seventeenth. At sign-off, setup at SS is +32.3 ps in revision A, +32.6 ps in revision B,
+28.5 ps in the grade, +36.2 ps in the two-RAM derivative and +14.6 ps in the eight-lane
derivative, and hold at FF +9.8, +9.8, +6.7, +8.3 and +9.3 ps. Power on the workload is 89.272
mW in revision A (goal 89.49 mW), 94.55 mW in the grade, 69.995 mW in the two-RAM derivative and
90.16 mW (goal 92.6 mW) in the eight-lane derivative; cell area 11,090, 11,150, 11,140 and 11,976 um2;
placed instances 68,718, 69,960, 69,727 and 74,422 (goal 75,400). Revision B reroutes 46 nets and changes
no cell. Every level passes the new large-submessage and flat-record windows at 32,000 bytes per
1,000 cycles.

Revision A's mean clk arrival moved with the new layout to 248.4 ps at SS and 147.6 ps at FF (232.8
and 140.4 ps in 1.4 to 1.8), so a chip must balance the column reader and the DMA again for
revisions A and B, and the grade and the two-RAM derivative, still held to the old figure, no longer
take revision A's place as they stand (the specification's known weaknesses). The release bars
were not run on 1.9.

Version 1.9 is commit ccf07a7. Its design and flow are those of commit 94164c2, and the commits
between change only documents, run records, the summary of a partial ``make signoff`` and a comment
of revision B's gate map, with which revision B's routed DEF and GDS were rebuilt unchanged.

Release 1.8
-----------

Version 1.8 corrects the eight-lane derivative's cell area goal to 12,086 um2. The goal is revision
B's 11,200 um2 times the growth of the synthesis pair's standard-cell area without the RAMs,
9,997.9 / 9,264.2 = 1.07919 (design review row L6). Until 1.7 the goal took the growth of the whole
synthesized area (1.04918), whose ten RAMs do not grow with the lane count, and read 11,750 um2. The
derivative's cell area is 11,983 um2 (run signoff-fourteenth), so its corrected goal is met. No
file that builds a layout changed in 1.8. What changed:

- ``signoff/gaeta_ser_lanes8.toml`` holds the cell area goal at 12,086 um2, and the specification's
  goals table derives it. ``scripts/lanes_goals.py`` takes the RAMs' area off both sides of the
  synthesis pair, and its test holds a pair whose two growths differ and fails on a RAM missing
  from the cell usage. The row of the old goal left ``signoff/pending``.
- ``make power-budget`` (``power-budget-eco`` for revision B) estimates power for the chip's budget
  with the static timer at TT, from gate-level runs of the bench's directed and workload tests on the
  routed netlist (run power-budget). Idle, with both clocks running after reset and configuration
  and no traffic, is 35.38 mW in revision A and B, 38.31 mW in the grade, 16.56 mW in the two-RAM
  derivative and 35.42 mW in the eight-lane derivative, of which the RAMs draw 30.88, 33.58, 12.35
  and 30.88 mW; sign-off's basis adds 26 mW of fixed RAM power to each. On the small-field window the
  eight-lane derivative draws 70.80 mW (RAMs 31.00, clock network 7.38, the rest 32.43), against
  63.68 mW on its workload by the same method, about 96.8 mW on sign-off's basis. The integration
  notes give these figures in section Power and each level's section. The figures carry no goal.
- The README is shortened to the design, the targets, the status, the releases and the build. The
  release sections moved into these notes, and the known weaknesses into the Gaeta-SER
  specification, section Known weaknesses.

Version 1.8 is commit f1d1ca3. Its design and flow are those of commit 6c87b8e: ``make signoff``
there (run signoff-fifteenth, 117.8 minutes) rebuilt all five levels from an empty build folder to
routed DEFs byte for byte those of run signoff-fourteenth, passed every own check, and ended in
SIGNOFF PASS for all five configurations: revision A with 28 checks passed, revision B, the grade
and the two-RAM derivative with 29 each, and the eight-lane derivative with 28, its goals 7 of 7
(cell area 11,983 um2 against 12,086 um2). The figures of every level are therefore those of release
1.7. The commits after 6c87b8e add the power estimates, the run records and the documents. The
sign-off command with its release bars on the release commit, on the signoff-fifteenth build, is run
release-1.8: SIGNOFF PASS for all five, revision A with 29 checks passed, revision B, the grade, the
two-RAM derivative and the eight-lane derivative with 30, 30, 30 and 29, every record check within
its bars.

Release 1.7 (the eight-lane derivative)
---------------------------------------

Version 1.7 is commit fae641d. It adds ``gaeta_ser_lanes8``, revision B's function with
``LANES`` = 8 and the 512-bit stream input, implemented again for ``clk`` at 909 ps in an outline of
its own for the accelerator's full-rate part. Its design and flow are those of commit 64243a7 (run
signoff-fourteenth, 133.8 minutes for all five levels); the commits after it add a test, the tools
list, the run records, the documents and this section. The other four levels are as released in 1.6:
their routed DEFs in that run are byte for byte those of run signoff-thirteenth. The derivative is
not signed off: its cell area goal is pending (run lanes8-closure, and section Release 1.8), so its
sign-off reads SIGNOFF OPEN and its release bars fail on that one item. The sign-off command with
its release bars on the release commit, on the signoff-fourteenth build, is run release-1.7: SIGNOFF
PASS for revision A (29 checks passed) and for revision B, the grade and the two-RAM derivative (30
each), and SIGNOFF FAIL for the eight-lane derivative on its cell area goal alone (28 passed, record
20 of 20). What changed:

- ``signoff/gaeta_ser_lanes8.toml`` checks the derivative: the locked limits of
  ``signoff/gaeta_ser_lanes8.limits.toml`` (revision A's, without its die area, with a goal of
  32,000 bytes per 1,000 cycles on the small-field window), revision B's sources and bench at eight
  lanes (``signoff/gaeta_ser_lanes8.design.json``), revision A's constraints, the IR feed points of
  its own grid (``signoff/gaeta_ser_lanes8.power.toml``), and its goals from the synthesis pair: at
  most 92.6 mW on the workload, 11,750 um2 of cells, 75,400 placed instances and the die of its
  outline.
- ``lanes8/`` holds the derivative's patches: ``lanes.patch`` sets ``LANES`` to 8 in the top and the
  bench copy's lane count, and ``window.patch`` adds the small-field window to the bench's directed
  run (every beat eight valid lanes of 4- and 5-byte top-level fields, records of 4 to 16 full
  beats, ``FIGURE small_out_bytes_per_kcycle``). Make copies revision B's patched sources to
  ``build/lanes8/src`` and applies them there (``make VARIANT=lanes8 lanes8-src``), so ``rtl/``,
  ``tb/``, ``model/`` and ``eco/`` stay as released. The window reads 32,000 at eight lanes and
  24,721 at six.
- ``make VARIANT=lanes8 synth-pair`` synthesizes revision B's sources at six and eight lanes with
  one script and gives the growth by unit (``scripts/unit_cells.py`` gives each gate to the units
  whose registers it feeds) and the goals (``scripts/lanes_goals.py``): cells grow by 1.07813 and
  the synthesized area by 1.04918.
- ``make VARIANT=lanes8`` builds the derivative in ``build/lanes8``. Every setting that differs is
  in ``flow/lanes8.mk`` with its reason: its sources, its outline fixed at the trial (core 233.442 x
  144.990 um, 50.04% start utilization), the west pin band bounded by the ring row with pins three
  M4 tracks apart or more (``WEST_PIN_TOP``, ``PIN_MIN_TRACKS``), routability-driven placement
  against the descriptor table's congestion (``PLACE_ROUTABILITY``), the hclk root buffer beside its
  pin (``ROOT_AT_PIN``), the regions of its congestion map and the bounds of its own checks.
- ``make VARIANT=lanes8 check-floorplan`` also holds the west pins to their band and every side edge
  to its pitch, and ``make test`` sees it fail on pins too close and on a pin above the band.
- ``make path-classes`` also lists the paths that grow with the lane count: the descriptor reads,
  the scope stack's lane sums and change position, and the packer's third merge level (run
  lanes8-trial).
- ``make signoff`` starts the derivative's lane at once, beside revision A's layout, since it needs
  no pins of revision A's, and it has no footprint check. CI also runs its sources' sign-off checks
  with the window, its flow through placement, the equivalence of its placed netlist with its RTL,
  its early sign-off and its floorplan check.
- From the review of release 1.6: the two-RAM derivative's channel count is corrected in the
  specification and design review row W1, its clock table is in the integration notes, and the
  footprint check's messages name the level checked.

The derivative's routed block below uses the colours of the README's picture. The ring row and the
prefix RAMs stand as in revision A. The descriptor table (magenta) sits below the packer, and the
lanes beside the 643 west pins.

.. image:: ../runs/lanes8-routed.png
   :alt: Routed layout of the eight-lane derivative, cells coloured by unit

Release 1.6 (the derivative with two ring RAMs)
-----------------------------------------------

Version 1.6 is commit 8857c06. It adds ``gaeta_ser_ring2``, the block with each ring bank in one
``fakeram7_256x256`` in place of four ``fakeram_256x64``, implemented again for ``clk`` at 909 ps in
revision A's footprint for the next accelerator. Its design and flow are those of commit b82008d
(run signoff-thirteenth, 123.0 minutes for all four levels); the commits after it add the run
records, the documents and the tools list. The sign-off command with its release bars on the release
commit, for all four configurations on the signoff-thirteenth build, is run release-1.6: SIGNOFF
PASS with 29 checks passed for revision A and 30 for each of the others, each record check within
its bars. The settings of revisions A and B and of the grade are as in 1.5, and their clock tree
DEFs came out byte for byte as released when rebuilt with the clock tree stage's proof (run
restitch-proof), so the README's targets table keeps their figures of run signoff-twelfth. What
changed:

- ``signoff/gaeta_ser_ring2.toml`` signs off the derivative: the locked limits of
  ``signoff/gaeta_ser_ring2.limits.toml`` (revision A's, with 12 mW for each wide ring RAM in the IR
  analysis), the derivative's sources with revision B's bench
  (``signoff/gaeta_ser_ring2.design.json``), both modes' constraints at 909 ps with the derate on
  the wide RAM (``constraints/gaeta_ser_ring2_*.sdc``), a [frozen] table of ports, pin shapes, pin
  order and outline against revision A's routed DEF, and its own goals: at most 71.4 mW on the
  workload, 11,200 um2 of cells and 70,000 placed instances. The narrow RAMs' models moved to
  ``signoff/gaeta_ser.macros.toml``, which the other three configurations include.
- ``ring2/`` holds the ring patch (``ring2/ring.patch``, one RAM instance in each bank), the wide
  RAM's wrapper ``ser_ram_256x256`` and our behavioural model of it. Make copies revision B's
  patched sources to ``build/ring2/src`` and applies the patch and the wide RAM's files there
  (``make VARIANT=ring2 ring2-src``), so ``rtl/``, ``tb/``, ``model/`` and ``eco/`` stay as
  released.
- ``make VARIANT=ring2`` builds the derivative in ``build/ring2`` with the same stages. ``VARIANT``
  takes the place of release 1.5's ``GRADE``, so the grade is now ``make VARIANT=fast``. Every
  setting of the derivative that differs is in ``flow/ring2.mk`` with its reason: its sources,
  constraints, RAM views and models, revision A's pins, the ring pair's channel (18 um) and mouth
  (62% of the core width), the spare grid, the candidate trees and root trim aimed at revision A's
  mean clk arrival, the regions of the congestion map, and the bounds of the own checks (start
  utilization at most 51%, placed instances at most 70,000).
- The floorplan places the ring by the RAM masters that it finds: ``flow/ring_row.tcl`` the eight
  narrow RAMs of revision A and the grade as before, and ``flow/ring_pair.tcl`` the derivative's two
  wide RAMs, bank 0 turned R180 and bank 1 mirrored MX level on the north edge around the channel,
  with the prefix RAMs at its mouth. ``make VARIANT=ring2 check-floorplan`` holds the pair, the
  channel and the prefix RAMs to their plan, and ``make test`` sees it fail on a wrong orientation
  and on a narrow channel.
- The spare grid may span the whole core and move a point that falls on a RAM to the nearest end of
  a row piece (``SPARE_GRID_SPAN``, ``SPARE_SNAP``, with ``SPARE_GRID_ROWS``). The derivative has 56
  groups on 8 by 7 points, every logic cell within 19.0 um of one. Revision A's and the grade's
  grids are unchanged (run ring2-closure).
- The root trim may give the top levels of the tree SLVT buffers where a setting allows it
  (``ARRIVAL_TRIM_LEVELS``). Every candidate tree of the derivative came late. An SLVT root, with
  targets that allow for the derivative's larger fall from the tree to the routes, brings its
  hand-off arrival to 2.30 ps early at SS and 1.29 ps late at FF (run ring2-closure).
- ``make VARIANT=ring2 ring2-lockstep`` simulates revision B's tile and the derivative side by side
  from the same random traffic, register accesses and resets, and compares every output, the two
  rings' outputs and the RAM images in every cycle. It passes over 601,611 cycles, and ``make test``
  sees it fail on two slices swapped on both sides (RAM image only) and on the write side alone.
- ``make congestion-map`` maps the routing demand of the first global route against track capacity
  per gcell and layer, for the regions that a setting names (the derivative's channel and its
  mouth), with a picture (run ring2-trial).
- ``make equiv-cts`` proves the clock tree stage's netlist, after the chain restitch, equal to the
  RTL. Global routing waits for its pass at every level that builds a tree, so a restitch fault
  stops the build before routing (run restitch-proof).
- ``make signoff`` builds revision A's layout first and then runs four lanes side by side: revision
  A's hand-off, own checks and sign-off; revision B's ECO; the grade; and the derivative. The lanes
  of the grade and the derivative check their footprint once revision A's hand-off is written. The
  sign-off command still runs one configuration at a time, and each hand-off runs four timing
  sessions at a time.
- CI also runs the derivative's sources' sign-off checks, the lock-step simulation, its flow through
  placement, the equivalence of its placed netlist with its RTL, its early sign-off and its
  floorplan check.

The derivative's routed block below uses the colours of the README's picture. The two ring RAMs
stand on the north edge on either side of the 18 um channel, which holds the ring's registers, with
the prefix RAMs at its mouth. The packer lies west of the pair and the splice east of it, so the
north edge beside the RAMs now carries logic.

.. image:: ../runs/ring2-routed.png
   :alt: Routed layout of the derivative with two ring RAMs, cells coloured by unit

Release 1.5 (the 1.2 GHz grade)
-------------------------------

Version 1.5 is commit 119b52c. It adds ``gaeta_ser_fast``, the block implemented again for ``clk``
at 833 ps (1.2 GHz at SS) for the accelerator's faster part. Its design and flow are those of commit
ce2eb97 (run signoff-twelfth); the commits after it add the run records, documents, the tools list
and the ``clock-table`` target, which ``make signoff`` does not run. The sign-off command with its
release bars passed on the release commit for all three configurations, on the signoff-twelfth build
(run release-1.5, SIGNOFF PASS with 29 checks passed for revision A, 30 for revision B and 30 for
the grade, each record check within its bars). Revisions A and B are as released in 1.4:
``make signoff`` gives them the figures of run signoff-eleventh. What changed:

- ``signoff/gaeta_ser_fast.toml`` signs off the grade: the locked limits of
  ``signoff/gaeta_ser_fast.limits.toml``, revision B's patched sources and bench at 833 ps
  (``signoff/gaeta_ser_fast.design.json``), both modes' constraints at 833 ps
  (``constraints/gaeta_ser_fast_*.sdc``), a [frozen] table of ports, pin shapes, pin order and
  outline against revision A's routed DEF, and its own goals: at most 99.5 mW on the workload,
  11,700 um2 of cells and 74,000 placed instances. The release goals of revisions A and B moved from
  the common file (``signoff/gaeta_ser.common.toml``) into their own configurations, with their
  verdicts unchanged.
- ``make GRADE=fast`` builds the grade in ``build/fast`` with the same stages. Every setting that
  differs is in ``flow/fast.mk`` with its reason: revision B's sources, the 833 ps constraints,
  revision A's pins copied from its floorplan, revision A's twelve LVT clock buffers, a choice among
  fifteen candidate trees and a root trim that hold the mean clk arrival to revision A's, two
  buffers of useful skew on the level tracker's step registers, and the bounds of the own checks
  (start utilization at most 53%, placed instances at most 74,000).
- The grade's worst paths were one cone from the descriptor table and the splice's end counters into
  the level tracker's step registers (-7.3 ps at placement, -6.8 ps at the first sign-off), all SLVT
  already, with its launch clock 34 ps after its capture clock; the useful skew closed them to
  +18.6 ps. Synthesis at high effort closed them too, but moved the tree 20 ps late and was not kept
  (runs fast-trial and fast-closure).
- The chain restitch after the tree no longer rewires a repair buffer that also feeds functional
  loads; on the grade's placement it had done so, and sign-off's equivalence check failed on six
  splice registers (run fast-closure). Revision A's restitch is byte for byte as before.
- ``make check-footprint`` compares the grade's abstract with revision A's and its mean clk arrival
  at SS and FF with 232.8 and 140.4 ps within 5 ps; it runs in ``make signoff``, and ``make test``
  sees it fail on bad inputs. The grade's hand-off views are in ``build/fast/handoff/``, its timing
  models are compared with flat timing within the same bars, and the integration notes have a
  section on the grade.
- CI also runs the grade's sources' sign-off checks, its flow through placement, the equivalence of
  its placed netlist with revision B's RTL, its early sign-off and its floorplan check.

.. image:: ../runs/fast-routed.png
   :alt: Routed layout of the 1.2 GHz grade, cells coloured by unit

Release 1.4 (hand-off timing views)
-----------------------------------

Version 1.4 is commit 38c5c28. Its design and flow are those of commit 1717942 (run
signoff-eleventh), and the commit between them adds the run records and documents. It changes
only the hand-off stages and their checks; the layouts, RTL, bench, constraints and ECO stage of
both revisions are those of 1.3. The sign-off command with its release bars passed on the release
commit for both configurations, on the signoff-eleventh build (run release-1.4, SIGNOFF PASS with
29 checks passed for revision A and 30 for revision B, each record check within its bars).
What changed:

- The hand-off SPEF is extracted as sign-off extracts it: OpenROAD reads the routed DEF with the
  kit's LEF views, takes the platform's via resistances and extracts at the rules' first process
  corner. It equals sign-off's own file but for the date line, in both revisions. In 1.3 each
  revision's SPEF came from the layout tool's extraction of its own database: revision A's carried
  the platform's via resistances and revision B's, read back from DEF, none, so the tool guessed
  them and read 35% more resistance (median); and that extraction differs from sign-off's by about
  2% in resistance and 14% in capacitance per net (run handoff-extraction).
- The stand-alone SDC files are made from a database read from the routed DEF with that SPEF, and
  read clk at 232.81 ps (A) and 232.75 ps (B) at SS, where sign-off reads 232.83 ps.
- Timing models in functional and scan shift mode at SS and FF for each revision
  (``gaeta_ser_func_ss.lib``, ``gaeta_ser_func_ff.lib``, ``gaeta_ser_shift_ss.lib``,
  ``gaeta_ser_shift_ff.lib``), measured by the static timer on the routed netlist and SPEF: setup
  and hold over clock and input slew, late and early clock-to-output and input-to-output arcs over
  load, and minimum and maximum clock tree path arcs. The shift models time ``scan_en`` and
  ``test_mode``. The derates are inside the arcs, and the integration notes say what the chip adds.
- Each model is compared with flat timing of the routed netlist in a small context, port by port, in
  ``make handoff`` and ``make signoff``, which fail when a port is more than 5 ps from flat or more
  than 2 ps optimistic. ``make test`` runs the same comparison on a small block and sees it fail on
  a model with one arc shifted.
- ``make eco-spef`` compares the two revisions' SPEF net by net, extracts both layouts again with
  the changed nets' wires taken out and holds them equal on every other net, and holds the clock
  arrivals of both revisions' SDC files within 1 ps.
- The integration notes give how to use each model, the crossing and reset bounds that the chip
  applies itself, and power and leakage for the chip's budget.

The hand-off files of revision A are in ``build/handoff/``, those of revision B in
``build/eco/handoff/``. The timing models of 1.3 and earlier (``gaeta_ser_ss.lib``,
``gaeta_ser_ff.lib``, functional mode only) are replaced.

Release 1.3 (revision B)
------------------------

Version 1.3 is commit 96adbd7. Its design and flow are those of commit 4174a3b, and the commits
between them add the run records and documents and make ``eco-gds`` also write the ECO stage's
shift-mode report. The sign-off command with its release bars passed on the release commit for
both configurations, on the signoff-tenth build (run release-1.3, SIGNOFF PASS with 29 checks
passed for revision A and 30 for revision B, each record check within the bars of
``runs/signoff.csv``).

Release 1.3 is revision B, a change of the metal layers alone with the spare gates of release
1.2. It adds STATUS bit 6, OVERRUN, set when an error is raised while an earlier one is still
flagged, and STATE bits 7:4, REVISION, which read 1 (revision A reads 0 there). What changed:

- ``eco/`` holds the RTL, bench and model changes as patches that make applies to copies under
  ``build/eco/src``, the gate map onto spare cells (``eco/gates.tcl``) with its equations, and the
  ECO stage: the netlist change on revision A's routed database, the routing of the 45 changed
  nets on M2 to M5 in a scratch session with every other net held as fixed metal, the splice of
  their wires into the patched DEF, and timing in both modes.
- 19 spare cells of groups 03, 04, 11 and 12 are used. The overrun register is the spare flop
  ``spare_g04_sdfh_0``, already on the clk tree, now in scan chain 9. No cell is added, removed,
  moved or resized, and the masks from V5 up are those of revision A. ``runs/spares-used.png``
  shows the used cells and the new wires.
- ``signoff/gaeta_ser_eco.toml`` includes the same locked limits with the patched design, the
  resynthesized patched RTL as the reference netlist and revision B's layout, a [frozen] table
  from revision A's routed DEF, and goals of no cell change and at most 80 rerouted nets. Both
  configurations share their modes, ports, crossings and release 1.2 goals.
- ``make signoff`` builds and signs off revision A, then revision B. Revision B's hand-off views,
  with the list of spares marking the used cells and ``gaeta_ser_masks.txt`` naming the changed
  masks (M2 to M5, V1 to V4), are in ``build/eco/handoff/``. The integration notes say what a chip
  replaces for revision B.

.. image:: ../runs/spares-used.png
   :alt: Used spares and the new wires of revision B

Release 1.2 (spare gates and decap)
-----------------------------------

Version 1.2 is commit 232bcef. Its design is that of commit df7fbf1 (run signoff-ninth), and the
commits between them add the decap capacitance table and its reading to the decap check, change a
comment in the route stage's settings and the tools list, and change documents and run records.
The sign-off command with its release bars passed on the release commit, on the signoff-ninth build
(run release-1.2, SIGNOFF PASS with 29 checks passed and its record check within the bars of
``runs/signoff.csv``).

Release 1.2 adds spare gates for metal-only fixes and decap in the base layers, with the RTL,
constraints, outline, derates, uncertainties and the 12 ps hold repair margin of 1.1. What changed:

- 40 groups of 19 spare cells (inverters, buffers, a hold cell, NAND2, NOR2, AOI21, OAI21, XOR2,
  XNOR2, two scan flops and two tie cells) stand on a grid of about 28 by 25 um and in the
  channels between the ring RAMs, placed after placement repair and fixed from then on. Every
  logic cell is within 19.0 um of a group. Inputs are tied low, outputs are open, and the spare
  flops are on the clock tree (two on hclk, beside the AHB slave) and on no scan chain. The
  hand-off views gain ``gaeta_ser_spares.csv``, and the integration notes say how a fix uses them.
- Decap cells of the L flavour fill 60% of the free row area before detailed routing, the bins of
  highest estimated switching power first, about 136 pF by an estimate from circuit simulation of
  the kit's cells (``make decap-table``). Fillers take the rest after routing, as before.
- ``make check-spares``, ``make check-decap`` and ``make check-chains`` join ``make signoff``. The
  last traces every scan chain in the routed netlist and holds it to the chain list that ships.
  ``make picture-spares`` draws the groups and the decap (``runs/spares-decap.png``).
- The new clock tree is 25 ps shorter at SS, and the scan chain order is new again. The sign-off
  configuration adds a goal on the mean clk arrival.

Its figures come from run signoff-ninth, ``make signoff`` at df7fbf1 from an empty build folder
(SIGNOFF PASS with 28 checks passed, the six goals among them). Revision A's column of the README's
targets table holds the same figures.

======================================  =============================  ====================================
Target                                  Limit or goal                  Release 1.2 (release 1.1)
======================================  =============================  ====================================
Setup at SS with 5% OCV, clk 909 ps     >= 0                           +44.4 ps (+38.3 ps)
Hold at SS and FF                       >= 0                           +26.5 ps SS, +8.4 ps FF
                                                                       (+24.1 ps, +10.4 ps)
Scan shift, setup and hold              >= 0                           +739.1 ps, +8.4 ps
SLVT share of cells                     <= 25%                         6.04%
clk insertion delay, latest register    <= 350 ps                      238.8 ps SS, 146.7 ps FF
clk mean arrival, SS and FF             goal 350 ps                    232.8 ps, 140.4 ps
Static IR drop per rail                 <= 3%                          2.53% VDD, 2.14% VSS (40 um bumps)
Shapes on reserved M6/M7 tracks         0                              0
Clock trunk wire off M5 to M7           pin access only                47.2 um, all within 0.12 um of a pin
Padding on pin-dense cells              one site each side             41,582 cells, none without
Router violations and DRC               0                              0 and 0
Sustained output                        32,000 bytes per 1,000 cycles  32,000
Mutants caught                          85% all, 70% control           86.7%, 95%
Line and branch coverage                90%                            99.0%, 98.9%
Die area at freeze                      <= 33,005 um2                  33,004 um2 (229.77 x 143.64 um)
Start utilization                       50%                            49.94%
Spare gate groups                       >= 30, every logic cell        40 groups of 19 cells, worst 19.0 um
                                        within 20 um of one
Decap on the free row area              >= 40%                         60.0%, 8,617 um2, about 136 pF
                                                                       (estimate)
Cell area                               <= 11,200 um2                  11,042 um2 with spares (10,948 um2)
Power on the workload                   < 89.5 mW                      88.7 mW, estimate (88.3 mW)
Placed instances                        <= 70,000                      68,963 with 760 spares (67,993)
Hold buffers serving only scan inputs   <= 500                         83 of 2,421 (77 of 2,410)
Placed instances (plan)                 about 50,000                   68,963 at LANES = 6, over
======================================  =============================  ====================================

.. image:: ../runs/spares-decap.png
   :alt: Spare gate groups and decap of release 1.2

Release 1.1 (the release goals)
-------------------------------

Version 1.1 is commit 645a02f. Its design is that of commit 9354d6e (run signoff-eighth), and the
commits between them add the hold path reading target to the Makefile, outside the inputs of every
stage, and change documents and run records. The sign-off command with its release bars passed on
the release commit, on the signoff-eighth build (run release-1.1, SIGNOFF PASS with 29 checks passed
and its record check within the bars of ``runs/signoff.csv``).

Release 1.1 recovers the hold buffers that served only scan shift and adds the release goals of
power, cell area and placed instances, with the RTL, constraints, outline, derates, uncertainties
and the 12 ps hold repair margin of 1.0. What changed:

- After the clock tree the scan chains are stitched again in tree order, so that neighbours in a
  chain share their leaf buffer and a link between leaves goes from a later to an earlier clock
  (run hold-paths). Hold buffers that serve only scan inputs fell from 5,070 to 77, and the chain
  order in ``gaeta_ser_scan.txt`` is new.
- Hold repair may use the kit's hold buffer cells from the tree on, which serve the RAM inputs
  and the stream input ports with one or two cells where three or four buffers stood.
- In all, hold buffers fell from 9,541 to 2,410, placed instances from 74,877 to 67,993, cell
  area from 11,508 to 10,948 um2 and the workload's power from 89.5 to 88.3 mW. Setup and the
  insertion delay stayed within 0.6 ps, and FF hold rose from 9.6 to 10.4 ps.
- ``make check-instances``, ``make check-hold-buffers`` and ``make hold-paths`` are new, and the
  sign-off configuration carries the goals of the release.

Its figures come from run signoff-eighth, ``make signoff`` at 9354d6e from an empty build folder
(SIGNOFF PASS with 28 checks passed, the five goals among them).

======================================  =============================  ====================================
Target                                  Limit or goal                  Release 1.1 (release 1.0)
======================================  =============================  ====================================
Setup at SS with 5% OCV, clk 909 ps     >= 0                           +38.3 ps
Hold at SS and FF                       >= 0                           +24.1 ps SS, +10.4 ps FF
Scan shift, setup and hold              >= 0                           +741.0 ps, +10.4 ps
SLVT share of cells                     <= 25%                         5.88%
clk insertion delay, latest register    <= 350 ps                      263.2 ps SS, 159.6 ps FF
Port skew                               45.5 ps                        16.5 ps (7.0 ps)
Static IR drop per rail                 <= 3%                          2.52% VDD, 2.23% VSS (40 um bumps)
Shapes on reserved M6/M7 tracks         0                              0
Clock trunk wire off M5 to M7           pin access only                37.9 um, all within 0.1 um of a pin
Padding on pin-dense cells              one site each side             41,612 cells, none without
Router violations and DRC               0                              0 and 0
Sustained output                        32,000 bytes per 1,000 cycles  32,000
Mutants caught                          85% all, 70% control           86.7%, 95%
Line and branch coverage                90%                            99.0%, 98.9%
Die area at freeze                      <= 33,005 um2                  33,004 um2 (229.77 x 143.64 um)
Start utilization                       50%                            49.94%
Cell area                               <= 11,200 um2                  10,948 um2 (11,508 um2)
Power on the workload                   < 89.5 mW                      88.3 mW, estimate (89.5 mW)
Placed instances                        <= 70,000                      67,993 at LANES = 6 (74,877)
Hold buffers serving only scan inputs   <= 500                         77 of 2,410 (5,070 of 9,541)
Placed instances (plan)                 about 50,000                   67,993, over
======================================  =============================  ====================================

Release 1.0 (revision A)
------------------------

Version 1.0 is commit 5f71c94, the block as first signed off. Its design is that of commit 46ec5eb
(run signoff-seventh), and the one commit between them changes only documents and run records. The
sign-off command with its release bars passed on the release commit, on the signoff-seventh build
(run release-1.0, SIGNOFF PASS with 29 checks passed and its record check within the bars of
``runs/signoff.csv``). An earlier release run at b98b95c on the signoff-sixth build (run
release-first) passed too, but that build's +2.1 ps of FF hold slack was the reason for the
rebuild, and it is not a release.

The first SIGNOFF PASS was run signoff-sixth at b9cd0e4, with +2.1 ps of hold slack at FF. Commit
46ec5eb raised the router's hold repair margin from 5 to 12 ps, which cost 3,791 hold buffers and
left setup within 0.3 ps. The RTL was frozen in commit 3c86ee1 and changed after it only in the
splice, twice, each for a failing bench case (run bench-splice), and the outline stayed fixed at a
core of 227.61 x 141.48 um. The hand-off views of 1.0 are those listed above without the list of
spare cells, and with Liberty timing models at SS and FF in functional mode only, each view read
back before the target passes.

Its figures come from run signoff-seventh, ``make signoff`` at 46ec5eb from an empty build folder
(SIGNOFF PASS with 28 checks passed).

======================================  =============================  ====================================
Target                                  Limit                          Release 1.0
======================================  =============================  ====================================
Setup at SS with 5% OCV, clk 909 ps     >= 0                           +38.2 ps
Hold at SS and FF                       >= 0                           +22.8 ps SS, +9.6 ps FF
Scan shift, setup and hold              >= 0                           +737.2 ps, +9.6 ps
SLVT share of cells                     <= 25%                         5.13%
clk insertion delay, latest register    <= 350 ps                      263.4 ps SS, 159.6 ps FF
Static IR drop per rail                 <= 3%                          2.53% VDD, 2.10% VSS (40 um bumps)
Shapes on reserved M6/M7 tracks         0                              0
Clock trunk wire off M5 to M7           pin access only                38.1 um, all within 0.1 um of a pin
Padding on pin-dense cells              one site each side             41,502 cells, none without
Router violations and DRC               0                              0 and 0
Sustained output                        32,000 bytes per 1,000 cycles  32,000
Mutants caught                          85% all, 70% control           86.7%, 95%
Line and branch coverage                90%                            99.0%, 98.9%
Die area at freeze                      <= 33,005 um2                  33,004 um2 (229.77 x 143.64 um)
Start utilization                       50%                            49.94%
Power on the workload                   estimate                       89.5 mW
Placed instances (plan)                 about 50,000                   74,877 at LANES = 6, over
======================================  =============================  ====================================
