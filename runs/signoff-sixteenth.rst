signoff-sixteenth: first sign-off of the mended RTL, stopped after the hand-offs
================================================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at commit a7bdbc9, the RTL of run rtl-repair with
revision B's new gate map, from an empty build folder. It was stopped after 61 minutes, with revision
A's sign-off command done and the two-RAM derivative's running, because three faults had shown that
the layouts had to be built again.

What ran
--------

All five layouts reached GDS (revision A in 2.5 minutes, the ECO of revision B in 1.0, the grade 8.6,
the two-RAM derivative 8.7 and the eight-lane derivative 2.9). Every own check of every level passed
but two, and the hand-offs of the grade, the two-RAM derivative and the eight-lane derivative passed.
Revision A's sign-off command passed:

.. code-block:: text

   figures: ... synth_cells=61090 die_area_um2=33004 core_area_um2=32202 cell_area_um2=11091
   wire_length_um=5.3351e+05 power_mw=89.272 period_ns=0.909 setup_slack_ns=0.033107
   hold_slack_ns=0.009864 ...
   SIGNOFF PASS gaeta_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Faults
------

1. The hand-offs of revision A and revision B failed their timing model comparison. 41 AHB port checks
   read 2.03 to 2.15 ps optimistic, over the bar of 2 ps:

   .. code-block:: text

      check: func_ss: high ahb_write setup: flat 991.00, model 993.03, 2.04 ps optimistic
      check: func_ss: 41 port checks outside the bar (more than 5.0 ps from flat or 2.0 ps optimistic)

   The new placement left the hclk root buffer away from its pin, and the port net's 2.35 fF of wire
   reaches the model only as pin capacitance, as in the eight-lane derivative's trial (run
   lanes8-closure). Commit c1d9dff moves the root beside the pin at every level. A trial of revision A
   then read setup -0.69 to +1.07 ps and hold -0.64 to +1.04 ps at SS. Without revision A's hand-off the
   grade's and the two-RAM derivative's footprint checks and revision B's SPEF comparison did not run.
2. The eight-lane derivative placed 75,760 instances against its goal of 75,400. The hold cells grew
   from 3,414 in release 1.8's layout to 4,178. ``make VARIANT=lanes8 hold-paths`` on both placements
   found 954 register-to-register endpoints under the 12 ps repair margin at FF against 485, with the
   growth on one-gate paths from the lanes' stage registers (``e2_stored``) into the scope stack's
   ``p1_bytes`` (412 against 86, capture 31 ps after launch) and from the ingest into the descriptor
   table's ``i1_value`` (457 against 227, 24 ps). Trials from the same sources:

   =====================================================  ==========  ============
   Trial                                                  Instances   Setup, router
   =====================================================  ==========  ============
   As built                                               75,760      +15.8 ps
   Skew bound 30 ps                                       75,545      +18.4 ps
   Skew bound 20 ps                                       75,799      +13.9 ps
   Leaf clusters of 32 registers                          75,648      +18.4 ps
   Skew bound 30 ps and clusters of 32                    75,451      +26.2 ps
   Buffer distance 80 um                                  77,461      +14.7 ps
   One BUFx2 on the clocks of the lanes' ``e2_stored``    75,625      +19.1 ps
   Two BUFx2 there                                        75,842      +17.4 ps
   Synthesis at high effort                               74,946      +6.0 ps
   =====================================================  ==========  ============

   Commit bb54dcf synthesizes the derivative at high effort, which run lanes8-closure had found to
   give about 900 fewer instances for 9 ps of setup.
3. The two-RAM derivative's rule report found one piece of clock wire on M4 0.73 um from the pin of
   its net, over the 0.5 um allowed for pin access. A trial of the derivative with the hclk root at its
   pin (so with a new tree) passed the rule report.

Revision B's ECO changed 46 nets. Its own hold on the router's extraction was +7.0 ps at FF, on the
scan link out of the overrun register into ``u_scope_stack.slot_wrap_bits[93]``, whose clock comes
23.6 ps later. Its sign-off command did not run.

The build folder was kept for the trials and for ``make hold-paths``. Run signoff-seventeenth repeats
the whole sign-off at commit bb54dcf.
