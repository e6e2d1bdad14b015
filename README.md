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
| Setup at SS with 5% OCV, clk 909 ps | >= 0 | +44.4 ps | signoff-ninth, df7fbf1 | met |
| Hold at SS and FF | >= 0 | +26.5 ps SS, +8.4 ps FF | signoff-ninth, df7fbf1 | met |
| Scan shift at 100 MHz, setup and hold | >= 0 | +739.1 ps, +8.4 ps | signoff-ninth, df7fbf1 | met |
| SLVT share of cells | <= 25% | 6.04% | signoff-ninth, df7fbf1 | met |
| clk insertion delay | <= 350 ps | 239 ps SS, 147 ps FF (latest register) | signoff-ninth, df7fbf1 | met |
| Static IR drop per rail | <= 3% | 2.53% VDD, 2.14% VSS (40 um bumps) | signoff-ninth, df7fbf1 | met |
| Shapes on reserved M6/M7 tracks | 0 | 0 | signoff-ninth, df7fbf1 | met |
| Clock trunk wire off M5 to M7 | pin access only | 47.2 um, all within 0.12 um of a pin | signoff-ninth, df7fbf1 | met |
| Padding on pin-dense cells | one site each side | 41,582 cells, none without | signoff-ninth, df7fbf1 | met |
| Router violations and DRC | 0 | 0 and 0 | signoff-ninth, df7fbf1 | met |
| Sustained output | 32,000 bytes per 1,000 cycles | 32,000 | signoff-ninth, df7fbf1 | met |
| Mutants caught | 85% all, 70% control | 86.7%, 95% | signoff-ninth, df7fbf1 | met |
| Line and branch coverage | 90% | 99.0%, 98.9% | signoff-ninth, df7fbf1 | met |
| Die area at freeze | <= 33,005 um2 | 33,004 um2 (229.77 x 143.64 um) | signoff-ninth, df7fbf1 | met |
| Start utilization | 50% | 49.94% | signoff-ninth, df7fbf1 | met |
| Spare gate groups (release 1.2) | >= 30, every logic cell within 20 um of one | 40 groups of 19 cells, worst 19.0 um | signoff-ninth, df7fbf1 | met |
| Decap on the free row area (release 1.2) | >= 40% | 60.0%, 8,617 um2, about 136 pF (estimate) | signoff-ninth, df7fbf1 | met |
| Cell area (release 1.1 goal) | <= 11,200 um2 | 11,042 um2 with spares (1.1: 10,948) | signoff-ninth, df7fbf1 | met |
| Power on the workload (release 1.1 goal) | < 89.5 mW | 88.7 mW (1.1: 88.3), estimate | signoff-ninth, df7fbf1 | met |
| Placed instances (release 1.1 goal) | <= 70,000 | 68,963 with 760 spares (1.1: 67,993) | signoff-ninth, df7fbf1 | met |
| Hold buffers serving only scan inputs (release 1.1 goal) | <= 500 | 83 of 2,421 (1.1: 77 of 2,410) | signoff-ninth, df7fbf1 | met |
| Placed instances (plan) | about 50,000 | 68,963 at LANES = 6 | signoff-ninth, df7fbf1 | over, see below |

## Status

The block is signed off. `make signoff` at commit df7fbf1 (run signoff-ninth) rebuilt it from an
empty build folder to GDS, built and read back the hand-off views, passed every own check (rule
report, scan shift simulation on the routed netlist, four-state check, utilization, SLVT share,
insertion delay, placed instances, hold buffers, spare groups, decap share and the scan chains as
routed) and ended in SIGNOFF PASS with 28 checks passed, the six goals among them, and
`signoff/pending` empty. Every figure in the table comes from that run, and the decap capacitance
from `make check-decap` on its build. The commits after it up to the release change only the
decap capacitance table and its check, comments and documents. The RTL was frozen in commit
3c86ee1 and changed after it only in the splice, twice, each for a failing bench case (run
bench-splice), and the outline stayed fixed at a core of 227.61 x 141.48 um.

The documents are the [Gaeta-SER specification](doc/spec.rst), the
[Gaeta-SER interface](doc/interface.rst) with the ports and registers, the
[design review](doc/design_review.rst) with its findings and tests, and the
[integration notes](doc/integration.rst) for the chip team. Runs are listed in
[runs/README.rst](runs/README.rst).

## Release 1.2

Version 1.2 is commit 232bcef. Its design is that of commit df7fbf1, and the commits between them
add the decap capacitance table to the decap check and change comments, documents and run records.
The sign-off command with its release bars passed on the release commit, on the signoff-ninth
build (run release-1.2, SIGNOFF PASS with 29 checks passed and its record check within the bars
of `runs/signoff.csv`).

Release 1.2 adds spare gates for metal-only fixes and decap in the base layers, with the RTL,
constraints, outline, derates, uncertainties and the 12 ps hold repair margin of 1.1. Its figures
come from run signoff-ninth. What changed:

- 40 groups of 19 spare cells (inverters, buffers, a hold cell, NAND2, NOR2, AOI21, OAI21, XOR2,
  XNOR2, two scan flops and two tie cells) stand on a grid of about 28 by 25 um and in the
  channels between the ring RAMs, placed after placement repair and fixed from then on. Every
  logic cell is within 19.0 um of a group. Inputs are tied low, outputs are open, and the spare
  flops are on the clock tree (two on hclk, beside the AHB slave) and on no scan chain. The
  hand-off views gain `gaeta_ser_spares.csv`, and the integration notes say how a fix uses them.
- Decap cells of the L flavour fill 60% of the free row area before detailed routing, the bins of
  highest estimated switching power first, about 136 pF by an estimate from circuit simulation of
  the kit's cells (`make decap-table`). Fillers take the rest after routing, as before.
- `make check-spares`, `make check-decap` and `make check-chains` join `make signoff`. The last
  traces every scan chain in the routed netlist and holds it to the chain list that ships.
  `make picture-spares` draws the groups and the decap (`runs/spares-decap.png`).
- Against 1.1: cell area 10,948 to 11,042 um2, placed instances 67,993 to 68,963, workload power
  88.3 to 88.7 mW, setup +38.3 to +44.4 ps, FF hold +10.4 to +8.4 ps. The new clock tree is 25 ps
  shorter at SS, and the scan chain order is new again. The sign-off configuration adds a goal on
  the mean clk arrival.

`make handoff` (and `make signoff`) puts the hand-off views in `build/handoff/`: the signed-off
GDS, the LEF abstract with the reserved tracks open, Liberty timing models at SS and FF, the pin
order, the routed netlist with and without physical cells, SPEF at SS and FF, stand-alone SDC
for each mode and corner, the scan chain description and the list of spare cells. Each view is
read back before the target passes. The integration notes say what each one rests on. Figures of
the timing models and of sign-off on paths through a RAM rest on the RAMs' typical-only views and
are estimates.

Version 1.1 is commit 645a02f, with the figures of run signoff-eighth and its design of commit
9354d6e. Version 1.0 is commit 5f71c94, with the figures of run signoff-seventh. To rebuild
either, check out its commit and run `make signoff` from an empty build folder, as for any
release.

## Known weaknesses

- The hold slack at FF is 8.4 ps, the thinnest margin of the block, at a RAM address input. The
  router's extraction reads it at the 12 ps repair margin, and sign-off 3.7 ps lower. A chip that
  times the block flat should expect a few ps less again.
- Sign-off's comparison of the RTL with the routed netlist is not a full proof: 15 of its 44,763
  compare points, `u_egress.head_bytes` and `u_egress.spare_bytes` bits 0 to 4 and
  `u_level_track.e1_steps` bits 0 and 2 to 5, rest on 64 random runs of 20,000 cycles without a
  difference. They are sums of many small terms that synthesis builds as adder trees of another
  shape, and the comparison left them undecided within its conflict limit. This held in 1.0 and
  1.1 too.
- The IR figure rests on bumps every 40 um with 16 um pads, which the chip must provide. Fed from
  a single point a bump, the grid's drop reads about 4% (run ir-bumps).
- Both RAM types have a typical timing view only, derated by 10%, and no layout, so every
  figure through a RAM is an estimate and the GDS holds them as empty cells. Their 50 ps hold
  time takes about 810 of the block's hold cells.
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
- The timing models cover functional mode only and were not compared path by path with flat
  timing. They leave out the crossing bounds, which are exceptions given with `-to`.
- The abstract's M9 obstruction covers the supply straps, as the layout tool's abstract writer
  makes it, and the implant layers are obstructed over the whole block.
- The stand-alone SDC files lose the common clock path credit on output paths, which makes them
  10.2 ps (setup and hold) more pessimistic than sign-off at SS (run signoff-ninth).
- No metal-only fix has been made with the spare cells, and no dynamic drop analysis was run with
  the decap. The decap's capacitance and leakage are estimates, since the kit's Liberty gives
  neither.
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
| `make place` | global placement, scan stitch, repair, spare gates and detailed placement |
| `make check-place` | constraints, timed endpoints, legal placement and supplies, in each mode |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops, layers |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `make route`, `make gds` | clock tree with the scan chains stitched again in tree order, decap, routing and the GDS |
| `make rule-report` | the manufacturability rule report on the routed database |
| `make handoff` | the hand-off views in `build/handoff/`, each read back |
| `make picture`, `make picture-routed`, `make picture-spares` | the placed picture, the routed picture by unit, and the spare groups and decap |
| `make scan-sim` | a shift through all 16 scan chains (placed netlist; `make signoff` uses the routed one) |
| `make fourstate` | a four-state simulation that no control output is unknown after reset |
| `make own-checks` | utilization, SLVT share, clk insertion delay, placed instances, hold buffers, spare groups, decap share and the routed scan chains |
| `make decap-table` | capacitance and leakage of the kit's decap cells by circuit simulation, into `flow/decap_cells.txt` |
| `make hold-paths` | fast-corner hold paths of the built tree before repair (`HOLD_MODE`, `RESTITCH`) |
| `make signoff` | a clean rebuild to GDS, the hand-off views, the own checks and the whole sign-off |
| `make test` | the Python tests |
| `make ci` | the CI sequence |

`build/` holds every result and is not committed. A stage reruns only when the content of its
inputs changes.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence tools are named in
`tools/README.rst`, with their versions and the step that each runs. OpenROAD draws the
pictures, and ImageMagick's `magick` reduces the routed pictures to a small palette. ngspice 45
with the kit's compiled BSIM-CMG model runs the decap estimate (`make decap-table`). Verilator
builds the testbench as sign-off does. Python 3.11 with pytest runs the reference model's
tests.
