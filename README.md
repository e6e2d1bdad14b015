# Gaeta-SER

Gaeta-SER is the Protocol Buffers serializer tile of a data-center RPC and analytics
accelerator. It takes record-ordered columnar data on a 384-bit AXI4-Stream (six 64-bit leaf
values a beat with their column ids and levels), encodes every value as a tagged field, holds
each submessage's body in a 16 KiB ring until its length is known, and sends the result out on a
256-bit AXI4-Stream with TKEEP. It is one flat block in ASAP7, 229.77 x 143.64 um, with the
stream logic on `clk` at 1.1 GHz (1.2 GHz in the grade of release 1.5) and an AHB-Lite control
slave on `hclk` at 400 MHz.

![Routed layout, cells coloured by unit](runs/routed-units.png)

The picture shows the routed block with each unit's cells in one colour, the ten RAMs as
outlines along the north edge and the pins as markers on the west, east and south edges.
Supply straps and wires are hidden.

Revision A is the block as released in 1.2, and revision B the metal-only change of release 1.3
(STATUS.OVERRUN and STATE.REVISION) made with its spare gates. The 1.2 GHz grade of release 1.5,
`gaeta_ser_fast`, is revision B's function implemented again for `clk` at 833 ps in revision A's
outline, pins, grid and clock arrival, for the accelerator's faster part. The derivative with two
ring RAMs of release 1.6, `gaeta_ser_ring2`, is revision B's function with each ring bank in one
256x256 RAM in place of four 256x64 RAMs, implemented again for `clk` at 909 ps in the same
footprint, for the next accelerator. The eight-lane derivative of release 1.7, `gaeta_ser_lanes8`,
is revision B's function with eight encoder lanes and the 512-bit stream input, implemented again
for `clk` at 909 ps in an outline of its own (235.602 x 147.150 um), for the accelerator's full-rate
part. The first three columns come from run signoff-twelfth at
commit ce2eb97, which rebuilt revision A from an empty build folder, made revision B from it, built
the grade, and built and checked the hand-off views of all three. The derivative's column comes
from run signoff-thirteenth at commit b82008d, which rebuilt all four levels from an empty build
folder, the first three to the same routed DEFs. The eight-lane derivative's column comes from run
signoff-fourteenth at commit 64243a7, which rebuilt all five levels from an empty build folder.

| Target | Limit | Revision A | Revision B | 1.2 GHz grade | Derivative (ring2) | Eight-lane derivative (lanes8) | State |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup at SS with 5% OCV, clk 909 ps (grade 833 ps) | >= 0 | +44.4 ps | +44.4 ps | +18.6 ps | +36.5 ps | +27.2 ps | met |
| Hold at SS and FF | >= 0 | +26.5 ps SS, +8.4 ps FF | +26.5 ps SS, +8.4 ps FF | +29.2 ps SS, +10.1 ps FF | +21.9 ps SS, +10.5 ps FF | +25.9 ps SS, +8.7 ps FF | met |
| Scan shift at 100 MHz, setup and hold | >= 0 | +739.1 ps, +8.4 ps | +703.7 ps, +8.4 ps | +653.3 ps, +10.1 ps | +734.2 ps, +10.5 ps | +733.6 ps, +8.7 ps | met |
| SLVT share of cells | <= 25% | 6.04% | 6.04% | 6.59% | 5.35% | 7.51% | met |
| clk insertion delay, latest register (see below) | <= 350 ps | 238.8 ps SS, 146.7 ps FF | 238.8 ps SS, 146.7 ps FF | 273.9 ps SS, 161.7 ps FF | 238.8 ps SS, 152.0 ps FF | 253.6 ps SS, 149.0 ps FF | met |
| Static IR drop per rail | <= 3% | 2.53% VDD, 2.14% VSS (40 um bumps) | 2.53% VDD, 2.14% VSS | 2.69% VDD, 2.31% VSS | 2.08% VDD, 2.42% VSS | 2.10% VDD, 2.32% VSS | met |
| Shapes on reserved M6/M7 tracks | 0 | 0 | 0 | 0 | 0 | 0 | met |
| Clock trunk wire off M5 to M7 | pin access only | 47.2 um, all within 0.12 um of a pin | the same | 50.5 um, all within 0.16 um of a pin | 33.6 um, all within 0.11 um of a pin | 43.4 um, all within 0.10 um of a pin | met |
| Padding on pin-dense cells | one site each side | 41,582 cells, none without | the same | 41,629 cells, none without | 41,750 cells, none without | 44,558 cells, none without | met |
| Router violations and DRC | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | met |
| Sustained output | 32,000 bytes per 1,000 cycles | 32,000 | 32,000 | 32,000 | 32,000 | 32,000; small-field window 32,000 (goal >= 32,000) | met |
| Mutants caught | 85% all, 70% control | 86.7%, 95% | 86.7%, 95% | 86.7%, 95% | 86.7%, 95% | 86.7%, 100% | met |
| Line and branch coverage | 90% | 99.0%, 98.9% | 99.0%, 98.9% | 99.0%, 98.9% | 99.0%, 98.9% | 99.6%, 99.3% | met |
| Die area at freeze | <= 33,005 um2 | 33,004 um2 (229.77 x 143.64 um) | the same | 33,004 um2, the same outline | 33,004 um2, the same outline | 34,669 um2 (235.602 x 147.150 um), its own outline (goal <= 34,669 um2) | met |
| Start utilization (grade: at most 53%; derivative: at most 51%) | 50% | 49.94% | the same | 50.09% | 49.92% | 50.04% | met |
| Spare gate groups (release 1.2) | >= 30, every logic cell within 20 um of one | 40 groups of 19 cells, worst 19.0 um | 36 complete, 19 cells of 4 groups used; worst 44.4 um to a complete group | 40 groups of 19 cells, worst 19.0 um | 56 groups of 19 cells, worst 19.0 um | 40 groups of 19 cells, worst 19.5 um | met in A, the grade and the derivative; B reported |
| Decap on the free row area (release 1.2) | >= 40% | 60.0%, 8,617 um2, about 136 pF (estimate) | the same | 60.0%, 8,549 um2, about 135 pF (estimate) | 60.0%, 8,825 um2, about 140 pF (estimate) | 60.0%, 9,037 um2, about 142 pF (estimate) | met |
| Cell area (release 1.1 goal, also the derivative's; grade goal <= 11,700 um2) | <= 11,200 um2 | 11,042 um2 | 11,042 um2 | 11,162 um2 | 11,105 um2 | **11,983 um2 against its goal of 11,750 um2, pending** | met but in the eight-lane derivative, pending there |
| Power on the workload (release 1.1 goal; grade goal <= 99.5 mW; derivative goal <= 71.4 mW) | < 89.5 mW | 88.707 mW, estimate | 88.709 mW, estimate | 94.30 mW at 1.2 GHz, estimate | 69.49 mW, estimate | 89.90 mW, estimate (goal <= 92.6 mW) | met |
| Placed instances (release 1.1 goal, also the derivative's; grade goal <= 74,000) | <= 70,000 | 68,963 with 760 spares | 68,963 | 70,496 with 760 spares | 69,642 with 1,064 spares | 74,770 with 760 spares (goal <= 75,400) | met |
| Hold buffers serving only scan inputs (release 1.1 goal) | <= 500 | 83 of 2,421 | 83 of 2,421 | 66 of 2,507 | 65 of 2,833 | 74 of 2,464 | met |
| Cells added, removed, moved, resized (release 1.3 goal) | 0 |  | 0, 0, 0, 0 |  |  | | met |
| Nets rerouted (release 1.3 goal) | <= 80 |  | 45 |  |  | | met |
| Masks changed (release 1.3) | none above M5 and V4 |  | M2 to M5, V1 to V4 | all (new masks) | all (new masks) | all (new masks) | met |
| Timing model against flat timing, functional SS (release 1.4) | every port within 5 ps, at most 2 ps optimistic | setup -1.51 to +1.47 ps, hold -1.46 to +1.18 ps | the same | setup -0.55 to +1.08 ps, hold -0.65 to +1.00 ps | setup -0.43 to +1.02 ps, hold -0.51 to +1.03 ps | setup -0.52 to +1.08 ps, hold -0.61 to +1.03 ps | met |
| Timing model against flat timing, functional FF | the same | setup -1.54 to +1.12 ps, hold -1.25 to +1.18 ps | the same | setup -0.56 to +0.64 ps, hold -0.52 to +0.45 ps | setup -0.49 to +0.51 ps, hold -0.36 to +0.52 ps | setup -0.49 to +0.55 ps, hold -0.48 to +0.45 ps | met |
| Timing model against flat timing, scan shift SS | the same | setup -1.51 to +1.47 ps, hold -1.46 to +1.18 ps | the same | setup -0.79 to +1.08 ps, hold -0.66 to +1.00 ps | setup -0.86 to +1.02 ps, hold -0.51 to +1.03 ps | setup -0.83 to +1.08 ps, hold -0.62 to +1.03 ps | met |
| Timing model against flat timing, scan shift FF | the same | setup -1.72 to +1.12 ps, hold -1.25 to +1.18 ps | the same | setup -1.75 to +0.62 ps, hold -0.52 to +0.46 ps | setup -1.71 to +0.51 ps, hold -0.36 to +0.52 ps | setup -1.71 to +0.55 ps, hold -0.48 to +0.45 ps | met |
| Hand-off SPEF, A against B, nets the ECO did not change (release 1.4) | equal | resistance equal on all 69,660; capacitance up to 0.78 fF on 2,339 nets beside the new wires, equal on all with the changed wires taken out |  |  |  | | resistance met; capacitance differs by the new wires' coupling alone |
| Hand-off clk arrival at SS, A against B (release 1.4) | within 1 ps | 232.81 ps (sign-off 232.83 ps) | 232.75 ps |  |  | | met |
| Outline, ports, pin shapes and pin order against revision A (release 1.5) | unchanged |  |  | unchanged ([frozen] 4 of 4) | unchanged ([frozen] 4 of 4) | its own (1,099 pins) | met |
| Abstract against revision A: size, pins, supply pins, obstructions (release 1.5) | equal |  |  | equal | equal | its own | met |
| Mean clk arrival against revision A, hand-off at SS and FF (release 1.5) | within 5 ps of 232.8 and 140.4 ps | 232.8 ps, 140.4 ps |  | 232.60 ps, 139.60 ps (sign-off 232.59, 139.56 ps) | 230.50 ps, 141.69 ps (sign-off 230.51, 141.66 ps) | 242.9 ps, 144.2 ps (not held) | met |
| Placed instances (plan) | about 50,000 | 68,963 at LANES = 6 | 68,963 | 70,496 | 69,642 | 74,770 at LANES = 8 | over, see below |

The timing model rows give the model's slack minus flat timing's, over every port and both
load variants of the comparison; a positive figure is optimism.

The clk insertion delay is the clock arrival of the latest register in the route stage's clock
report, on the layout tool's own extraction, with the `BUFx2_ASAP7_75t_L` driver on `clk` and
midway between the early and late arrival, so without the 5% derates. The integration notes
(section Clocks) give the latest arrival with the late derate, 261.1 ps at SS with the driver and
254.1 ps in the timing models' arc from the bare pin.

## Status

Revision A, revision B and the 1.2 GHz grade are signed off. `make signoff` at commit ce2eb97 (run
signoff-twelfth) rebuilt revision A from an empty build folder to GDS with its hand-off views and
own checks and ended in SIGNOFF PASS with 28 checks passed; made revision B by the ECO stage and
ended in SIGNOFF PASS for `signoff/gaeta_ser_eco.toml` with 29 checks passed, its [frozen] table and
its eleven goals among them; then built the 1.2 GHz grade, checked its footprint against revision
A's hand-off, passed every own check on it and ended in SIGNOFF PASS for
`signoff/gaeta_ser_fast.toml` with 29 checks passed, its [frozen] table of ports, pins, pin order
and outline and its six goals among them. `signoff/pending` is empty. Revision A's and B's sign-off
figures equal those of runs signoff-eleventh and signoff-tenth: their layouts are as released in
1.3.

The derivative with two ring RAMs is signed off as well. `make signoff` at commit b82008d (run
signoff-thirteenth) built revision A's layout first and then, side by side, revision A's hand-off,
own checks and sign-off, revision B, the grade and the derivative. It ended in SIGNOFF PASS for all
four configurations: revision A with 28 checks passed, revision B, the grade and the derivative with
29 each. For the derivative that is its layout, hand-off views, footprint check against revision A's
hand-off and every own check, and `signoff/gaeta_ser_ring2.toml` with its [frozen] table of ports,
pins, pin order and outline against revision A's routed DEF and its six goals. Revision A's, B's
and the grade's routed DEFs in that run are byte for byte those of run signoff-twelfth, so their
figures are unchanged. The run took 123.0 minutes.

The eight-lane derivative is not signed off. `make signoff` at commit 64243a7 (run
signoff-fourteenth) built it beside revision A's layout and checked it with its own configuration,
`signoff/gaeta_ser_lanes8.toml`. Every check and every own check passed but one goal: its cell area
is 11,983 um2 against the goal of 11,750 um2 that the specification derives from the synthesis pair,
and four attempts came no nearer than 11,919 um2 (run lanes8-closure). The miss stands in
`signoff/pending`, so its sign-off reads SIGNOFF OPEN. Setup, hold, IR drop, the small-field window
and its other goals are met. The other four levels kept SIGNOFF PASS in the same run.

The RTL was frozen in commit 3c86ee1 and changed after it only in the splice, twice, each for a
failing bench case (run bench-splice). Revision B, the grade and the derivatives change no file of
revision A's RTL, bench or model: their changes are the patches in `eco/` and, for the
two-RAM derivative's ring, in `ring2/`, and for the eight-lane derivative's lane count and bench
window, in `lanes8/`.

The documents are the [Gaeta-SER specification](doc/spec.rst), the
[Gaeta-SER interface](doc/interface.rst) with the ports and registers, the
[design review](doc/design_review.rst) with its findings and tests, and the
[integration notes](doc/integration.rst) for the chip team. Runs are listed in
[runs/README.rst](runs/README.rst).

## Releases

Each release is one commit. To rebuild one, clone the repository at that commit, make `build/` an
empty folder (or a link to one) and run `make signoff SIGNOFF_ARGS="--record -j 8"`, which builds
every level of that release from its sources and signs each off. The run named beside it is the
release's sign-off record, with the figures to expect.

| Version | Commit | What it adds | Sign-off record |
| --- | --- | --- | --- |
| 1.7 | fae641d | the eight-lane derivative `gaeta_ser_lanes8` (its cell area goal pending) | signoff-fourteenth, release-1.7 |
| 1.6 | 8857c06 | the derivative with two ring RAMs `gaeta_ser_ring2` | signoff-thirteenth, release-1.6 |
| 1.5 | 119b52c | the 1.2 GHz grade `gaeta_ser_fast` | signoff-twelfth, release-1.5 |
| 1.4 | 38c5c28 | hand-off timing models and their comparison with flat timing | signoff-eleventh, release-1.4 |
| 1.3 | 96adbd7 | revision B, the metal-only ECO (`make signoff` also builds it) | signoff-tenth, release-1.3 |
| 1.2 | 232bcef | spare gates and decap | signoff-ninth, release-1.2 |
| 1.1 | 645a02f | the release goals of power, cell area and instances | signoff-eighth, release-1.1 |
| 1.0 | 5f71c94 | revision A | signoff-seventh, release-1.0 |

## Release 1.7 (the eight-lane derivative)

Version 1.7 is commit fae641d. It adds `gaeta_ser_lanes8`, revision B's function with `LANES` = 8 and the 512-bit stream
input, implemented again for `clk` at 909 ps in an outline of its own for the accelerator's
full-rate part. Its design and flow are those of commit 64243a7 (run signoff-fourteenth, 133.8
minutes for all five levels); the commits after it add a test, the tools list, the run records, the
documents and this section. The other four levels are as released in 1.6: their routed DEFs in that
run are byte for byte those of run signoff-thirteenth. The derivative is not signed off: its cell area goal is
pending (section Status), so its sign-off reads SIGNOFF OPEN and its release bars fail on that one
item. The sign-off command with its release bars on the release commit, on the signoff-fourteenth
build, is run release-1.7: SIGNOFF PASS for revision A (29 checks passed) and for revision B, the
grade and the two-RAM derivative (30 each), and SIGNOFF FAIL for the eight-lane derivative on its
cell area goal alone (28 passed, record 20 of 20). What changed:

- `signoff/gaeta_ser_lanes8.toml` checks the derivative: the locked limits of
  `signoff/gaeta_ser_lanes8.limits.toml` (revision A's, without its die area, with a goal of 32,000
  bytes per 1,000 cycles on the small-field window), revision B's sources and bench at eight lanes
  (`signoff/gaeta_ser_lanes8.design.json`), revision A's constraints, the IR feed points of its own
  grid (`signoff/gaeta_ser_lanes8.power.toml`), and its goals from the synthesis pair: at most
  92.6 mW on the workload, 11,750 um2 of cells, 75,400 placed instances and the die of its outline.
- `lanes8/` holds the derivative's patches: `lanes.patch` sets `LANES` to 8 in the top and the
  bench copy's lane count, and `window.patch` adds the small-field window to the bench's directed
  run (every beat eight valid lanes of 4- and 5-byte top-level fields, records of 4 to 16 full
  beats, `FIGURE small_out_bytes_per_kcycle`). Make copies revision B's patched sources to
  `build/lanes8/src` and applies them there (`make VARIANT=lanes8 lanes8-src`), so `rtl/`, `tb/`,
  `model/` and `eco/` stay as released. The window reads 32,000 at eight lanes and 24,721 at six.
- `make VARIANT=lanes8 synth-pair` synthesizes revision B's sources at six and eight lanes with one
  script and gives the growth by unit (`scripts/unit_cells.py` gives each gate to the units whose
  registers it feeds) and the goals (`scripts/lanes_goals.py`): cells grow by 1.07813 and the
  synthesized area by 1.04918.
- `make VARIANT=lanes8` builds the derivative in `build/lanes8`. Every setting that differs is in
  `flow/lanes8.mk` with its reason: its sources, its outline fixed at the trial (core 233.442 x
  144.990 um, 50.04% start utilization), the west pin band bounded by the ring row with pins three
  M4 tracks apart or more (`WEST_PIN_TOP`, `PIN_MIN_TRACKS`), routability-driven placement against
  the descriptor table's congestion (`PLACE_ROUTABILITY`), the hclk root buffer beside its pin
  (`ROOT_AT_PIN`), the regions of its congestion map and the bounds of its own checks.
- `make VARIANT=lanes8 check-floorplan` also holds the west pins to their band and every side edge
  to its pitch, and `make test` sees it fail on pins too close and on a pin above the band.
- `make path-classes` also lists the paths that grow with the lane count: the descriptor reads, the
  scope stack's lane sums and change position, and the packer's third merge level (run
  lanes8-trial).
- `make signoff` starts the derivative's lane at once, beside revision A's layout, since it needs no
  pins of revision A's, and it has no footprint check. CI also runs its sources' sign-off checks with
  the window, its flow through placement, the equivalence of its placed netlist with its RTL, its
  early sign-off and its floorplan check.
- From the review of release 1.6: the two-RAM derivative's channel count is corrected in the
  specification and design review row W1, its clock table is in the integration notes, and the
  footprint check's messages name the level checked.

The derivative's routed block below uses the colours of the first picture. The ring row and the
prefix RAMs stand as in revision A. The descriptor table (magenta) sits below the packer, and the
lanes beside the 643 west pins.

![Routed layout of the eight-lane derivative, cells coloured by unit](runs/lanes8-routed.png)

## Release 1.6 (the derivative with two ring RAMs)

Version 1.6 is commit 8857c06. It adds `gaeta_ser_ring2`, the block with each ring bank in one
`fakeram7_256x256` in place of four `fakeram_256x64`, implemented again for `clk` at 909 ps in
revision A's footprint for the next accelerator. Its design and flow are those of commit b82008d
(run signoff-thirteenth); the commits after it add the run records, the documents and the tools
list. The sign-off command with its release bars on the release commit, for all four configurations
on the signoff-thirteenth build, is run release-1.6: SIGNOFF PASS with 29 checks passed for revision
A and 30 for each of the others, each record check within its bars. The settings of revisions A and
B and of the grade are as in 1.5, and their clock tree DEFs came out byte for byte as released when
rebuilt with the clock tree stage's proof (run restitch-proof), so the table above keeps their
figures of run signoff-twelfth. What changed:

- `signoff/gaeta_ser_ring2.toml` signs off the derivative: the locked limits of
  `signoff/gaeta_ser_ring2.limits.toml` (revision A's, with 12 mW for each wide ring RAM in the IR
  analysis), the derivative's sources with revision B's bench
  (`signoff/gaeta_ser_ring2.design.json`), both modes' constraints at 909 ps with the derate on the
  wide RAM (`constraints/gaeta_ser_ring2_*.sdc`), a [frozen] table of ports, pin shapes, pin order
  and outline against revision A's routed DEF, and its own goals: at most 71.4 mW on the workload,
  11,200 um2 of cells and 70,000 placed instances. The narrow RAMs' models moved to
  `signoff/gaeta_ser.macros.toml`, which the other three configurations include.
- `ring2/` holds the ring patch (`ring2/ring.patch`, one RAM instance in each bank), the wide RAM's
  wrapper `ser_ram_256x256` and our behavioural model of it. Make copies revision B's patched
  sources to `build/ring2/src` and applies the patch and the wide RAM's files there
  (`make VARIANT=ring2 ring2-src`), so `rtl/`, `tb/`, `model/` and `eco/` stay as released.
- `make VARIANT=ring2` builds the derivative in `build/ring2` with the same stages. `VARIANT` takes
  the place of release 1.5's `GRADE`, so the grade is now `make VARIANT=fast`. Every setting of the
  derivative that differs is in `flow/ring2.mk` with its reason: its sources, constraints, RAM views
  and models, revision A's pins, the ring pair's channel (18 um) and mouth (62% of the core width),
  the spare grid, the candidate trees and root trim aimed at revision A's mean clk arrival, the
  regions of the congestion map, and the bounds of the own checks (start utilization at most 51%,
  placed instances at most 70,000).
- The floorplan places the ring by the RAM masters that it finds: `flow/ring_row.tcl` the eight
  narrow RAMs of revision A and the grade as before, and `flow/ring_pair.tcl` the derivative's two
  wide RAMs, bank 0 turned R180 and bank 1 mirrored MX level on the north edge around the channel,
  with the prefix RAMs at its mouth. `make VARIANT=ring2 check-floorplan` holds the pair, the
  channel and the prefix RAMs to their plan, and `make test` sees it fail on a wrong orientation
  and on a narrow channel.
- The spare grid may span the whole core and move a point that falls on a RAM to the nearest end
  of a row piece (`SPARE_GRID_SPAN`, `SPARE_SNAP`, with `SPARE_GRID_ROWS`). The derivative has 56
  groups on 8 by 7 points, every logic cell within 19.0 um of one. Revision A's and the grade's
  grids are unchanged (run ring2-closure).
- The root trim may give the top levels of the tree SLVT buffers where a setting allows it
  (`ARRIVAL_TRIM_LEVELS`). Every candidate tree of the derivative came late. An SLVT root, with
  targets that allow for the derivative's larger fall from the tree to the routes, brings its
  hand-off arrival to 2.30 ps early at SS and 1.29 ps late at FF (run ring2-closure).
- `make VARIANT=ring2 ring2-lockstep` simulates revision B's tile and the derivative side by side
  from the same random traffic, register accesses and resets, and compares every output, the two
  rings' outputs and the RAM images in every cycle. It passes over 601,611 cycles, and `make test`
  sees it fail on two slices swapped on both sides (RAM image only) and on the write side alone.
- `make congestion-map` maps the routing demand of the first global route against track capacity
  per gcell and layer, for the regions that a setting names (the derivative's channel and its
  mouth), with a picture (run ring2-trial).
- `make equiv-cts` proves the clock tree stage's netlist, after the chain restitch, equal to the
  RTL. Global routing waits for its pass at every level that builds a tree, so a restitch fault
  stops the build before routing (run restitch-proof).
- `make signoff` builds revision A's layout first and then runs four lanes side by side: revision
  A's hand-off, own checks and sign-off; revision B's ECO; the grade; and the derivative. The lanes
  of the grade and the derivative check their footprint once revision A's hand-off is written. The
  sign-off command still runs one configuration at a time, and each hand-off runs four timing
  sessions at a time.
- CI also runs the derivative's sources' sign-off checks, the lock-step simulation, its flow
  through placement, the equivalence of its placed netlist with its RTL, its early sign-off and its
  floorplan check.

The derivative's routed block below uses the colours of the first picture. The two ring RAMs stand
on the north edge on either side of the 18 um channel, which holds the ring's registers, with the
prefix RAMs at its mouth. The packer lies west of the pair and the splice east of it, so the north
edge beside the RAMs now carries logic.

![Routed layout of the derivative with two ring RAMs, cells coloured by unit](runs/ring2-routed.png)

## Release 1.5 (the 1.2 GHz grade)

Version 1.5 is commit 119b52c. It adds `gaeta_ser_fast`, the block implemented again for `clk` at
833 ps (1.2 GHz at SS) for the accelerator's faster part. Its design and flow are those of commit
ce2eb97 (run signoff-twelfth); the commits after it add the run records, documents, the tools list
and the `clock-table` target, which `make signoff` does not run. The sign-off command with its
release bars passed on the release commit for all three configurations, on the signoff-twelfth
build (run release-1.5, SIGNOFF PASS with 29 checks passed for revision A, 30 for revision B and
30 for the grade, each record check within its bars). Revisions A and B are as released in 1.4:
`make signoff` gives them the figures of run signoff-eleventh. What changed:

- `signoff/gaeta_ser_fast.toml` signs off the grade: the locked limits of
  `signoff/gaeta_ser_fast.limits.toml`, revision B's patched sources and bench at 833 ps
  (`signoff/gaeta_ser_fast.design.json`), both modes' constraints at 833 ps
  (`constraints/gaeta_ser_fast_*.sdc`), a [frozen] table of ports, pin shapes, pin order and
  outline against revision A's routed DEF, and its own goals: at most 99.5 mW on the workload,
  11,700 um2 of cells and 74,000 placed instances. The release goals of revisions A and B moved
  from the shared file into their own configurations, with their verdicts unchanged.
- `make GRADE=fast` builds the grade in `build/fast` with the same stages. Every setting that
  differs is in `flow/fast.mk` with its reason: revision B's sources, the 833 ps constraints,
  revision A's pins copied from its floorplan, revision A's twelve LVT clock buffers, a choice among
  fifteen candidate trees and a root trim that hold the mean clk arrival to revision A's, two
  buffers of useful skew on the level tracker's step registers, and the bounds of the own checks
  (start utilization at most 53%, placed instances at most 74,000).
- The grade's worst paths were one cone from the descriptor table and the splice's end counters
  into the level tracker's step registers (-7.3 ps at placement, -6.8 ps at the first sign-off),
  all SLVT already, with its launch clock 34 ps after its capture clock; the useful skew closed
  them to +18.6 ps. Synthesis at high effort closed them too, but moved the tree 20 ps late and was
  not kept (runs fast-trial and fast-closure).
- The chain restitch after the tree no longer rewires a repair buffer that also feeds functional
  loads; on the grade's placement it had done so, and sign-off's equivalence check failed on six
  splice registers (run fast-closure). Revision A's restitch is byte for byte as before.
- `make check-footprint` compares the grade's abstract with revision A's and its mean clk arrival
  at SS and FF with 232.8 and 140.4 ps within 5 ps; it runs in `make signoff`, and `make test` sees
  it fail on bad inputs. The grade's hand-off views are in `build/fast/handoff/`, its timing models
  are compared with flat timing within the same bars, and the integration notes have a section on
  the grade.
- CI also runs the grade's sources' sign-off checks, its flow through placement, the equivalence
  of its placed netlist with revision B's RTL, its early sign-off and its floorplan check.

![Routed layout of the 1.2 GHz grade, cells coloured by unit](runs/fast-routed.png)

## Release 1.4 (hand-off timing views)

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
  (`gaeta_ser_func_ss.lib`, `gaeta_ser_func_ff.lib`, `gaeta_ser_shift_ss.lib`,
  `gaeta_ser_shift_ff.lib`), measured by the static timer on the routed netlist and SPEF: setup and
  hold over clock and input slew, late and early clock-to-output and input-to-output arcs over
  load, and minimum and maximum clock tree path arcs. The shift models time `scan_en` and
  `test_mode`. The derates are inside the arcs, and the integration notes say what the chip adds.
- Each model is compared with flat timing of the routed netlist in a small context, port by port,
  in `make handoff` and `make signoff`, which fail when a port is more than 5 ps from flat or more
  than 2 ps optimistic. `make test` runs the same comparison on a small block and sees it fail on
  a model with one arc shifted.
- `make eco-spef` compares the two revisions' SPEF net by net, extracts both layouts again with the
  changed nets' wires taken out and holds them equal on every other net, and holds the clock
  arrivals of both revisions' SDC files within 1 ps.
- The integration notes give how to use each model, the crossing and reset bounds that the chip
  applies itself, and power and leakage for the chip's budget.

The hand-off files of revision A are in `build/handoff/`, those of revision B in
`build/eco/handoff/`. The timing models of 1.3 and earlier (`gaeta_ser_ss.lib`, `gaeta_ser_ff.lib`,
functional mode only) are replaced.

## Release 1.3 (revision B)

Version 1.3 is commit 96adbd7. Its design and flow are those of commit 4174a3b, and the commits
between them add the run records and documents and make `eco-gds` also write the ECO stage's
shift-mode report. The sign-off command with its release bars passed on the release commit for
both configurations, on the signoff-tenth build (run release-1.3, SIGNOFF PASS with 29 checks
passed for revision A and 30 for revision B, each record check within the bars of
`runs/signoff.csv`).

Release 1.3 is revision B, a change of the metal layers alone with the spare gates of release
1.2. It adds STATUS bit 6, OVERRUN, set when an error is raised while an earlier one is still
flagged, and STATE bits 7:4, REVISION, which read 1 (revision A reads 0 there). What changed:

- `eco/` holds the RTL, bench and model changes as patches that make applies to copies under
  `build/eco/src`, the gate map onto spare cells (`eco/gates.tcl`) with its equations, and the
  ECO stage: the netlist change on revision A's routed database, the routing of the 45 changed
  nets on M2 to M5 in a scratch session with every other net held as fixed metal, the splice of
  their wires into the patched DEF, and timing in both modes.
- 19 spare cells of groups 03, 04, 11 and 12 are used. The overrun register is the spare flop
  `spare_g04_sdfh_0`, already on the clk tree, now in scan chain 9. No cell is added, removed,
  moved or resized, and the masks from V5 up are those of revision A. `runs/spares-used.png`
  shows the used cells and the new wires.
- `signoff/gaeta_ser_eco.toml` includes the same locked limits with the patched design, the
  resynthesized patched RTL as the reference netlist and revision B's layout, a [frozen] table
  from revision A's routed DEF, and goals of no cell change and at most 80 rerouted nets. Both
  configurations share their modes, ports, crossings and release 1.2 goals.
- `make signoff` builds and signs off revision A, then revision B. Revision B's hand-off views,
  with the list of spares marking the used cells and `gaeta_ser_masks.txt` naming the changed
  masks (M2 to M5, V1 to V4), are in `build/eco/handoff/`. The integration notes say what a chip
  replaces for revision B.

![Used spares and the new wires of revision B](runs/spares-used.png)

Version 1.6 is commit 8857c06, with the derivative's figures of run signoff-thirteenth and
its design of commit b82008d. Version 1.5 is commit 119b52c, with the figures of run signoff-twelfth
and its design of commit ce2eb97. Version 1.4 is commit 38c5c28, with the figures of run
signoff-eleventh and its design of commit 1717942. Version 1.3 is commit 96adbd7, with the figures
of run signoff-tenth and its design of commit 4174a3b. Version 1.2 is commit 232bcef, with the
figures of run signoff-ninth and its design of commit df7fbf1. Version 1.1 is commit 645a02f (run
signoff-eighth, design of 9354d6e) and version 1.0 is commit 5f71c94 (run signoff-seventh). To
rebuild any of them, check out its commit and run `make signoff` from an empty build folder. From
1.3 on, that run builds revision A and then revision B; from 1.4 on it also compares each timing
model with flat timing; from 1.5 on it builds the 1.2 GHz grade after them; from 1.6 on it builds
revision A's layout and then revision A's hand-off, revision B, the grade and the derivative side by
side. A single level of a release is built with that release's own commands: the grade is
`make GRADE=fast` in 1.5 and `make VARIANT=fast` from 1.6 on, and the derivative is
`make VARIANT=ring2`.

`make handoff` (and `make signoff`) puts the hand-off views in `build/handoff/` (revision B's in
`build/eco/handoff/`, the grade's in `build/fast/handoff/` and the derivative's in
`build/ring2/handoff/`): the signed-off
GDS, the LEF abstract with the reserved tracks open, Liberty timing models for each mode and
corner, the pin order, the routed netlist with and without physical cells, SPEF at SS and FF,
stand-alone SDC for each mode and corner, the scan chain description and the list of spare cells.
Each view is read back, and each timing model compared with flat timing, before the target
passes. The integration notes say what each one rests on. Figures of
the timing models and of sign-off on paths through a RAM rest on the RAMs' typical-only views and
are estimates.

## Known weaknesses

- The hold slack at FF is 8.4 ps, the thinnest margin of the block, at a RAM address input. The
  router's extraction reads it at the 12 ps repair margin, and sign-off 3.7 ps lower. A chip that
  times the block flat should expect a few ps less again.
- Sign-off's comparison of the RTL with the routed netlist is not a full proof: 15 of its 44,763
  compare points, `u_egress.head_bytes` and `u_egress.spare_bytes` bits 0 to 4 and
  `u_level_track.e1_steps` bits 0 and 2 to 5, rest on 64 random runs of 20,000 cycles without a
  difference. They are sums of many small terms that synthesis builds as adder trees of another
  shape, and the comparison left them undecided within its conflict limit. This held in 1.0,
  1.1 and 1.2 too, and holds for revision B (15 of 44,766) and the derivative (15 of 44,700).
- The IR figure rests on bumps every 40 um with 16 um pads, which the chip must provide. Fed from
  a single point a bump, the grid's drop reads about 4% (run ir-bumps).
- Every RAM type, the derivative's wide ring RAM too, has a typical timing view only, derated by
  10%, and no layout, so every figure through a RAM is an estimate and the GDS holds them as empty
  cells. Their 50 ps hold time takes about 810 of revision A's hold cells.
- The stream input ports' minimum delay of 0 against a capture clock with the late derate and no
  shared clock path takes about 970 hold cells in front of the ingest registers.
- The deck checks a fifth of the die's 10 um windows in each run. The grid's stack pads, which
  broke M8.S.4 before, are counted over the whole grid from the database instead.
- The workload's throughput figure is measured in two steady windows, one for each traffic mix.
  When the first submessage arrives after a long run of flat records, the output stops for four
  cycles while the prefix record reaches the splice; that change-over lies outside both windows.
- Counters are only tested below 2^32, so their upper 16 bits and the COUNT_HI carry are checked
  by reasoning and not by simulation. Two mutants there survive, with two more judged
  equivalent by reading and one (`head_valid` in the packer) that changes only when beats leave
  (specification, Verification).
- The planned 50,000 placed instances are exceeded even at the smallest lane count, because the
  packer and the splice are much larger than the plan estimated (specification, Sizes and
  margins).
- The timing models leave out the crossing bounds and the reset bounds that count without clock
  latency; the chip applies them (integration notes, Timing models). The models give the resets a
  setup arc with the clock tree inside instead.
- The comparison of models with flat timing runs at one clock slew (20 ps), two wire loads and
  one context with ideal top-level wires. The rest of each table rests on the timer's
  measurements at its points and interpolation between them. The worst figure, 1.47 ps
  optimistic on AHB inputs at the high load, is near the 2 ps bar.
- In functional mode the comparison counts `scan_en` and `test_mode`, held by case analysis, as
  agreeing at a slack of 0.000 in both views, which is the timer's figure for a constant pin; they
  have no arcs there.
- The models keep their early clock-to-output arcs apart by an `sdf_cond` on them, which OpenSTA
  honours; a timer that does not may take the two arcs for one.
- Each model takes 6 to 7 minutes of the static timer's time, two sessions side by side, and the
  comparison two flat sessions of about a minute: the hand-off of both revisions adds about half
  an hour to `make signoff`.
- The abstract's M9 obstruction covers the supply straps, as the layout tool's abstract writer
  makes it, and the implant layers are obstructed over the whole block.
- The stand-alone SDC files lose the common clock path credit on output paths, which makes them
  10.2 ps (setup and hold) more pessimistic than sign-off at SS (run signoff-ninth).
- No dynamic drop analysis was run with the decap. The decap's capacitance and leakage are
  estimates, since the kit's Liberty gives neither.
- Revision B's STATE read term was found by simulating revision A's read data decode, not derived
  from it. A first map of five terms also matched words 6, 7 and 11, which only the equivalence
  check caught (run eco-trials). The map of six terms passes that check, which is the proof.
- After revision B, four spare groups are no longer complete, and the cells around them are up to
  44.4 um from a complete group (19.0 um before). The spares check reports that distance after a
  fix and does not hold it to the 20 um of release 1.2.
- Revision B's capacitance differs from revision A's on 2,339 unchanged nets, by up to 0.78 fF,
  because the new wires run beside them. Only 984 of them carry a listed coupling to a changed net;
  the others' coupling lies under the extraction's 0.1 fF threshold. That all of them come from the
  changed wires rests on the two extractions with those wires taken out, which agree exactly.
- The scan patterns of revision A do not fit revision B: chain 9 is one flop longer.
- The sign-off's mutant draw put no mutant in revision B's new logic. 17 hand-made mutants of it,
  run on scratch copies, were all caught by the bench, but they are not part of any check that
  make runs.
- The spare flops are clocked by the tree from the start, which costs about 0.26 mW of clock
  power, and a fix in the hclk domain away from group 03 would have to move a spare flop's clock
  pin to an hclk net by a metal change.
- Most standard cells lose their unit's name in synthesis, so the picture gives each such cell
  the unit of most of its neighbours, starting from the named registers. Its colours show where
  each unit lies only approximately.
- The bench's cases where a complete record must leave while the next one waits always start
  with the output drained, so a first record whose end lands in a full beat is not run there.
- Two attempts to clock the RAMs earlier than their data registers, to meet their hold with fewer
  cells, were tried and not kept: one made the RAMs later, the other cost more setup repair than
  it saved (run hold-paths).
- The grade's setup margin is 18.6 ps at sign-off, on the level tracker's step registers, and
  rests on two clock buffers of useful skew there; its hold margin at FF is 10.1 ps, at a RAM data
  input as in the revisions.
- The grade's mean clk arrival is held to revision A's by choosing among fifteen candidate trees
  and trimming the root on placement estimates right after the tree, against revision A's figures
  at the same point. The tree builder's arrival moves by up to 30 ps between placements, and its
  fall from that point to sign-off differs by a few ps between trees, so the result is known only
  from the hand-off's footprint check (0.20 and 0.80 ps from revision A's in run signoff-twelfth).
  The candidate trees add about a minute and a half to the grade's layout with four side by side.
- No check holds the hclk arrival of the grade or of the derivative to revision A's: the grade's
  is 15 ps earlier at SS and 11 ps at FF, the derivative's 14.0 ps and 9.8 ps (integration notes,
  sections 1.2 GHz grade and Derivative with two ring RAMs).
- CI proves only the placed netlist equal to the RTL. The clock tree stage's netlist, after the
  chain restitch, is proved before global routing in `make route`, `make gds` and `make signoff`,
  which caught the grade's restitch fault on a rebuilt tree (run restitch-proof), but not in CI.
  The repair after routing, the decap and the fill are covered only by sign-off's checks of the
  routed netlist.
- The scan chains of the grade and of the derivative follow their own trees, so revision B's scan
  patterns fit neither.
- The derivative's placed instances are 69,642, 358 under its goal of 70,000. Its hold buffers
  changed by 525 between two placements that differed only in the spare grid (run ring2-closure),
  so a small change of the floorplan or of the hold margin can cross the goal.
- The derivative's mean clk arrival at SS is 2.30 ps early of revision A's against the 5 ps bar
  (1.29 ps late at FF). Every candidate tree came late, and the trim reached the figure with SLVT
  buffers at the root and with targets that add the derivative's own fall from the tree to the
  routes, measured on two earlier layouts (12.8 and 14.3 ps at SS, against 10.3 ps for revision A).
  That fall moved by 1.5 ps between those layouts, so a change of the placement can move the
  arrival by as much, and only the hand-off's footprint check shows the result.
- The derivative's port registers spread wider around the mean clk arrival than revision A's: in
  sign-off's clock check the farthest is 17.2 ps early at FF (a lane register) and 11.7 ps at SS,
  against 8.6 ps in revision A, within the check's bar of 45.5 ps.
- The derivative's power rests on the kit's view of the wide RAM, which gives it the clock energy
  and leakage of the 64-bit RAM. Its two ring RAMs draw 6.45 mW on the workload against 24.94 mW
  for revision B's eight, and a RAM four times as wide can be expected to draw more on each access
  than its view says. The power goal of 71.4 mW rests on the same view, and so does the IR
  analysis's 12 mW for each wide RAM, which is four narrow RAMs' assumed power rather than a figure
  of the RAM.
- The wide RAM has 523 pins on one edge at a 0.144 um pitch. In the trial's global route the
  tightest area of the block lay in the channel beside bank 1's pin edge, at 104% of what detailed
  routing can fill (run ring2-trial), so a metal-only fix there has few free tracks.
- The eight-lane derivative misses its cell area goal: 11,983 um2 against 11,750 um2. The goal
  scales revision B's 11,200 um2 by the growth of the synthesized area with the RAMs, which do not
  grow, so it asks the standard cells to grow 4.9% where synthesis grew them 7.9%. The best of four
  attempts read 11,919 um2 (run lanes8-closure).
- The eight-lane derivative's trial layout ran on through detailed routing before its goals were
  written into its configuration. The goals rest only on the synthesis pair and revision B's
  sign-off, which the layout does not change.
- The derivative's workload is revision B's traffic, which the added lanes barely use, so its
  89.90 mW says little about a chip that feeds eight full lanes every cycle. The small-field window
  has no power figure.
- The eight-lane derivative's west pins follow the pin placer's order: the data lanes lie in bands,
  but lane 7's data and every lane's column ids and levels are spread over the lower 58 um of the
  edge. The column reader's pins must follow that order (`gaeta_ser_pins.csv`).
- The eight-lane derivative's descriptor table still routes at 82% of its M3 tracks by the
  congestion map, against 46% over the die, after the routability-driven placement; the router
  needed no overflow, but a metal-only fix there has few free tracks (run lanes8-trial).

## Building and testing

The test command is `make ci`. It runs the reference model's tests and the own checks' tests,
the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, synthesis,
floorplan, power grid, scan swap and placement with their own checks, the revision B patches
applied to copies with the patched model's tests and the sign-off command's design and bench
checks on the patched RTL, the equivalence proof of the placed netlist against the RTL, the
early sign-off of the placed layout, the floorplan and scan check and the scan shift simulation.
For the 1.2 GHz grade it runs the sign-off command's lock, design and bench checks of
`signoff/gaeta_ser_fast.toml`, the grade's flow through placement with its checks, the
equivalence proof of its placed netlist against revision B's RTL, its early sign-off and its
floorplan check. For the derivative with two ring RAMs it runs the sign-off command's lock, design
and bench checks of `signoff/gaeta_ser_ring2.toml`, the lock-step simulation against revision B,
the derivative's flow through placement with its checks, the equivalence proof of its placed
netlist against its RTL, its early sign-off and its floorplan check. For the eight-lane derivative
it runs the sign-off command's lock, design and bench checks of `signoff/gaeta_ser_lanes8.toml`
with the small-field window, the derivative's flow through placement with its checks, the
equivalence proof of its placed netlist against its RTL, its early sign-off and its floorplan check
with the pin band. `.ci/run` installs what the run needs and calls `make ci`.

| Target | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/gaeta_ser.v` |
| `make floorplan` | outline, rule set, floorplan, power grid and scan flop swap |
| `make check-pdn` | stack pads on M8 against their own net's straps, from the grid database |
| `make place` | global placement, scan stitch, repair, spare gates and detailed placement |
| `make check-place` | constraints, timed endpoints, legal placement and supplies, in each mode |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops, layers; with `VARIANT=ring2` also the ring pair, its channel and the prefix RAMs; with `VARIANT=lanes8` also the west pin band and the pin pitch |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make equiv-cts` | equivalence of the clock tree stage's netlist with the RTL, which global routing waits for |
| `make cts`, `make route`, `make gds` | clock tree with the scan chains stitched again in tree order, decap, routing and the GDS |
| `make rule-report` | the manufacturability rule report on the routed database |
| `make handoff` | the hand-off views in `build/handoff/`, each read back and each timing model compared with flat timing |
| `make picture`, `make picture-routed`, `make picture-spares` | the placed picture, the routed picture by unit, and the spare groups and decap |
| `make scan-sim` | a shift through all 16 scan chains (placed netlist; `make signoff` uses the routed one) |
| `make fourstate` | a four-state simulation that no control output is unknown after reset |
| `make own-checks` | utilization, SLVT share, clk insertion delay, placed instances, hold buffers, spare groups, decap share and the routed scan chains |
| `make decap-table` | capacitance and leakage of the kit's decap cells by circuit simulation, into `flow/decap_cells.txt` |
| `make hold-paths` | fast-corner hold paths of the built tree before repair (`HOLD_MODE`, `RESTITCH`) |
| `make eco-src`, `make eco-synth` | revision B's patched RTL, bench and model under `build/eco/src`, and its synthesized netlist |
| `make eco-route`, `make eco-gds` | revision B by the ECO stage on revision A's routed database, its timing in both modes and its GDS |
| `make eco-spef` | the two revisions' hand-off SPEF and clock arrivals compared |
| `make eco-masks`, `make eco-picture` | the masks that revision B changes, and a picture of the used spares and new wires |
| `make path-classes` | the worst setup paths of each class and of every port on a saved stage (`PATH_DB`, `PATH_STAGE`) |
| `make check-footprint` | with `VARIANT=fast` or `VARIANT=ring2`, the level's abstract and mean clk arrival at SS and FF against revision A's hand-off |
| `make ring2-lockstep` | with `VARIANT=ring2`, revision B's tile and the derivative simulated side by side from the same inputs, outputs and RAM images compared in every cycle |
| `make synth-pair` | with `VARIANT=lanes8`, revision B's sources at six and eight lanes synthesized with one script, the growth by unit and the derivative's goals |
| `make congestion-map` | routing demand against track capacity per gcell and layer from a first global route of the clock tree stage, for the regions that `CONGESTION_REGIONS` names, with a picture |
| `make signoff` | a clean rebuild to GDS, the hand-off views, the own checks and the whole sign-off, for revision A, revision B, the 1.2 GHz grade and the two derivatives |
| `make test` | the Python tests |
| `make ci` | the CI sequence |

`build/` holds every result and is not committed. A stage reruns only when the content of its
inputs changes. `make VARIANT=fast TARGET` runs any of the layout, hand-off and check targets for
the 1.2 GHz grade in `build/fast`, with the settings of `flow/fast.mk`, and `make VARIANT=ring2
TARGET` for the derivative in `build/ring2`, with those of `flow/ring2.mk`. Both read revision A's
floorplan for their pins, so revision A's floorplan is built first. `make VARIANT=lanes8 TARGET`
builds the eight-lane derivative in `build/lanes8` with the settings of `flow/lanes8.mk`, from its
own floorplan. Without a variant, the
hand-off, rule report and own-check targets read revision A unless `FINAL`, `CHAIN_LIST`,
`ROUTE_REPORT`, `SPARE_FIX` and `HANDOFF` name revision B's folders under `build/eco`, as
`make signoff` does.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence tools are named in
`tools/README.rst`, with their versions and the step that each runs. OpenROAD draws the
pictures and extracts the hand-off's parasitics, the static timer `sta` (OpenSTA) measures the
timing models and times their comparison with flat timing, and ImageMagick's `magick` reduces the routed pictures to a small palette. ngspice 45
with the kit's compiled BSIM-CMG model runs the decap estimate (`make decap-table`). Verilator
builds the testbench as sign-off does. Python 3.11 with pytest runs the reference model's
tests.
