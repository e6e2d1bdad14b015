eco-trials: revision B's ECO stage before its map was final
===========================================================

Three trials of the ECO stage (``make eco-route eco-gds``) ran on the signoff-ninth database of
revision A, each followed by ``signoff run signoff/gaeta_ser_eco.toml --only frozen,equiv,rtl``.
The stage itself took under a minute each time: the patch 3 s, the routing of the changed nets
10 s with 69,662 nets and 1,552,907 shapes held as special wiring, and the database with timing
in both modes 20 s.

First trial, commit d06027b
---------------------------

The map then had five terms for the STATE read condition, and the scan input of the overrun
register went through the spare hold cell of group 04, because its hold slack without one had
been 7.8 ps at FF on extracted wires. The router drew 644 um with no violation. The frozen check
failed on the masks above M5:

.. code-block:: text

   FAIL  frozen       13 of 15 items passed, 181 s
           fail layer/V5: 1 changes: net162 (VIA56 gone from 130.764 11.408)
           fail layer/M6: 1 changes: net162 (VIA56 gone from 130.764 11.408)

``net162`` is the scan enable net of the flop after the chosen chain position. It gained the
overrun register's SE pin, so it was routed again on M2 to M5, and its one via to M6 was lost.
The patch stage now refuses any changed net with wires on V5 or above, and chooses among chain
positions by added wire, taking the first whose link and enable lie below V5. That moved the
register into chain 9 at position 884, where its hold slack without a hold cell is 14.7 ps, so
the map no longer asks for one.

Second trial
------------

The frozen check passed (15 of 15), and the equivalence check failed on one register:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 270 s
           fail registers: 1 of 14581 registers' next states differ from the synthesised netlist: u_ahb_regs.ahb_rdata[4]

The five existing terms of the STATE read decode had been chosen by simulating the read data
cone against the RTL with address words biased towards 0 to 4. Simulating the ECO netlist with
every address bit flipped in turn found the cases: reads of words 6, 7 and 11 (offsets 0x018,
0x01C and 0x02C) also set bit 4. A search with those inputs gave a sixth term, which holds address
bits 4 and 5, and no product of fewer terms matched. The map's STATE logic became two NOR2, two
NAND2, an inverter and an OAI21, all in group 03, which left no OAI21 there for the read of
OVERRUN. The stage now also aims each gate at the spares already taken for its cluster, so the
read mux went to group 11 and one OAI21 of the overrun logic to group 12.

Third trial, commit 61bac5b
---------------------------

Frozen, equiv and rtl passed, the rtl check with the same 15 compare points on random cycles as
revision A. The per-layer comparison of the two GDS files found changes on M2, M3, M4, M5 and V1
to V4 only. The own checks then found that the chains check refused any spare flop on a chain
and the spares check had no idea of a fix, and both now take the fix's list of spares.

Hand-off views read back from DEF
---------------------------------

Revision B's database is read from its DEF, and so its hand-off SPEF comes from a database that
has been through DEF, while revision A's comes from the router's own database. The same wires
then extract differently: reading revision A's DEF into a fresh database and extracting it gave
the same SPEF as revision B for every unchanged net, and 14% to 31% more wire resistance than
revision A's hand-off SPEF on the nets compared (for example 952 against 1,081 ohm summed on
``clknet_0_clk``). Capacitance is the same. With that SPEF the mean clk arrival of the hand-off
SDC is 235.4 ps against 230.6 ps for revision A at SS. The sign-off command reads the DEF in both
revisions, so its figures are unaffected, but revision B's timing models and SPEF are a few ps
more pessimistic than revision A's for the same wires. This was not traced further.
