signoff-twelfth: release 1.5, revisions A and B and the 1.2 GHz grade
=====================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit ce2eb97 from an empty build folder (a
worktree of that commit, ``build`` linked to an empty folder) in 118.5 minutes. It rebuilt
revision A to GDS with its hand-off views and own checks and signed it off, made revision B by the
ECO stage and signed it off, then built the 1.2 GHz grade from revision B's patched sources in
``build/fast`` (its pins copied from revision A's floorplan, its tree chosen among fifteen
candidates and trimmed at the root), built and read back its hand-off views, checked its
footprint against revision A's hand-off, ran its own checks and signed it off. All three ended in
SIGNOFF PASS, and ``signoff/pending`` stayed empty:

.. code-block:: text

   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gaeta_ser_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 235 s        (grade: ports, pins, pin_order, outline)
   PASS  goals        6 of 6 items passed, 0 s          (grade)

Revision A's and B's sign-off figures equal those of run signoff-eleventh (setup +44.4 ps, hold FF
+8.4 ps, 88.707 and 88.709 mW, 11,042 um2), with the release goals now in their own
configurations: A's goals 6 of 6 and B's 11 of 11 passed as before. The record check wrote the
grade's seventeen figures to ``runs/signoff.csv`` and left the revisions' rows unchanged.

The grade against revision B
----------------------------

==================================  =====================  =====================
Figure                              Revision B, 909 ps     Grade, 833 ps
==================================  =====================  =====================
Setup, functional SS                +44.4 ps               +18.6 ps
Hold, functional SS / FF            +26.5 / +8.4 ps        +29.2 / +10.1 ps
Scan shift setup, SS                +703.7 ps              +653.3 ps
Mean clk arrival, SS / FF           232.8 / 140.3 ps       232.6 / 139.6 ps
Port registers from the mean, SS    8.6 ps                 9.4 ps
Clock slew at the registers, TT     30.3 ps                22.6 ps
Power on the workload, TT           88.71 mW               94.30 mW
Static IR drop, VDD / VSS           2.53 / 2.14%           2.69 / 2.31%
Cell area                           11,042 um2             11,162 um2
Placed instances                    68,963                 70,496
SLVT share                          6.04%                  6.59%
clk insertion, latest register      238.8 / 146.7 ps       273.9 / 161.7 ps
Start utilization                   49.94%                 50.09%
==================================  =====================  =====================

The grade's worst setup path runs from the descriptor table into the level tracker's step
registers, as in every step of run fast-closure, now with the two skew buffers on the capture
clock:

.. code-block:: text

   setup/func/SS pass 0.018614 ns (at least 0), u_desc_table.i1_def[14]$_SDFF_PP0_/QN to
     u_level_track.e1_steps[0]$_SDFF_PP0_/D
   hold/func/FF pass 0.010054 ns (at least 0), u_ring.g_bank[1].data_register[238]$_SDFF_PP0_/QN to
     u_ring.g_bank[1].g_slice[3].u_ram.u_ram/wd_in[46]

The latest clk registers (273.9 ps at SS on the router's extraction, 297.4 ps with the late derate)
are those step registers. Equivalence proved all 14,581
registers of the routed netlist against the synthesized one, and the RTL check left 15 registers
to its random runs, as for the revisions. The bench and every gate-level run passed on the routed
netlist, mutants 86.7% and 95%, coverage 99.0% of lines and 98.9% of branches.

Footprint and hand-off
----------------------

The grade's abstract equals revision A's in size, every pin's shapes and layers, the supply pins
and the obstructed area of each layer, and its mean clk arrival in the stand-alone constraints is
232.60 ps at SS and 139.60 ps at FF, 0.20 and 0.80 ps below revision A's 232.8 and 140.4 ps
(``make check-footprint``). Its four timing models are within 1.75 ps of flat timing at every
port (worst: shift FF, ``s_axis_tready`` setup at the high load, 1.75 ps pessimistic), against the
same bars of 5 ps and 2 ps of optimism. Leakage at SS is 2.385 mW and at FF 1.362 mW, of which the
RAMs' typical views give 1.289 mW.

The grade's hand-off took 764 s with eight sessions side by side; the whole grade, from an empty
folder to its verdict, about 36 minutes. Excerpts are in ``signoff-twelfth-report.txt``.
