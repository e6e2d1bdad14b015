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

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, clk 909 ps | >= 0 | +38.2 ps | signoff-seventh, 46ec5eb | met |
| Hold at SS and FF | >= 0 | +22.8 ps SS, +9.6 ps FF | signoff-seventh, 46ec5eb | met |
| Scan shift at 100 MHz, setup and hold | >= 0 | +737.2 ps, +9.6 ps | signoff-seventh, 46ec5eb | met |
| SLVT share of cells | <= 25% | 5.13% | signoff-seventh, 46ec5eb | met |
| clk insertion delay | <= 350 ps | 263 ps SS, 160 ps FF (latest register) | signoff-seventh, 46ec5eb | met |
| Static IR drop per rail | <= 3% | 2.53% VDD, 2.10% VSS (40 um bumps) | signoff-seventh, 46ec5eb | met |
| Shapes on reserved M6/M7 tracks | 0 | 0 | signoff-seventh, 46ec5eb | met |
| Clock trunk wire off M5 to M7 | pin access only | 38.1 um, all within 0.1 um of a pin | signoff-seventh, 46ec5eb | met |
| Padding on pin-dense cells | one site each side | 41,502 cells, none without | signoff-seventh, 46ec5eb | met |
| Router violations and DRC | 0 | 0 and 0 | signoff-seventh, 46ec5eb | met |
| Sustained output | 32,000 bytes per 1,000 cycles | 32,000 | signoff-seventh, 46ec5eb | met |
| Mutants caught | 85% all, 70% control | 86.7%, 95% | signoff-seventh, 46ec5eb | met |
| Line and branch coverage | 90% | 99.0%, 98.9% | signoff-seventh, 46ec5eb | met |
| Die area at freeze | <= 33,005 um2 | 33,004 um2 (229.77 x 143.64 um) | signoff-seventh, 46ec5eb | met |
| Start utilization | 50% | 49.94% | signoff-seventh, 46ec5eb | met |
| Placed instances | about 50,000 | 74,877 at LANES = 6 | signoff-seventh, 46ec5eb | over, see below |
| Power on the workload | estimate | 89.5 mW | signoff-seventh, 46ec5eb | |

## Status

The block is signed off. `make signoff` at commit 46ec5eb (run signoff-seventh) rebuilt it from
an empty build folder to GDS, built and read back the hand-off views, passed every own check
(rule report, scan shift simulation on the routed netlist, four-state check, utilization, SLVT
share and insertion delay) and ended in SIGNOFF PASS with 28 checks passed and `signoff/pending`
empty. Every figure in the table comes from that run. The first SIGNOFF PASS was run
signoff-sixth at b9cd0e4, with +2.1 ps of hold slack at FF; commit 46ec5eb raised the router's
hold repair margin from 5 to 12 ps, which cost 3,791 hold buffers and left setup within 0.3 ps.
The RTL was frozen in commit 3c86ee1 and changed after it only in the splice, twice, each for a
failing bench case (run bench-splice), and the outline stayed fixed at a core of
227.61 x 141.48 um.

The documents are the [Gaeta-SER specification](doc/spec.rst), the
[Gaeta-SER interface](doc/interface.rst) with the ports and registers, the
[design review](doc/design_review.rst) with its findings and tests, and the
[integration notes](doc/integration.rst) for the chip team. Runs are listed in
[runs/README.rst](runs/README.rst).

## Release 1.0

Version 1.0 is commit 5f71c94. Its design is that of commit 46ec5eb, and the one commit between
them changes only documents and run records. Its figures come from run signoff-seventh, made by
`make signoff` at 46ec5eb from an empty build folder. The sign-off command with its release bars
passed on the release commit, on that build (run release-1.0, SIGNOFF PASS with 29 checks passed
and its record check within the bars of `runs/signoff.csv`). An earlier release run at b98b95c on
the signoff-sixth build (run release-first) passed too, but that build's +2.1 ps of FF hold
slack was the reason for the rebuild, and it is not a release.

`make handoff` (and `make signoff`) puts the hand-off views in `build/handoff/`: the signed-off
GDS, the LEF abstract with the reserved tracks open, Liberty timing models at SS and FF, the pin
order, the routed netlist with and without physical cells, SPEF at SS and FF, stand-alone SDC
for each mode and corner, and the scan chain description. Each view is read back before the
target passes. The integration notes say what each one rests on. Figures of the timing models
and of sign-off on paths through a RAM rest on the RAMs' typical-only views and are estimates.

## Known weaknesses

- The hold slack at FF is 9.6 ps, the thinnest margin of the block. A chip that times the block
  flat should expect a few ps less.
- The IR figure rests on bumps every 40 um with 16 um pads, which the chip must provide. Fed from
  a single point a bump, the grid's drop reads about 4% (run ir-bumps).
- Both RAM types have a typical timing view only, derated by 10%, and no layout, so every
  figure through a RAM is an estimate and the GDS holds them as empty cells.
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
- The timing models cover functional mode only and were not compared path by path with flat
  timing. They leave out the crossing bounds, which are exceptions given with `-to`.
- The abstract's M9 obstruction covers the supply straps, as the layout tool's abstract writer
  makes it, and the implant layers are obstructed over the whole block.
- The stand-alone SDC files lose the common clock path credit on output paths, which makes them
  10.2 ps (setup) and 16.2 ps (hold) more pessimistic than sign-off at SS (run signoff-seventh).
- Most standard cells lose their unit's name in synthesis, so the picture gives each such cell
  the unit of most of its neighbours, starting from the named registers. Its colours show where
  each unit lies only approximately.
- The bench's cases where a complete record must leave while the next one waits always start
  with the output drained, so a first record whose end lands in a full beat is not run there.

## Building and testing

The test command is `make ci`. It runs the reference model's tests and the own checks' tests,
the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, synthesis,
floorplan, power grid, scan swap and placement with their own checks, the equivalence proof of
the placed netlist against the RTL, the early sign-off of the placed layout, the floorplan and
scan check and the scan shift simulation. `.ci/run` installs what the run needs and calls
`make ci`.

| Target | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/gaeta_ser.v` |
| `make floorplan` | outline, rule set, floorplan, power grid and scan flop swap |
| `make check-pdn` | stack pads on M8 against their own net's straps, from the grid database |
| `make place` | global placement, scan stitch, repair and detailed placement |
| `make check-place` | constraints, timed endpoints, legal placement and supplies, in each mode |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops, layers |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `make route`, `make gds` | clock tree, routing and the GDS |
| `make rule-report` | the manufacturability rule report on the routed database |
| `make handoff` | the hand-off views in `build/handoff/`, each read back |
| `make picture`, `make picture-routed` | the placed picture, and the routed picture by unit |
| `make scan-sim` | a shift through all 16 scan chains (placed netlist; `make signoff` uses the routed one) |
| `make fourstate` | a four-state simulation that no control output is unknown after reset |
| `make own-checks` | utilization, SLVT share and clk insertion delay |
| `make signoff` | a clean rebuild to GDS, the hand-off views, the own checks and the whole sign-off |
| `make test` | the Python tests |
| `make ci` | the CI sequence |

`build/` holds every result and is not committed. A stage reruns only when the content of its
inputs changes.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence tools are named in
`tools/README.rst`, with their versions and the step that each runs. OpenROAD draws the
pictures, and ImageMagick's `magick` reduces the routed picture to a small palette. Verilator
builds the testbench as sign-off does. Python 3.11 with pytest runs the reference model's
tests.
