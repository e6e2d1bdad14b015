fast-closure: the 1.2 GHz grade from the first route to sign-off
================================================================

Every attempt below ran the grade's whole layout from its placement (run fast-trial) with
``make GRADE=fast gds``, which takes two to four minutes, and was judged on the route stage's
timing on the router's extraction (``build/fast/route/route.log``) and, where it came close, by
``signoff run signoff/gaeta_ser_fast.toml --only slack,electrical,clocks``. Revision A's route
stage reads setup +38.5 ps at 909 ps and a mean clk arrival of 230.6 ps slow and 138.7 ps fast,
which sign-off reads as 232.8 and 140.4 ps. The grade must arrive within 5 ps of the sign-off
figures at both corners.

====  =========================================  ============  ===============  ===============
Step  Change                                     Setup, route  Setup, sign-off  clk mean, route
====  =========================================  ============  ===============  ===============
1     trial: the tree builder picks its buffers  -2.7 ps       not run          200.7 / 126.9
2     tree from revision A's LVT buffers         -10.9 ps      -6.8 ps          231.9 / 138.3
3     as 2, synthesis at high effort             +12.7 ps      not run          251.1 / 150.7
4     as 2, one buffer on the step registers     +1.0 ps       +5.8 ps          232.1 / 138.5
5     as 4, revision A's pins copied             +4.9 ps       not run          250.3 / 150.7
6     as 5, tree chosen and root trimmed         -1.8 ps       not run          230.8 / 138.3
7     as 6, two buffers on the step registers    +12.0 ps      see below        230.4 / 138.0
8     as 7, chain restitch mended                +14.5 ps      signoff-twelfth  230.7 / 138.2
====  =========================================  ============  ===============  ===============

Step 1. Left to choose, the tree builder took SLVT buffers for the grade's netlist, and the
tree came out 30 ps early at SS. The same run found the scan restitch stopping on chain 0:
setup repair had rebuffered the last flop's output with inverters that also feed its functional
loads, so the walk from ``scan_out[0]`` met an inverter. The restitch was changed to leave the
chain at the last buffer ahead of the port (and changed again in step 8). The tree gets revision
A's twelve LVT buffers from step 2 on.

Step 2. Sign-off's worst paths were two endpoints, both into the level tracker's step registers:

.. code-block:: text

   fail setup/func/SS: -0.006823 ns (at least 0), u_splice.acc_data[50]$_DFFE_PP_/QN to
     u_level_track.e1_steps[0]$_SDFF_PP0_/D; 2 of 29743 endpoints miss, by 0.01166 ns in all

The router's worst path is the same cone from the descriptor table (``u_desc_table.i1_def[1]``),
30 cells, all SLVT already, with its launch register behind the descriptor table's clock gate at
249.4 ps and the capture register at 215.1 ps: 34 ps of skew against it. The paths out of the
six step registers keep 397 to 444 ps.

Step 3 mapped the netlist at high synthesis effort. Placement read +11.2 ps against -7.3 ps and
the route +12.7 ps, but the tree came out 20 ps late at SS and 12 ps late at FF, and nothing in
the tree settings of that time could take it back. It was not kept; the setting stays at medium.

Step 4 put one ``BUFx2_ASAP7_75t_L`` on the step registers' clock (useful skew, none of them a
port register) and passed sign-off's slack, clocks and electrical checks: setup +5.8 ps, hold
+8.05 ps. Its hand-off then failed the footprint check on 901 pin shapes: the floorplan had placed
its own pins for its own netlist.

Step 5 copies every signal pin of revision A's floorplan (``scripts/pin_copy.py``). With the
pins moved the placement changed, and the tree came out 18 ps late. The builder's mean arrival
moved by up to 30 ps between netlists and placements, and with the buffer distance and the leaf
size it moved in no steady direction. On step 5's placement, each candidate in a fresh session:

=================  ==================  =================  ==================
Distance, leaf     Mean slow / fast    Distance, leaf     Mean slow / fast
=================  ==================  =================  ==================
default, default   263.6 / 157.9       80, default        247.0 / 149.5
default, 16        238.6 / 143.0       80, 32             233.8 / 141.9
default, 24        252.4 / 148.5       100, default       248.3 / 150.4
default, 32        237.7 / 143.0       100, 32            246.6 / 146.5
default, 48        261.0 / 154.7       100, 48            270.0 / 161.6
=================  ==================  =================  ==================

Step 6 builds the fifteen candidates on every placement, keeps the one that the root trim can
bring nearest revision A's means right after its tree (241.0 ps and 144.4 ps on the same
estimates), and trims the root: the root buffer in each of the twelve sizes, or one or two
buffers ahead of it. Here the default distance with 16 registers a leaf came out at 238.6 and
143.0 ps, and a ``BUFx10_ASAP7_75t_L`` root brought it to 240.9 and 143.8 ps. The route stage then
read 230.8 and 138.3 ps, within 0.4 ps of revision A's. The step registers were the worst again
at -1.8 ps, so step 7 gives them two buffers (about 35 ps later than their leaf net), which
left +12.0 ps on the router's extraction, with the next endpoints in the splice's distance
counters at +15.9 ps.

Step 7 went through the whole sign-off of the grade. Timing, clocks, electrical, frozen, routing,
LVS, power and the bench passed, but two checks failed on the routed netlist:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 370 s
         fail registers: 6 of 14581 registers' next states differ from the synthesised netlist:
         u_splice.rec_restart[12], u_splice.rec_restart[27], u_splice.rec_restart[42],
         u_splice.rec_slot_next[17], u_splice.rec_slot_next[1] and 1 more
   FAIL  gatesim      15 of 16 items passed, 772 s
         fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL (21 errors)

The equivalence proof of each stage's netlist against the RTL (``tools/equiv.sh``) passed on the
placed netlist and on the tree as built, and failed right after the chain restitch. The restitch
finds, for each chain, the pin that the new last flop must drive by walking back from
``scan_out`` through buffers. On four of the grade's chains that walk ran through repair buffers
(``load_slew6949``, ``load_slew6951``, ``rebuffer7022``, ``rebuffer7023``) whose outputs also feed
functional loads, and rewiring their inputs moved those loads to another flop. Step 1's change,
which stopped the walk at the first inverter, made this possible on the grade's placement. The
walk now stops at the last buffer whose output feeds nothing but the way to ``scan_out``. On
revision A's placement the new walk gives the same database byte for byte, and on the grade's the
netlists after the restitch and after routing prove equal to the RTL. The routed grade then read
+14.5 ps on the router's extraction with the mean clk arrival at 230.7 and 138.2 ps; its sign-off
is run signoff-twelfth.

CI proves only the placed netlist, so it could not have seen this fault; sign-off's proof of the
routed netlist did.
