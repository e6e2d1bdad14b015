Run handoff-extraction: why the two revisions' hand-off parasitics differed, and the models
============================================================================================

Trials of the release 1.4 hand-off work, on the signoff-tenth build (commit 4174a3b, both
revisions as released in 1.3). The scripts were run by hand from ``/tmp`` unless a make target is
named; what they showed went into ``flow/handoff*.tcl`` and ``scripts/handoff_*.py``.

Extraction
----------

Each SPEF below was compared net by net: total capacitance (the ``*D_NET`` figure) and the sum of
the ``*RES`` values. Ratios are medians over the 69,686 nets common to both files.

======================================  ===================  ======================
Compared                                resistance           total capacitance
======================================  ===================  ======================
A hand-off (1.3) against sign-off A     sign-off 1.9% higher sign-off 12.6% lower
B hand-off (1.3) against sign-off B     sign-off 24.6% lower sign-off 12.6% lower
                                        (0.8% to 37.7%)
sign-off A against sign-off B           equal on all 69,660  see below
                                        unchanged nets
======================================  ===================  ======================

In release 1.3 the clk mean arrival in the stand-alone SDC at SS read 230.6 ps for revision A and
235.4 ps for revision B; sign-off's clock check read 232.8 ps for both.

Causes, each found by rerunning one step:

1. Via resistance. Revision A's hand-off read the flow's saved database, whose technology carries
   the platform's layer and via resistances: the layout stages run ``setRC.tcl``, whose
   ``set_layer_rc -via`` writes 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and
   6.3 on V8 into the database. Revision B's database was built by the ECO stage from its spliced
   DEF and the kit's LEF, which gives no resistance to any layer, and was saved before that set-up
   ran. The layout tool's extraction then guesses every layer's resistance from its sizes; its log
   for revision B lists M1 to M9 and V1 to V9 in that warning, and for revision A only V9 and the
   pad layer. The guessed via resistances are far higher, so revision B read 35% more resistance
   (median) for the same wires.
2. Extraction engine. Sign-off extracts with OpenROAD: it reads the routed DEF with the kit's LEF
   views into a fresh database, sets the cut layers to the platform's via resistances, defines the
   rules' process corner 0 and runs ``extract_parasitics`` with ``rcx_patterns.rules`` (its
   ``parasitics/SS.tcl``). The layout tool's own extraction, run on the same DEF with the same via
   resistances and rules, gave the 1.9% lower resistance and 14.4% higher capacitance of the first
   row: it is another engine, not another setting.

Sign-off's extraction is the one the block was signed off with, so the hand-off now makes its SPEF
the same way: ``flow/handoff_extract.tcl`` in OpenROAD reads ``$(FINAL)/gaeta_ser.def`` with the
LEF views, sources the platform's ``setRC.tcl`` and extracts at process corner 0. On revision A's
DEF its SPEF equals sign-off's ``parasitics/SS.spef`` line for line but the ``*DATE`` line, and the
same holds for revision B's DEF against sign-off's revision B file. The stand-alone SDC files,
their read-back and the timing models are now made from a database read from the same DEF (layout tool
sessions through ``flow/handoff_load.tcl``) or from the routed netlist with that SPEF (the static
timer).

After the fix, on sign-off's own files of both revisions (``scripts/spef_compare.py``):

- total resistance is identical on all 69,660 nets that the ECO did not change;
- total capacitance differs on 2,339 of them, by at most 0.779 fF (``_013298_``, 0.885 to
  1.663 fF); 984 of those have a coupling capacitance to a changed net in one of the files. The
  largest difference on a net with no listed coupling to a changed net is 0.187 fF
  (``_013268_``), where the coupling lies under the extraction's 0.1 fF threshold and is grounded.
  To show that every difference comes from the changed wires, ``make eco-spef`` extracts both
  layouts again with the 45 changed nets' wires taken out; those two extractions must agree on
  every other net to the last digit, and in run signoff-eleventh they did: resistance and
  capacitance equal on all 69,660 nets.

Timing models
-------------

Three ways of writing the models were compared with flat timing of the routed netlist in a small
context (``flow/handoff_compare.tcl``; functional mode, SS, revision A; model slack minus flat
slack, positive when the model is optimistic):

=====================================  =================  ================  =================
Model                                  inputs             outputs setup     outputs hold
=====================================  =================  ================  =================
the layout tool's writer (as in 1.3)   -11.2 to +5.5 ps   -6.2 to -1.5 ps   +0.7 to +3.3 ps
OpenROAD's ``write_timing_model``      -2.4 to +36.2 ps   -40.2 to -8.0 ps  +24.5 to +246 ps
the static timer's measurements        -1.5 to +1.5 ps    -1.5 to -0.2 ps   +0.1 to +1.2 ps
=====================================  =================  ================  =================

- The layout tool's timer differs from OpenSTA on some cells: an AO32x1 on the hold path of
  ``ahb_addr[6]`` read 15.2 ps there and 25.2 ps in OpenSTA, so its model read that port's hold
  10 ps lower than flat timing with sign-off's timer. Its clock-to-output arcs read 4 to 5% nearer
  the nominal delay than flat timing with the block's derates, which made output hold up to
  3.3 ps optimistic.
- OpenROAD's writer gives scalar setup and hold values without the slew tables, and clock-to-output
  arcs far off in hold.
- The models of release 1.4 are therefore measured by the static timer (OpenSTA, as sign-off times)
  on the routed netlist and SPEF at the table points, and written by ``scripts/handoff_liberty.py``.

Traps met on the way, each fixed in the scripts:

- A load set on an output port after its net's parasitics were reduced was timed as if at the
  driver (m_axis_tdata[113]: 367.5 ps for 371.8 ps, flat 371.5 ps). The model session reads the
  output nets' parasitics again after each load.
- Two clock-to-output arcs between the same pins without a condition were taken for one; the early
  arc carries ``sdf_cond : "1'b1"``, which keeps them apart.
- In the first flat context the SPEF was read under the block's instance path, and the port nets'
  parasitics were lost: each input driver saw 2.4 fF where the routed wire gives it 4.1 fF. The
  flat context now flattens the block's netlist into the context and makes each SPEF port node the
  context cell's pin (``scripts/handoff_spef.py``).
- In shift mode ``rst_n`` reaches hclk registers and, with ``test_mode``, reaches ``s_axis_tready``
  and ``m_axis_tvalid`` without a register. The first shift comparison failed on them by up to
  67 ps: the model had no input-to-output arcs and launched ``rst_n`` on clk alone. The model now
  measures input-to-output arcs, and the context launches the resets on both clocks, with the
  paths between the clocks cut.
- OpenSTA crashed on a second search for input-to-output paths after the port delays changed;
  the search runs once, with every clock's delays set at the same time.
