signoff-sixth: SIGNOFF PASS
===========================

``make signoff SIGNOFF_ARGS="--record -j 8"`` rebuilt the design from an empty build folder at
commit b9cd0e4, which keeps every input's port buffer through the repairs (run signoff-fifth).
The layout reached GDS, the hand-off views were written and read back, every own check passed,
and the sign-off command passed every check that applies, in 31 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full list of check lines and own steps is in ``signoff-sixth-report.txt``, and the run wrote
its figures to ``signoff.csv``. The checks that do not apply are the frozen table (no ECO), the
antenna rules (the kit has none), the committed views that must equal rebuilt ones (none listed),
hardened sub-blocks (none), planted faults (none listed) and the record comparison, which the
run replaced by writing the record. The pending list was empty.

================================  =====================  ==================
Figure                            signoff-sixth          Limit
================================  =====================  ==================
Setup slack, func, SS             +38.5 ps               >= 0
Hold slack, func, FF / SS         +2.1 / +12.3 ps        >= 0
Setup slack, shift, SS            +736.8 ps              >= 0
clk mean arrival, SS / FF         256.7 / 154.8 ps
clk insertion, latest register    263.2 ps SS, 159.3 FF  <= 350 ps
Clock skew, port skew             23.6 ps, 7.1 ps        port bar 30 ps
Clock pin slew                    30.2 ps                60 ps
Static IR drop                    2.53% VDD, 2.13% VSS   3%
DRC markers beyond stock          0                      0
Router violations                 0                      0
Reserved-track shapes             0                      0
Trunk wire off M5 to M7           38.4 um, within 0.1 um of a pin
SLVT share                        5.21%                  25%
Start utilization, placed         49.94%, 52.84%         50% at the start
Mutants caught                    86.7% all, 95% control 85%, 70%
Lines and branches covered        99.0%, 98.9%           90%
Power (workload)                  89.1 mW                estimate
Synthesized cells                 60,765
Placed cells                      71,086
Die area                          33,004 um2             33,005 um2
================================  =====================  ==================

The hold slack at FF fell from 3.5 ps in signoff-fifth to 2.1 ps. It is positive, but it is
the thinnest margin of the block, and a chip that times the block flat should expect a few ps
less. The deck ran on a fifth of the die's windows, as in every run, and the pad count from the
grid database covers the whole grid for the rule that failed before.
