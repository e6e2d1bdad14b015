signoff-fourth: the grid fix closes DRC, and the bench finds a splice fault
=========================================================================

``make signoff`` rebuilt the design from an empty build folder at commit c852c43, which holds the
grid's new stack pad placement (run pdn-tabs), the layout hooks and the hand-off views, and the
new directed bench case for an empty submessage as a record's last field. Every own check passed,
the hand-off views were written and read back, and every layout, timing and deck check of the
sign-off command passed, DRC included. The run still failed, on the RTL:

.. code-block:: text

   FAIL  bench        10 of 11 items passed
         fail run/test=directed: BENCH FAIL (6 errors), after: [475.861 ns cyc 523] ERROR: record 12:
         end mark after byte 3, the record has 4 bytes
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      12 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF FAIL gaeta_ser (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

The bench, coverage, mutant and gate-level checks all stop on the same directed case: the record
``20 05 1A 00`` ends on an empty submessage whose TLAST beat comes 20 cycles after its LEN beat,
and the splice put the end mark after ``1A``, so ``00`` opened the next record. The splice took a
record end at the position of a prefix slot that was still open, because the record-end entry
reaches it a cycle before the slot's closed bit. Commit c0803d4 makes such an end wait for the
close. The lock check was not applicable because the run was made in a copy of the repository
outside its usual folder, so the locked limits were not compared there.

================================  =====================  =====================
Figure                            signoff-third          signoff-fourth
================================  =====================  =====================
Setup slack, func, SS             +35.7 ps               +37.4 ps
Hold slack, func, FF / SS         +3.9 / +10.4 ps        +3.1 / +12.3 ps
Setup slack, shift, SS            +711.0 ps              +710.9 ps
clk mean arrival, SS              245 ps                 246 ps (148 ps FF)
clk insertion, latest register    251.4 ps SS, 153.5 FF  252.3 ps SS, 153.9 FF
Clock skew, port skew             18.6 ps, 8.0 ps        18.7 ps, 8.2 ps
Clock pin slew                    30.4 ps                30.2 ps
Static IR drop                    2.48% VDD, 1.92% VSS   2.53% VDD, 2.23% VSS
DRC markers beyond stock          30 (M8.S.4)            0
Router violations                 0                      0
Reserved-track shapes             0                      0
SLVT share                        5.03%                  5.03%
Placed cells                      70,723                 70,737
Power (workload)                  89.1 mW                89.2 mW
================================  =====================  =====================

The hold margin at FF stayed positive after the grid change, at 3.1 ps. The bench cases added
next (E1 to E4) found a second splice fault, a record whose bytes never flush while the next
record's first submessage is open after the output was held; it was not in this run's bench.
