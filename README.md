# Gaeta-SER

Gaeta-SER is the Protocol Buffers serializer tile of a data-center RPC and analytics
accelerator. It takes record-ordered columnar data on a 384-bit AXI4-Stream (six 64-bit leaf
values a beat with their column ids and levels), encodes every value as a tagged field, holds
each submessage's body in a 16 KiB ring until its length is known, and sends the result out on a
256-bit AXI4-Stream with TKEEP. It is one flat block in ASAP7, with the stream logic on `clk` at
1.1 GHz and an AHB-Lite control slave on `hclk` at 400 MHz.

![Placed layout](runs/placed.png)

The routed layout is in `runs/routed.png`.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the
review findings with their tests are in `doc/design_review.rst`.

## Status

The frozen RTL is routed to GDS and has been through `make signoff`: every own check and 27 of
the sign-off command's checks pass, and one DRC rule (M8.S.4, 30 markers at via stacks of the
power grid over a ring RAM) fails. It is not signed off. That rule stands in `signoff/pending`,
so the run ends in SIGNOFF OPEN with the list and SIGNOFF FAIL without it. Figures are from run
signoff-third at commit 75005ec (`runs/signoff-third.rst`, table in `runs/README.rst`). The RTL
is frozen with the RTL of commit 4e279bf, and the outline is fixed at a core of
227.61 x 141.48 um and a die of 229.77 x 143.64 um (33,004 um2). After the freeze an RTL change
needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup at SS with 5% OCV, clk 909 ps | >= 0 | +35.7 ps | met |
| Hold at SS and FF | >= 0 | +10.4 ps SS, +3.9 ps FF | met |
| SLVT share of cells | <= 25% | 5.03% | met |
| clk insertion delay | <= 350 ps | 251 ps SS, 154 ps FF (latest register) | met |
| Static IR drop per rail | <= 3% | 2.48% VDD, 1.92% VSS (40 um bumps) | met |
| Shapes on reserved M6/M7 tracks | 0 | 0 | met |
| Clock trunk wire off M5 to M7 | pin access only | all within 0.1 um of a pin | met |
| Sustained output | 32,000 bytes per 1,000 cycles | 32,000 | met |
| Router violations and DRC | 0 | 0 and 30 (M8.S.4) | open |
| Mutants caught | 85% all, 70% control | 86.7%, 90% | met |
| Line and branch coverage | 90% | 99.0%, 98.9% | met |
| Placed instances | about 50,000 | 70,723 at LANES = 6 | over, see below |
| Start utilization | 50% | 49.99% | met |

Known weaknesses:

- DRC rule M8.S.4 fails where power grid stacks end on an M8 strap of their own net with a tab
  past the strap's edge; the deck ran on 69 of 345 windows, so there may be more.
- The IR figure rests on bumps every 40 um with 16 um pads; with a single feed point a bump the
  drop reads about 4%.
- The hand-off views (LEF, Liberty, SPEF, SDC and netlist) are not yet built by the Makefile.
- The planned 50,000 placed instances are exceeded even at the smallest lane count, because the
  packer and the splice are much larger than the plan estimated (specification, Sizes and
  margins).
- The workload's throughput figure is measured in two steady windows, one for each traffic mix.
  When the first submessage arrives after a long run of flat records, the output stops for four
  cycles while the prefix record reaches the splice; that change-over lies outside both windows.
- Counters are only tested below 2^32, so their upper 16 bits and the COUNT_HI carry are checked
  by reasoning and not by simulation.

## Building and testing

The test command is `make ci`. It runs the reference model's tests and the flow scripts' own
tests, the sign-off command's design, bench and mutant checks on the RTL, synthesis, floorplan,
power grid, scan swap and placement with their own checks, the equivalence proof of the placed
netlist against the RTL, the early sign-off of the placed layout, the floorplan and scan check and
the scan shift simulation. `.ci/run` installs what the run needs and calls `make ci`.

| Target | What it does |
|---|---|
| `make synth` | synthesis to `build/synth/gaeta_ser.v` |
| `make floorplan` | outline, rule set, floorplan, power grid and scan flop swap |
| `make place` | global placement, repair and detailed placement |
| `make picture` | the layout picture of the placed design |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops, layers |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `make route`, `make gds` | clock tree, routing and the GDS |
| `make rule-report` | the manufacturability rule report on the routed database |
| `make scan-sim` | a shift through all 16 scan chains (placed netlist; `make signoff` uses the routed one) |
| `make fourstate` | a four-state simulation that no control output is unknown after reset |
| `make own-checks` | utilization, SLVT share and clk insertion delay |
| `make signoff` | a clean rebuild to GDS, the own checks and the whole sign-off |
| `make test` | the Python tests |
| `make ci` | the CI sequence |

`build/` holds every result and is not committed. A stage reruns only when the content of its
inputs changes.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence tools are named in
`tools/README.rst`, with their versions and the step that each runs. OpenROAD draws the
pictures, and Verilator builds the testbench as sign-off does. Python 3.11 with pytest runs the
reference model's tests.
