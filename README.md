# Gaeta-SER

Gaeta-SER is the Protocol Buffers serializer tile of a data-center RPC and analytics
accelerator. It takes record-ordered columnar data on a 384-bit AXI4-Stream (six 64-bit leaf
values a beat with their column ids and levels), encodes every value as a tagged field, holds
each submessage's body in a 16 KiB ring until its length is known, and sends the result out on a
256-bit AXI4-Stream with TKEEP. It is one flat block in ASAP7, with the stream logic on `clk` at
1.1 GHz and an AHB-Lite control slave on `hclk` at 400 MHz.

![Placed layout](runs/placed.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the
review findings with their tests are in `doc/design_review.rst`.

## Status

The block is routed to GDS and has been through the whole sign-off, which passes every check but
the static IR drop. It is not signed off: the IR drop stands in `signoff/pending` and the run ends
in SIGNOFF FAIL without that list, SIGNOFF OPEN with it. Figures are from the sign-off run
signoff-second at commit 80ab483 (`runs/signoff-second.rst`, table in `runs/README.rst`), and the
own checks from the same build. The RTL is frozen with the RTL of commit 4e279bf, and the
outline is fixed at a core of 227.61 x 141.48 um and a die of 229.77 x 143.64 um (33,004 um2).
After the freeze an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup at SS with 5% OCV, clk 909 ps | >= 0 | +30.7 ps | met |
| Hold at SS and FF | >= 0 | +11.8 ps SS, +3.8 ps FF | met |
| SLVT share of cells | <= 25% | 5.2% | met |
| clk insertion delay | <= 350 ps | 232 ps SS, 143 ps FF (latest register) | met |
| Static IR drop per rail | <= 3% | 9.19% VDD, 6.36% VSS | open |
| Shapes on reserved M6/M7 tracks | 0 | 0 | met |
| Clock trunk wire off M5 to M7 | pin access only | 34 um, all within 0.08 um of a pin | met |
| Sustained output | 32,000 bytes per 1,000 cycles | 32,000 | met |
| Router violations and DRC | 0 | 0 and 0 | met |
| Mutants caught | 85% all, 70% control | 86.7%, 90% | met |
| Line and branch coverage | 90% | 99.0%, 98.9% | met |
| Placed instances | about 50,000 | 71,068 at LANES = 6 | over, see below |
| Start utilization | 50% | 50.0% | met |

Known weaknesses:

- The IR drop misses its limit at the two prefix RAMs, whose supply pins each reach the grid
  through one via stack of single cuts, and the analysis feeds each net over its M9 pin shapes
  rather than at bump points.
- The planned 50,000 placed instances are exceeded even at the smallest lane count, because the
  packer and the splice are much larger than the plan estimated (specification, Sizes and
  margins).
- The workload's throughput figure is measured in two steady windows, one for each traffic mix.
  When the first submessage arrives after a long run of flat records, the output stops for four
  cycles while the prefix record reaches the splice; that change-over lies outside both windows.
- The four-state check found the egress control bits unreset after reset (fixed in commit
  4e279bf, after the figures of signoff-second).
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
| `make scan-sim` | a shift through all 16 scan chains on the placed netlist |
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
