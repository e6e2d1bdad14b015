signoff-second: every check but the IR drop
===========================================

After the fixes of signoff-first, a clean rebuild and a whole sign-off run (commit 80ab483, 22
minutes, recorded in ``signoff.csv``) passed 27 checks. Only the static IR drop failed:

.. code-block:: text

   FAIL  ir    fail drop/VDD: 9.1867 % (at most 3), 64.3 mV at u_prefix_slots.g_bank[0].u_ram.u_ram (104.347, 96.936)
               fail drop/VSS: 6.3594 % (at most 3), 44.5 mV at u_prefix_slots.g_bank[1].u_ram.u_ram (125.317, 97.32)
   SIGNOFF FAIL gaeta_ser (not signed off): 27 passed; failed: ir

================================  ======================  =============================
Figure                            Value                   Limit
================================  ======================  =============================
Setup slack, func, SS             +30.7 ps                >= 0
Hold slack, func, FF              +3.8 ps                 >= 0
Hold slack, func, SS              +11.8 ps                >= 0
Setup slack, shift, SS            +749.9 ps               >= 0
clk insertion, SS / FF            224 / 135 ps (mean)     <= 350 ps
Clock skew                        21.4 ps
Port skew at the stream ports     9.3 ps                  30 ps
Clock pin slew                    29.2 ps                 60 ps
Router violations, DRC            0, 0
Lines and branches covered        99.0%, 98.9%            90%
Mutants caught                    86.7% all, 90% control  85%, 70%
Power (workload)                  89.0 mW                 estimate: RAMs typical only
Placed cells                      71,068                  about 50,000 planned
Utilization                       53.2%
Die                               229.82 x 143.64 um
================================  ======================  =============================

The drop has the cause given in signoff-first and stays pending. The project's own checks ran
on the same build: the rule report passes (no shape on the 562 reserved M6 and 898 reserved M7
tracks, every pin-dense cell padded, 34 um of clock trunk wire below M5, none farther than
0.08 um from a pin), the scan shift simulation passes through all 16 chains, the SLVT share is
5.2% and clk insertion is 232.4 ps at most at SS.

The four-state check, run afterwards on the RTL, found ``m_axis_tkeep``, ``m_axis_tlast`` and
``m_axis_tuser`` unknown after reset while ``m_axis_tvalid`` was low, since the egress head entry
had no reset. That was fixed in commit 4e279bf, after this run, so the figures above predate it.
