signoff-third: frozen outline, bump-fed grid, one DRC rule left
===============================================================

``make signoff`` rebuilt the frozen RTL (commit 4e279bf) from an empty build folder at commit
75005ec, with the outline fixed and the grid of run ir-bumps, ran the project's own checks and
then the whole sign-off in 24 minutes. Every own check and 27 sign-off checks passed, among them
the static IR drop that had failed in signoff-second. One DRC rule failed:

.. code-block:: text

   PASS  ir     drop/VDD 2.48 %, drop/VSS 1.92 % (at most 3)
   FAIL  drc    fail rule/M8.S.4: 30 of 'Min. spacing between two M8' edges, when one of the edges
                is >= 60 nm and < 80 nm : 60nm' at (176.40, 104.09) ... stock blocks have none
   SIGNOFF FAIL gaeta_ser (not signed off): 27 passed; failed: drc

The markers lie over the slice 3 ring RAM at the height of an M8 strap. The new grid puts seven
stacks on every RAM supply pin, and a stack under an M8 strap of its own net ends on M8 with a
small tab drawn into the strap; where a tab reaches past the strap's edge it leaves edges of 60 to
80 nm closer than the rule allows. The rule stands in the pending list until the tabs merge with
the strap or keep clear of it. The deck ran on 69 of the die's 345 windows, so the same fault may
sit elsewhere too.

================================  =====================  ==================
Figure                            Value                  Limit
================================  =====================  ==================
Setup slack, func, SS             +35.7 ps               >= 0
Hold slack, func, FF / SS         +3.9 / +10.4 ps        >= 0
Setup slack, shift, SS            +711.0 ps              >= 0
clk insertion (sign-off mean)     245 ps                 <= 350 ps
clk insertion, latest register    251.4 ps SS, 153.5 FF  <= 350 ps
Clock skew, port skew             18.6 ps, 8.0 ps        port bar 30 ps
Clock pin slew                    30.4 ps                60 ps
Static IR drop                    2.48% VDD, 1.92% VSS   3%
Router violations, DRC markers    0, 30 (M8.S.4)         0, 0
Reserved-track shapes             0                      0
SLVT share                        5.03%                  25%
Start utilization, placed         49.99%, 52.77%         50% at the start
Mutants caught                    86.7% all, 90% control 85%, 70%
Lines and branches covered        99.0%, 98.9%           90%
Power (workload)                  89.1 mW                estimate
Placed cells                      70,723
================================  =====================  ==================

The scan shift simulation passed through all 16 chains on the routed netlist, and the four-state
check found no control output unknown after reset, on the RTL and on the routed netlist. The
worst setup path of clk is in ``signoff-third-setup.txt``.
