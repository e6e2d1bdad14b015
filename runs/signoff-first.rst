signoff-first: the first whole sign-off of the routed block
===========================================================

The flow took the six-lane netlist through the clock tree, global and detailed routing, fill and
GDS in about 2.5 minutes, and the sign-off command then ran whole in 22 minutes (commit cc73f15,
with the testbench in the middle of adding the second review's cases). Of 28 checks that apply,
21 passed. The failures and their causes:

.. code-block:: text

   FAIL  structure    fail unread_input: 9 unread inputs not listed ... ahb_burst[0], ahb_burst[1], ...
   FAIL  bench        fail run/test=errors: BENCH FAIL (16989 errors)
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  ir           fail drop/VDD: 9.1884 % (at most 3), 64.3 mV at u_prefix_slots.g_bank[0].u_ram.u_ram
                      fail drop/VSS: 6.3599 % (at most 3), 44.5 mV at u_prefix_slots.g_bank[1].u_ram.u_ram
   ERROR record       runs/signoff.csv has no row for gaeta_ser

The bench failure (and coverage, mutants and gatesim, which repeat the bench) came from the S2
cases then being added, which had found two RTL faults: a full ring read as empty in the splice,
and a stale oldest-open position after a replace in the scope stack. Both were fixed (commit
c886778). The AHB inputs that a single-word slave does not read are now listed with that reason.
Placement repair inserted a buffer on ``rst_n``, but the clock tree stage's repair took it out
again as needless, so the port buffers are now kept (commit 2c6cada).

The IR drop is at the prefix RAMs. Each of their supply pin shapes reaches the grid through one
via stack of single cuts, and the analysis fed each net over its M9 pin shapes. It stays open
(run signoff-second).
