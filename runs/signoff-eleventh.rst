signoff-eleventh: release 1.4's hand-off timing views on both revisions
=========================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit 1717942 from an empty build folder
(a worktree of that commit, ``build`` linked to an empty folder) in 83 minutes. It rebuilt
revision A to GDS, built and read back its hand-off views, compared each of its four timing models
with flat timing, ran its own checks and its sign-off; then made revision B by the ECO stage,
did the same for revision B, compared the two revisions' parasitics and clock arrivals
(``eco-spef``) and their GDS files, and ran revision B's sign-off with the [frozen] table. Both
ended in SIGNOFF PASS, and ``signoff/pending`` stayed empty:

.. code-block:: text

   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       15 of 15 items passed
   PASS  goals        11 of 11 items passed

Every own step passed on both revisions (``build/signoff_run/steps.txt`` and ``eco_steps.txt``);
the hand-off took 875 s for revision A and 933 s for revision B, with eight sessions side by side.
The sign-off figures of both revisions equal those of run signoff-tenth (setup +44.4 ps, hold FF
+8.4 ps, power 88.707 and 88.709 mW, cell area 11,042 um2), and the record wrote the same rows to
``runs/signoff.csv``, which is unchanged: the layouts are those of 1.3.

Hand-off parasitics
-------------------

Each revision's hand-off SPEF equals sign-off's ``parasitics/SS.spef`` of the same revision but
for its ``*DATE`` line. ``eco-spef``:

- the two hand-off SPEF files agree in total resistance on all 69,660 nets that the ECO did not
  change; total capacitance differs on 2,339 of them, by at most 0.779 fF (``_013298_``, 0.885 to
  1.663 fF), and 984 of them have a listed coupling to a changed net;
- with the 45 changed nets' wires taken out of both layouts, the two extractions agree in
  resistance and capacitance on all 69,660 other nets, so every difference comes from the changed
  wires;
- the stand-alone SDC files of both revisions give clock arrivals within 0.6 ps of each other:
  clk at SS early 213.42 and 212.82 ps, late 252.21 and 252.68 ps, mean 232.81 and 232.75 ps;
  sign-off's clock check reads 232.83 ps for revision A. At FF the means are 140.39 and 140.34 ps
  (sign-off 140.36 ps), and hclk reads 73.88 and 73.90 ps at SS.

Timing models against flat timing
---------------------------------

Model slack minus flat slack over all 937 signal ports and both load variants (2 fF and 12 fF on
every input and output wire), positive where the model is optimistic; the bar is 5 ps either way
and 2 ps of optimism:

===========  ==================  ==================  ==================  ==================
Revision     functional SS       functional FF       shift SS            shift FF
===========  ==================  ==================  ==================  ==================
A, setup     -1.51 to +1.47 ps   -1.54 to +1.12 ps   -1.51 to +1.47 ps   -1.72 to +1.12 ps
A, hold      -1.46 to +1.18 ps   -1.25 to +1.18 ps   -1.46 to +1.18 ps   -1.25 to +1.18 ps
B, setup     -1.51 to +1.47 ps   -1.54 to +1.12 ps   -1.51 to +1.47 ps   -1.72 to +1.12 ps
B, hold      -1.46 to +1.18 ps   -1.25 to +1.18 ps   -1.46 to +1.18 ps   -1.25 to +1.18 ps
===========  ==================  ==================  ==================  ==================

The worst ports, with the model's slack beside flat, for revision A. Revision B's worst ports and
differences are the same; its slacks differ from A's where the ECO's new logic lies, up to 84 ps
less setup slack on the AHB inputs that now reach the STATE and STATUS read terms
(``ahb_write`` 1053.8 to 970.0 ps at SS):

======================  ==========================  =========  =========  ============
Mode and corner         Port, check, variant        Flat       Model      Model - flat
======================  ==========================  =========  =========  ============
functional SS           ahb_rdata[26] setup high    2188.70    2187.19    -1.51
functional SS           ahb_wdata[5] setup high     1105.84    1107.32    +1.47
functional SS           ahb_wdata[0] hold high      116.29     114.83     -1.46
functional SS           ahb_rdata[26] hold high     110.46     111.64     +1.18
functional FF           ahb_rdata[26] setup high    2313.48    2311.95    -1.54
functional FF           ahb_wdata[1] setup high     1203.57    1204.69    +1.12
functional FF           ahb_wdata[0] hold high      51.65      50.40      -1.25
shift SS                ahb_addr[4] setup high      8380.36    8381.83    +1.47
shift FF                s_axis_tready setup high    9677.40    9675.68    -1.72
======================  ==========================  =========  =========  ============

The shift models carry setup and hold arcs of ``scan_en`` and ``test_mode`` to both clocks, and
input-to-output arcs from ``rst_n`` and ``test_mode`` to ``s_axis_tready`` and ``m_axis_tvalid``.
Their clock tree path arcs at a 20 ps clock slew read, for clk, 200.8 to 254.1 ps at SS and 121.0
to 159.0 ps at FF, and for hclk 57.9 to 68.4 ps and 38.1 to 45.2 ps.

Leakage (static timer on the routed netlist, both revisions): 2.344 mW at SS, of which the RAMs'
typical views 1.289 mW, and 1.359 mW at FF.

Excerpts of the comparison summaries, ``eco-spef`` and the sign-off summaries are in
``signoff-eleventh-report.txt``.
