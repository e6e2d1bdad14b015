# Gaeta-SER

Gaeta-SER is the Protocol Buffers serializer tile of a data-center RPC and analytics
accelerator. It takes record-ordered columnar data on a 384-bit AXI4-Stream (six 64-bit leaf
values a beat with their column ids and levels), encodes every value as a tagged field, holds
each submessage's body in a 16 KiB ring until its length is known, and sends the result out on a
256-bit AXI4-Stream with TKEEP. It is one flat block in ASAP7, 229.77 x 143.64 um, with the
stream logic on `clk` at 1.1 GHz and an AHB-Lite control slave on `hclk` at 400 MHz.

![Routed layout, cells coloured by unit](runs/routed-units.png)

The picture shows the routed block with each unit's cells in one colour, the ten RAMs as
outlines along the north edge and the pins as markers on the west, east and south edges.
Supply straps and wires are hidden.

The block is built at five levels. Revision A is the block of release 1.2 with the four RTL faults
mended in release 1.9 and its clock tree held to its earlier arrival in release 1.10, and revision
B the metal-only change of release 1.3 (STATUS.OVERRUN and STATE.REVISION), made with revision A's
spare gates on its routed database. The other three implement revision B's function again. The 1.2
GHz grade of release 1.5, `gaeta_ser_fast`, runs `clk` at 833 ps in revision A's outline, pins,
grid and clock arrival, for the accelerator's faster part. The derivative with two ring RAMs of
release 1.6, `gaeta_ser_ring2`, holds each ring bank in one 256x256 RAM in place of four 256x64
RAMs, with `clk` at 909 ps in the same footprint, for the next accelerator. The eight-lane
derivative of release 1.7, `gaeta_ser_lanes8`, has eight encoder lanes and the 512-bit stream
input, with `clk` at 909 ps in an outline of its own (235.602 x 147.150 um), for the accelerator's
full-rate part.

## Targets

| Target | Limit | Revision A | Revision B | 1.2 GHz grade | Derivative (ring2) | Eight-lane derivative (lanes8) | State |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Run, commit |  | signoff-nineteenth, d0ee004 | signoff-twenty-first, 8723923 | signoff-nineteenth, d0ee004 (layout of 1.9) | signoff-nineteenth, d0ee004 (layout of 1.9) | signoff-twentieth, 3633c84 (layout of 1.9) |  |
| Setup at SS with 5% OCV, clk 909 ps (grade 833 ps) | >= 0 | +36.1 ps | +36.1 ps | +28.5 ps | +36.2 ps | +14.6 ps | met |
| Hold at SS and FF | >= 0 | +19.4 ps SS, +7.2 ps FF | +19.4 ps SS, +6.3 ps FF | +20.4 ps SS, +6.7 ps FF | +19.5 ps SS, +8.3 ps FF | +18.3 ps SS, +9.3 ps FF | met |
| Scan shift at 100 MHz, setup and hold | >= 0 | +709.0 ps, +7.2 ps | +707.9 ps, +6.3 ps | +665.0 ps, +6.7 ps | +732.2 ps, +8.3 ps | +757.7 ps, +9.3 ps | met |
| SLVT share of cells | <= 25% | 5.38% | 5.38% | 8.56% | 5.56% | 6.09% | met |
| clk insertion delay, latest register (see below) | <= 350 ps | 239.5 ps SS, 146.7 ps FF | 239.5 ps SS, 146.7 ps FF | 276.5 ps SS, 162.8 ps FF | 246.3 ps SS, 149.1 ps FF | 248.4 ps SS, 148.1 ps FF | met |
| Static IR drop per rail | <= 3% | 2.52% VDD, 2.14% VSS (40 um bumps) | 2.52% VDD, 2.14% VSS | 2.68% VDD, 2.16% VSS | 2.28% VDD, 2.36% VSS | 2.10% VDD, 2.32% VSS | met |
| Shapes on reserved M6/M7 tracks | 0 | 0 | 0 | 0 | 0 | 0 | met |
| Clock trunk wire off M5 to M7 | pin access only | 40.87 um, all within 0.12 um of a pin | 40.87 um, all within 0.12 um of a pin | 46.35 um, all within 0.15 um of a pin | 58.29 um, all within 0.38 um of a pin | 45.73 um, all within 0.12 um of a pin | met |
| Padding on pin-dense cells | one site each side | 41,826 cells, none without | 41,826 cells, none without | 41,745 cells, none without | 42,013 cells, none without | 44,995 cells, none without | met |
| Router violations and DRC | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | met |
| Sustained output: workload; large-submessage and flat-record windows (lanes8 also small-field) | 32,000 bytes per 1,000 cycles | 32,000; large 32,000, flat 32,000 | 32,000; large 32,000, flat 32,000 | 32,000; large 32,000, flat 32,000 | 32,000; large 32,000, flat 32,000 | 32,000; large 32,000, flat 32,000, small 32,000 | met |
| Mutants caught | 85% all, 70% control | 86.7%, 95% | 86.7%, 95% | 86.7%, 95% | 86.7%, 95% | 86.7%, 100% | met |
| Line and branch coverage | 90% | 99.0%, 98.9% | 99.0%, 98.9% | 99.0%, 98.9% | 99.0%, 98.9% | 99.6%, 99.3% | met |
| Die area at freeze | <= 33,005 um2 | 33,004 um2 (229.77 x 143.64 um) | the same | 33,004 um2, the same outline | 33,004 um2, the same outline | 34,669 um2 (235.602 x 147.150 um), its own outline (goal <= 34,669 um2) | met |
| Start utilization (grade: at most 53%; derivatives: at most 51%) | 50% | 50.13% | 50.13% | 50.26% | 50.13% | 49.93% | met |
| Spare gate groups (release 1.2) | >= 30, every logic cell within 20 um of one | 40 groups, 40 complete, worst 19.004 um | 40 groups, 36 complete, worst 44.320 um | 40 groups, 40 complete, worst 19.086 um | 56 groups, 56 complete, worst 19.150 um | 40 groups, 40 complete, worst 19.581 um | met in A, the grade and both derivatives; B reported |
| Decap on the free row area (release 1.2) | >= 40% | 60.0%, 8,599 um2, about 136 pF | 60.0%, 8,599 um2, about 136 pF | 60.0%, 8,549 um2, about 135 pF | 60.0%, 8,807 um2, about 139 pF | 60.0%, 9,041 um2, about 143 pF | met |
| Cell area (release 1.1 goal, also ring2's; grade goal <= 11,700 um2; lanes8 goal <= 12,086 um2) | <= 11,200 um2 | 11,078 um2 | 11,078 um2 | 11,150 um2 | 11,140 um2 | 11,976 um2 | met |
| Power on the workload (release 1.1 goal; grade goal <= 99.5 mW; ring2 goal <= 71.4 mW; lanes8 goal <= 92.6 mW) | < 89.5 mW | 88.877 mW, estimate | 88.879 mW, estimate | 94.552 mW, estimate | 69.995 mW, estimate | 90.160 mW, estimate | met |
| Placed instances (release 1.1 goal, also ring2's; grade goal <= 74,000; lanes8 goal <= 75,400) | <= 70,000 | 68,773 | 68,773 | 69,960 | 69,727 | 74,422 | met |
| Hold buffers serving only scan inputs (release 1.1 goal) | <= 500 | 68 of 1,945 | 68 of 1,945 | 295 of 2,334 | 76 of 1,889 | 77 of 2,628 | met |
| Timing model against flat timing, functional SS (release 1.4) | every port within 5 ps, at most 2 ps optimistic | setup -0.60 to +1.16 ps, hold -0.64 to +0.90 ps | setup -0.60 to +1.16 ps, hold -0.64 to +0.90 ps | setup -0.45 to +1.06 ps, hold -0.63 to +1.05 ps | setup -0.44 to +1.05 ps, hold -0.66 to +1.07 ps | setup -0.76 to +1.27 ps, hold -0.75 to +0.78 ps | met |
| Timing model against flat timing, functional FF | the same | setup -0.70 to +0.65 ps, hold -0.42 to +0.53 ps | setup -0.69 to +0.65 ps, hold -0.42 to +0.53 ps | setup -0.54 to +0.58 ps, hold -0.42 to +0.48 ps | setup -0.53 to +0.53 ps, hold -0.50 to +0.49 ps | setup -0.82 to +0.74 ps, hold -0.54 to +0.61 ps | met |
| Timing model against flat timing, scan shift SS | the same | setup -0.80 to +1.17 ps, hold -0.64 to +0.90 ps | setup -0.80 to +1.17 ps, hold -0.64 to +0.90 ps | setup -0.81 to +1.06 ps, hold -0.63 to +1.05 ps | setup -0.81 to +1.05 ps, hold -0.66 to +1.07 ps | setup -0.81 to +1.27 ps, hold -0.75 to +0.78 ps | met |
| Timing model against flat timing, scan shift FF | the same | setup -1.71 to +0.65 ps, hold -0.42 to +0.53 ps | setup -1.71 to +0.65 ps, hold -0.42 to +0.53 ps | setup -1.72 to +0.57 ps, hold -0.42 to +0.48 ps | setup -1.72 to +0.53 ps, hold -0.50 to +0.49 ps | setup -1.73 to +0.74 ps, hold -0.54 to +0.61 ps | met |
| Cells added, removed, moved, resized, and nets rerouted (release 1.3 goals) | 0, and at most 80 nets |  | 0, 0, 0, 0, and 46 nets |  |  |  | met |
| Masks changed (release 1.3) | none above M5 and V4 |  | M2 to M5, V1 to V4 | all (new masks) | all (new masks) | all (new masks) | met |
| Hand-off SPEF, A against B, nets the ECO did not change (release 1.4) | equal | resistance equal on all 69,404; capacitance up to 1.50 fF on 1,889 nets beside the new wires, equal on all with the changed wires taken out |  |  |  |  | resistance met; capacitance differs by the new wires' coupling alone |
| Hand-off clk arrival at SS, A against B (release 1.4) | within 1 ps | mean 232.68 ps; reference register 213.80 to 251.56 ps | mean 232.69 ps; another reference register, 212.71 to 252.67 ps |  |  |  | means met; the named early and late arrivals 1.11 ps apart, own check eco-spef open (see the status) |
| Outline, ports, pin shapes, pin order and abstract (size, pins, supply pins, obstructions) against revision A (release 1.5) | unchanged, abstract equal |  |  | unchanged ([frozen] 4 of 4), abstract equal | unchanged ([frozen] 4 of 4), abstract equal | its own (1,099 pins) | met |
| Mean clk arrival against revision A's figures of releases 1.4 to 1.8, hand-off at SS and FF (release 1.5) | within 5 ps of 232.8 and 140.4 ps | 232.7 ps, 138.5 ps (trimmed to them from 1.10) |  | 235.58 ps, 142.49 ps | 236.91 ps, 142.82 ps | 239.40 ps, 143.54 ps (not held) | met by revision A, the grade and the two-RAM derivative |
| Idle power, TT, both clocks running, no traffic (estimate for the budget, run power-budget; revisions A and B measured again on their 1.10 layouts) | none | 34.95 mW (61.0 mW on sign-off's basis) | 34.95 mW (61.0 mW) | 38.31 mW (64.3 mW), release 1.8 layout | 16.56 mW (42.6 mW), release 1.8 layout | 35.42 mW (61.4 mW), release 1.8 layout; small-field window 70.80 mW (96.8 mW) | reported; the grade and the derivatives keep release 1.8's figures, not measured on their later layouts |
| Placed instances (plan) | about 50,000 | 68,773 at LANES = 6 | 68,773 | 69,960 | 69,727 | 74,422 at LANES = 8 | over, see the specification's known weaknesses |

The figures of revision A, the grade and the two-RAM derivative come from run signoff-nineteenth at
d0ee004, those of the eight-lane derivative from run signoff-twentieth at 3633c84 and those of
revision B from run signoff-twenty-first at 8723923. The grade's, the two-RAM derivative's and the
eight-lane derivative's routed DEF and GDS are byte for byte those of release 1.9, and revision A's
DEF and GDS at 3633c84 and 8723923 are those of run signoff-nineteenth. The timing model rows give
the model's slack minus flat timing's, over every port and both load variants of the comparison, so
a positive figure is optimism.

The clk insertion delay is the clock arrival of the latest register in the route stage's clock
report, on the layout tool's own extraction, with the `BUFx2_ASAP7_75t_L` driver on `clk` and
midway between the early and late arrival, so without the 5% derates. The
[Gaeta-SER integration notes](doc/integration.rst#clocks), section Clocks, give the latest arrival
with the late derate and in the timing models' arc from the bare pin.

## Status

Release 1.10 holds revision A's clock tree to its arrival of releases 1.4 to 1.8 again, and the
documents say where the output's full rate ends. Revision A's tree is now chosen among fifteen
candidate trees and its root trimmed, as the grade's is, and its mean clk arrival is 232.7 ps at SS
and 138.5 ps at FF (248.4 and 147.6 ps in 1.9), so the grade and the two-RAM derivative, held to the
same figures, take its place again within 4.3 ps. `make signoff` at d0ee004 (run signoff-nineteenth,
152 minutes, from an empty build folder) signed off revision A (28 checks passed), the grade and the
two-RAM derivative (29 each) with every own check passing. In that run revision B's ECO was wrong,
because the repair after the new tree had swapped a gate's inputs on one of the gate map's paths,
and revision A's exported clock targets had reached the eight-lane derivative's tree. Both were
mended (8723923 and 3633c84), and partial runs on the same build signed off the eight-lane
derivative (run signoff-twentieth, SIGNOFF PASS, every own check, its layout of 1.9 again) and
revision B (run signoff-twenty-first, SIGNOFF PASS with 29 checks passed).

Open: revision B's own check eco-spef fails and stands in `signoff/pending`. Revision B's
stand-alone SDC files name clk early and late arrivals 1.09 and 1.11 ps from revision A's, over the
check's 1 ps bar, because the sign-off helper takes another register as the one nearest the mean in
each revision. The means agree within 0.01 ps and each register's arrival within 0.003 ps, so the
make signoff summary of revision B reads SIGNOFF OPEN. The tree that the trim chose also moved hclk
to 61.0 ps at SS and 35.6 ps at FF (72.5 and 45.6 ps in 1.9), which nothing holds. Revision B's hold
at FF is +6.3 ps, the thinnest margin of any level, on the scan link into its overrun register. The
release bars (`--release`) were not run on 1.9 or 1.10.

The output stays full only up to an outermost submessage of 15,839 bytes when records back to
back each hold one (run rate-edge, at every level); above that each record takes 2 to 23 cycles
more, as the [specification's known weaknesses](doc/spec.rst#known-weaknesses) say.

The RTL was frozen in commit 3c86ee1 and changed after it in the splice, twice, each for a failing
bench case (run bench-splice), and in release 1.9 in the scope stack, the splice and the clk reset
synchronizer, for four faults that each have a bench test that failed before the mend (run
rtl-repair, design review rows F1 to F4). Revision B, the grade and the derivatives change no file
of revision A's RTL, bench or model. Their changes are patches in `eco/`, in `ring2/` for the
two-RAM derivative's ring and in `lanes8/` for the eight-lane derivative's lane count and bench
window. Revision B's gate map names nets of revision A's routed netlist, so it was found again for
releases 1.9 and 1.10. The map of releases 1.3 to 1.8 stays in `eco/gates_1_8.tcl`, outside the
build and CI, and runs with the ECO stage at commit f1d1ca3.

What each release changed, with its commits, figures and runs, is in the
[Gaeta-SER release notes](doc/release_notes.rst), one section per release, the latest in
[section Release 1.10](doc/release_notes.rst#release-1-10). The known weaknesses of every level are
in the [Gaeta-SER specification, section Known weaknesses](doc/spec.rst#known-weaknesses). The
other documents are the [Gaeta-SER interface](doc/interface.rst) with the ports and registers,
the [design review](doc/design_review.rst) with its findings and tests, and the
[integration notes](doc/integration.rst) for the chip team. Runs are listed in
[runs/README.rst](runs/README.rst).

## Releases

Each release is one commit. To rebuild one, clone the repository at that commit, make `build/` an
empty folder (or a link to one) and run `make signoff SIGNOFF_ARGS="--record -j 8"`, which builds
every level of that release from its sources and signs each off. The run named beside it is the
release's sign-off record, with the figures to expect. The release notes say which levels each
release's run builds and which commands build one level alone.

| Version | Commit | What it adds | Sign-off record |
| --- | --- | --- | --- |
| 1.10 | d47fd38 | revision A's clk arrival of 1.4 to 1.8 again, revision B's gate map found again, where full output rate ends | signoff-nineteenth, signoff-twentieth, signoff-twenty-first |
| 1.9 | ccf07a7 | the four RTL faults of 1.8 mended, every level laid out again, revision B's gate map found again, hclk root at its pin, port buffer and clock trunk fixes | signoff-seventeenth, signoff-eighteenth |
| 1.8 | f1d1ca3 | the eight-lane derivative signed off on its corrected cell area goal, idle and small-field window power in the integration notes, this shorter README | signoff-fifteenth, release-1.8 |
| 1.7 | fae641d | the eight-lane derivative `gaeta_ser_lanes8` (its cell area goal pending) | signoff-fourteenth, release-1.7 |
| 1.6 | 8857c06 | the derivative with two ring RAMs `gaeta_ser_ring2` | signoff-thirteenth, release-1.6 |
| 1.5 | 119b52c | the 1.2 GHz grade `gaeta_ser_fast` | signoff-twelfth, release-1.5 |
| 1.4 | 38c5c28 | hand-off timing models and their comparison with flat timing | signoff-eleventh, release-1.4 |
| 1.3 | 96adbd7 | revision B, the metal-only ECO (`make signoff` also builds it) | signoff-tenth, release-1.3 |
| 1.2 | 232bcef | spare gates and decap | signoff-ninth, release-1.2 |
| 1.1 | 645a02f | the release goals of power, cell area and instances | signoff-eighth, release-1.1 |
| 1.0 | 5f71c94 | revision A | signoff-seventh, release-1.0 |

## Building and testing

The test command is `make ci`, and `.ci/run` installs what the run needs and calls it. It runs
the reference model's tests and the own checks' tests, and for revision A the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL, the flow through placement with its
checks, the equivalence proof of the placed netlist against the RTL, the early sign-off of the
placed layout, the floorplan and scan check and the scan shift simulation. Revision B's patches are
applied to copies, with the patched model's tests and the design and bench checks on the patched
RTL. The grade and the two derivatives each get the lock, design and bench checks of their own
configuration, the flow through placement with its checks, the equivalence proof of the placed
netlist (against revision B's RTL for the grade, against their own for the derivatives), the early
sign-off and the floorplan check. The two-RAM derivative adds the lock-step simulation against
revision B, and the eight-lane derivative runs its bench with the small-field window and checks
its pin band.

| Target | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/gaeta_ser.v` |
| `make floorplan` | outline, rule set, floorplan, power grid and scan flop swap |
| `make check-pdn` | stack pads on M8 against their own net's straps, from the grid database |
| `make place` | global placement, scan stitch, repair, spare gates and detailed placement |
| `make check-place` | constraints, timed endpoints, legal placement and supplies, in each mode |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops, layers; with `VARIANT=ring2` also the ring pair, its channel and the prefix RAMs; with `VARIANT=lanes8` also the west pin band and the pin pitch |
| `make equiv`, `make equiv-cts` | equivalence with the RTL of the placed netlist, and of the clock tree stage's netlist, which global routing waits for |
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
| `make eco-spef`, `make eco-masks`, `make eco-picture` | the two revisions' hand-off SPEF and clock arrivals compared, the masks that revision B changes, and a picture of the used spares and new wires |
| `make path-classes` | the worst setup paths of each class and of every port on a saved stage (`PATH_DB`, `PATH_STAGE`) |
| `make check-footprint` | with `VARIANT=fast` or `VARIANT=ring2`, the level's abstract and mean clk arrival at SS and FF against revision A's hand-off |
| `make ring2-lockstep` | with `VARIANT=ring2`, revision B's tile and the derivative simulated side by side from the same inputs, outputs and RAM images compared in every cycle |
| `make synth-pair` | with `VARIANT=lanes8`, revision B's sources at six and eight lanes synthesized with one script, the growth by unit and the derivative's goals |
| `make congestion-map` | routing demand against track capacity per gcell and layer from a first global route of the clock tree stage, for the regions that `CONGESTION_REGIONS` names, with a picture |
| `make signoff` | a clean rebuild to GDS, the hand-off views, the own checks and the whole sign-off, for all five levels |
| `make rate-edge` | the bench's `test=rate_edge` at the RTL for records of 490 to 511 beats, each one outermost submessage, into a table of output rate by body size (`RATE_ECO=1` for revision B, `VARIANT=...` for the others) |
| `make power-budget` | idle power and, with `VARIANT=lanes8`, the small-field window's power by the static timer from gate-level runs (`make power-budget-eco` for revision B) |
| `make test`, `make ci` | the Python tests, and the CI sequence |

`build/` holds every result and is not committed. A stage reruns only when the content of its
inputs changes. `make VARIANT=fast TARGET`, `make VARIANT=ring2 TARGET` and
`make VARIANT=lanes8 TARGET` run any layout, hand-off or check target for the grade, the two-RAM
derivative or the eight-lane derivative in `build/VARIANT`, with the settings of `flow/VARIANT.mk`.
The grade and the two-RAM derivative read revision A's floorplan for their pins, so it is built
first, and the eight-lane derivative has a floorplan of its own. Without a variant, the hand-off,
rule report and own-check targets read revision A unless `FINAL`, `CHAIN_LIST`, `ROUTE_REPORT`,
`SPARE_FIX` and `HANDOFF` name revision B's folders under `build/eco`, as `make signoff` does.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF
PASS is signed off. Synthesis, layout, simulation and equivalence tools are named in
[tools/README.rst](tools/README.rst), with their versions and the step that each runs, and
everything that names them stands in `tools/`. OpenROAD draws the pictures and extracts the
hand-off's parasitics, the static timer `sta` (OpenSTA) measures the timing models and times their
comparison with flat timing, and ImageMagick's `magick` reduces the routed pictures to a small
palette. ngspice 45 with the kit's compiled BSIM-CMG model runs the decap estimate
(`make decap-table`). Verilator builds the testbench as sign-off does. Python 3.11 with pytest runs
the reference model's tests.
