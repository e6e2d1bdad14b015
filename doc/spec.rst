Gaeta-SER specification
=======================

Gaeta-SER is the Protocol Buffers serializer tile of the RPC and analytics accelerator, which
carries eight of them. It takes record-ordered columnar data, one beat of up to ``LANES`` leaf
values a cycle, and writes every value out as a tagged field in Protocol Buffers wire format.
A submessage can only be sent once its length is known, so its body waits in a 16 KiB ring
until it closes, and then leaves behind its length prefix. The tile is one hardened block,
``gaeta_ser``, built flat in ASAP7. The stream logic runs on ``clk`` at 1.1 GHz and the control
slave on ``hclk`` at 400 MHz.

``LANES`` was planned at 8 and is set to 6 after the first synthesis (section Sizes and margins).
The input rate scales with it. What is seen at the ports and registers is given in the Gaeta-SER interface
document, and this document describes how the tile produces it.

Function
--------

Columns and encoding
~~~~~~~~~~~~~~~~~~~~

Each of the 32 column descriptors holds a field number (1 to 2047), a wire type, a zigzag flag
and a depth, which is the number of submessages around the field (0 to 16). The tile keeps the
tag already encoded. The tag is the varint of field number times 8 plus wire type, one byte
below 128 and two bytes above, so field 15 still has a one-byte tag and field 16 is the first
with two.

A present lane writes its tag and then its payload:

============  ===============================================================================
Wire type     Payload
============  ===============================================================================
0 VARINT      The 64-bit lane word as a varint of 1 to 10 bytes. With the zigzag flag the
              word x is first mapped to (x << 1) ^ (x >> 63), the shift being arithmetic.
1 I64         The eight bytes of the lane word, little endian.
5 I32         The low four bytes of the lane word, little endian.
2 LEN         Nothing. The lane opens a submessage and its value is unused.
3, 4, 6, 7    Invalid. A present lane raises the wire type error.
============  ===============================================================================

A lane therefore writes at most 12 bytes (a two-byte tag and a ten-byte varint), and a beat at
most 96.

Levels
~~~~~~

Each lane carries a repetition level r and a definition level d beside its column id. The tile
keeps the open depth D, the number of submessages open in the current record, which is 0 at
the start of every record. A present field at depth c has the definition level c + 1. A lane
with d = c is a null whose parent is present, and a lower d means that an enclosing
submessage is absent as well. Either way the lane writes nothing.

Lanes whose valid bit is clear are skipped completely. Every valid lane goes through these
rules in order, and the first that applies decides the lane:

1. If r is above 16 or d is above 17, the lane raises a level error.
2. Scopes close while D is greater than r.
3. If d is at most c, the lane is a null.
4. If D is not c, the lane raises a level error.
5. If the wire type is invalid, the lane raises a wire type error.
6. If the wire type is LEN and c is 16, the lane raises a depth error.
7. The field is written. A LEN field then opens a scope, and D becomes c + 1.

After the last valid lane of a beat with ``s_axis_tlast``, every open scope closes and the
record ends. Note that the closes of rule 2 happen even when the lane turns out to be a null.

Every open and every close is a level change, except that the last close of a lane followed
by an open in the same lane is merged into one replace step. That is the next element of a
repeated submessage.

As an example, take columns 0 (field 3, LEN, depth 0), 1 (field 1, VARINT, depth 1), 2 (field
2, VARINT, depth 1) and 3 (field 4, VARINT, depth 0). The beat with lanes (column, r, d, value)
of (0, 0, 1), (1, 1, 2, 150), (2, 1, 2, 1), (3, 0, 1, 5) and ``s_axis_tlast`` opens field 3,
writes 08 96 01 and 10 01 into it, closes it at lane 3 because r = 0, and writes 20 05. The
record is 1A 05 08 96 01 10 01 20 05.

Steps
~~~~~

The scope stack takes one step a cycle, and each step carries at most one event (a close, an
open, a replace or an error). A beat with at most one event is one step, so it runs at full
rate, and each further event costs a cycle. A step ends with its event and holds the lane
bytes since the previous event of the beat. The last step of a beat also holds the bytes
after its event, unless that event closes the outermost submessage while the ring is nearly full
(section Limits and errors). Lanes ahead of an event therefore belong to the old innermost scope and
lanes after it to the new one. The tag of an opening lane belongs to the parent.

An error step writes nothing, so the lanes from the previous event up to the failing lane are
dropped with it. For example, a beat whose lane 0 writes 20 05 at depth 0 and whose lane 1 is
a present lane of an unprogrammed column is one error step. No scope is open, so the cut
record ends at the current write position and is empty.

Scope stack
-----------

Every open submessage tracks its body size, and only the innermost one adds bytes each step.
At a close the child's final size is its size plus the bytes of the step ahead of the close.
The parent's new size is its old size plus the child's final size, the child's prefix length
(one byte below 128, two below 16,384) and the bytes after the close. At an open the parent
takes the bytes up to and including the LEN tag, and the child starts with the bytes after
it. A replace does both, with the tag going to the parent. The record itself at depth 0 has
no size limit and no prefix.

The innermost and next entries are kept in dedicated registers, so the 15-bit size add never
waits on a read of the 16-entry stack. The lane byte sums come from the stage before, and both
possible parent sums (with a one-byte and a two-byte prefix) are formed in parallel and chosen
by the child's size. The loop is one add and a select, and it is the tightest path in the
tile.

Each open allocates a prefix slot in open order, which is also ring position order. Each
stack level keeps its slot's ring position, because the close writes the whole slot record
(position and length) in one go.

Limits and errors
-----------------

A limit holds the input back while progress is still possible and raises an error when it is
not. The ring and slot rules depend on how far the splice has got. Byte positions are 15 bits
everywhere (14 bits and a wrap bit), and ring lines are 10 bits with wrap. After a clk reset the
write position is 0, and every byte written takes the next position, the dropped bytes of a cut
record included.

=======================================================  =======================================
Case                                                     Outcome
=======================================================  =======================================
A step of b > 0 bytes with line(wptr + b - 1) -          fits
line(free_ptr) below 512
Ring does not fit, no scope open or the splice not yet   stall until the splice frees room
at the oldest open prefix position
Ring does not fit, a scope open and free_ptr at the      ring overflow error
oldest open prefix position
Step that closes the outermost open submessage (a close  b counts only the bytes ahead of the
to D = 0 or a replace at D = 1)                          close, and the bytes after it (a
                                                         replace's tag included) follow as a
                                                         step at D = 0
Open with 128 slots in use, head slot closed             stall
Open with 128 slots in use, head slot open               slot overflow error
Replace with 128 slots in use                            the close is done alone as one step,
                                                         and the open follows as the next
Record end or cut with the record-end FIFO full          stall
Open at depth 16                                         depth error
Level or wire type rule of a lane                        level or wire type error
Submessage of 16,384 bytes or more                       size error
=======================================================  =======================================

Here ``wptr`` is the ring write position and ``free_ptr`` the oldest byte that the splice still
needs. A slot is in use from its open until the splice has inserted or skipped it. The size
error is raised when a submessage's final size at a close, or the innermost size after a step,
reaches 16,384, because the 14-bit length field cannot hold it.

With an output that never stalls, this means that the outermost open submessage always fits
when its bytes in the ring, from its prefix position to the newest byte, span at most 16,353
bytes (a prefix position at the end of its line). From there to 16,383 bytes it depends on
where in its line the prefix falls.

A step that closes the outermost open submessage is split at the close only when more than 505
ring lines were in use a cycle earlier, and the split costs a cycle. Otherwise the whole step
fits.

The ring and slot checks are made before a step and the size check after it. When one step
fails both ways, the ring or slot overflow is reported. When it fails both the ring and the slot
check, the ring overflow is reported. The bytes of the step that raised the size error stay in
the ring behind the cut position and are never sent.

Each error cuts the record. The tile drops the rest of the record's input up to and including
the beat with ``s_axis_tlast``, drops the ring bytes from the oldest open prefix position on
(or from the current write position if no scope is open), and ends the cut record there with
its end mark, ``m_axis_tuser[32]`` and ``m_axis_tlast``. The cause sets its STATUS bit and
ERRORS counts one. The next record starts clean at D = 0.

The packer never rewinds. The next record starts at the current write position, and the cut
record's entry in the record-end FIFO tells the splice where to jump:

=============  =========================  ===================================================
Field          Good record                Cut record
=============  =========================  ===================================================
end_pos        write position after the   the cut position
               last byte
restart_pos    same as end_pos            write position after every byte written for the
                                          record
cut            0                          1
slot_next      allocation pointer         allocation pointer after the cut
=============  =========================  ===================================================

At end_pos the splice marks the end, and for a cut record it moves its read position to
restart_pos and its head slot to slot_next, which releases the skipped slots. Good bytes of
the next record that share a line with the dropped bytes are never touched.

A prefix position can equal a good record's end_pos only when the record ends with an empty
submessage, as in 20 05 1A 00, since a prefix of a later record always comes after a LEN tag
of the later record. The splice therefore puts a prefix at end_pos ahead of the end mark. The
end entry can reach the splice a few cycles before the slot's closed bit, and the end then
waits for the close. This applies only to a slot that is open in the scope stack
(``open_valid``). A skipped slot of a cut record never closes, and the cut end at its position
is taken without waiting.

Units and pipeline
------------------

================  ===================  ========================================================
Stage             Unit                 Work
================  ===================  ========================================================
I0                ``ser_ingest``       Two-entry input buffer at the west pins,
                                       ``s_axis_tready`` from its free count
I1                ``ser_desc_table``   32 entries in flops, a registered 32:1 read for each
                                       lane
E1, E2            ``ser_lane``         Zigzag and varint group flags (E1), continuation bits,
                                       byte count and tag join into at most 12 bytes (E2)
E1, E2            ``ser_level_track``  Open depth, closes, nulls, opens, errors and the step
                                       count of every lane
P1                ``ser_scope_stack``  Step sequencer, sizes, slot allocation, ring and slot
                                       checks, record-end entries
P2, P3, P4        ``ser_packer``       Merge of lane bytes in pairs, quads and the whole beat,
                                       each level registered
P5                ``ser_packer``       Rotate to the write offset and append to the 128-byte
                                       staging register
R                 ``ser_ring``         Line write into two banks, two-entry write buffer
S1, S2            ``ser_splice``       Ring and slot reads, prefix insertion, realignment into
                                       32-byte beats, TKEEP, TUSER and TLAST
O                 ``ser_egress``       Output register at the east pins
(hclk)            ``ser_ahb_regs``     AHB-Lite slave, ID, CTRL, SCRATCH, STATE, request side
                                       of the crossing
(clk)             ``ser_ctrl_clk``     STATUS, descriptor port, counters and snapshot
================  ===================  ========================================================

``ser_prefix_slots`` holds the slot records beside P1, and ``ser_recend_fifo`` carries the
record ends from P1 to the splice. The merge tree joins lanes in pairs, then quads, then the
whole beat, so no byte shifter spans more than one level in a cycle.

Backpressure never runs combinationally through the pipeline. Two registered enables drive
it. ``adv`` is made in the packer from the fill that the staging register will have next
cycle, and while it is high P1 may take a step and P1 to P5 advance. ``front_en`` is made in
the scope stack and lets I0 to E2 load. It is high only when P1 is sure to finish the beat in
E2 during that cycle. It is allowed ahead of time only with margins in hand (at least 8 free
ring lines, 2 free slots and 2 free record-end entries). Without them the front end runs one
beat at a time, so P1 can decide every stall exactly and nothing deadlocks.

Every stage holds through its own ``ser_clock_gate``, enabled by its valid input and enable,
or by the domain's synchronized reset. The reset term matters because a synchronous reset
would otherwise never reach a register whose gate is closed.

Memories
--------

=================  ====================  =====  ==============================================
Use                Macro                 Count  Organisation
=================  ====================  =====  ==============================================
Ring               ``fakeram_256x64``    8      512 lines of 32 bytes. Line L is in bank L[0]
                   (16.72 x 42.0 um)            at word L[8:1], and byte slice k (bytes 8k to
                                                8k+7) of bank b is in RAM 4b+k.
Prefix slots       ``fakeram7_64x28``    2      128 slots. Slot s is in RAM s[0] at word
                   (14.63 x 6.0 um)             s[6:1], as position[13:0] in bits 27:14 and
                                                length[13:0] in bits 13:0.
=================  ====================  =====  ==============================================

Both macros are single port and are reached only through ``ser_ram_256x64`` and
``ser_ram_64x28``. Every RAM pin is driven by a flop, so read data returns two cycles after
the request.

The packer writes one line a cycle and the splice reads one line a cycle. When both want the
same bank, the read wins and the write waits in the write buffer. The write then falls one
cycle behind, which puts the two pointers on opposite banks until the next pause, so the
sustained rate is one line each way per cycle. A read of a line that is still in the buffer
is answered from the buffer. The prefix slot RAMs follow the same rule.

The rest is kept in flops: the descriptor table (32 entries), the closed bit and the position
wrap bit of each slot (256 flops), and the record-end FIFO of 32 entries of end_pos, restart_pos,
the cut flag and slot_next (39 bits each).

The packer writes whole lines. When the input is idle, the partial last line is written padded
and rewritten whole once it fills, because the RAMs have no write mask. The splice inserts at
most one prefix and marks at most one record end a cycle.

Throughput
----------

The tile sends one 32-byte beat a cycle (35.2 GB/s at 1.1 GHz) when the input supplies at
least 32 bytes a cycle, while each beat has at most one level change and the outermost open
submessage spans at most 15,839 bytes. That size is measured with records back to back that each
hold one outermost submessage over the whole record and bring exactly 32 bytes a beat (run
rate-edge, the same at every level). A larger outermost submessage still fits in the ring up to
16,353 bytes (section Limits and errors), but such records each cost cycles (section Known
weaknesses). It takes up to ``LANES`` values a cycle. Records are packed back to back on the
output, so short records do not leave partial beats behind them.

The packer accepts a beat whenever the beat's actual byte count fits in the staging register
after that cycle's line write. A line then leaves every cycle whenever 32 bytes are held.

The splice sends a beat as soon as it holds 32 bytes. A shorter beat leaves, with
``m_axis_tlast``, only when the bytes held in S2 contain a record end and nothing can join them
yet. S1 asks for this flush when it takes the end of a cut record or a record end at the written
position. Besides that, held bytes with a record end leave in every cycle in which S1 brings no
byte. They can run on past the end into the next record, which stops at a prefix slot that is
still open, or at the written position, for as long as its input keeps it open. Without this
flush the end mark would wait for that record and could miss the flush bound of the Gaeta-SER
interface document (section Output framing). Such a beat takes a cycle in which no beat would
leave anyway, so the rate does not suffer.

For example, take the output held behind a 300-byte record, then the record 20 05, and then a
record whose first field opens a submessage (tag 1A) that closes long after the output is
released. The splice sends nine full beats and then a beat of 15 bytes, which holds the last 12
bytes of the long record, 20 05 and 1A, with end marks on bytes 11 and 13 and ``m_axis_tlast``
set. The prefix and the body follow once the submessage closes.

Clocks and resets
-----------------

=======  ========  ============  ============  ===========================================
Clock    Period    Setup unc.    Hold unc.     Use
=======  ========  ============  ============  ===========================================
clk      909 ps    27 ps         8 ps          stream pipeline, ring, slots, clk-side
                                               control registers
hclk     2.5 ns    75 ps         8 ps          AHB-Lite slave, CTRL, SCRATCH, ID, STATE
=======  ========  ============  ============  ===========================================

The two clocks are asynchronous. In the ``shift`` mode both run at 10 ns. Only two kinds of
signal cross. The register accesses go through a four-phase request and acknowledge
handshake whose fields are held steady while sampled, and the static levels (STREAM_EN and the
clk reset state) go through two-flop synchronizers (``ser_sync``).

``rst_n`` and ``hresetn`` are active low and asynchronous at the pins. Each enters its domain
through ``ser_reset_sync`` and is then used synchronously, because ASAP7 scan flops have no
asynchronous reset. The synchronizer releases the reset at the second clock edge. ``hresetn``
asserts at once, through the flops' asynchronous clear. ``rst_n`` asserts at the second clk edge
as well, through two plain flops, because the clk reset masks ``s_axis_tready`` and
``m_axis_tvalid``, which must change only at clk edges. ``test_mode`` bypasses the synchronized
reset with the pin for scan.

``rst_n`` must stay low for at least 16 clk cycles and 4 hclk cycles, and ``hresetn`` for at
least 4 hclk cycles and 16 clk cycles. Both lengths let the other domain see the reset through
its synchronizer and bring its own side of the handshake to idle before the reset ends. What a
reset of one domain alone does at the ports is given in the Gaeta-SER interface document,
section Resets.

Floorplan and clocking
----------------------

The outline is a 1.6:1 rectangle, wider than tall, sized so that the scan-inserted netlist's
cell area plus the macro area fills 50% of the core. It is fixed at RTL freeze.

Data flows from west to east. The input pins span the west edge on M4 and the output pins the
east edge, also on M4. The AHB, clock, reset and test pins are on the south edge, on M5. The
flow places the pins and the macros by script and leaves the standard cells to the
timing-driven placer, with no fence. The routed layout shows where the units landed: the
ingest buffer at the west pins with the lanes and the level tracker beside it, the descriptor
table in the south-west, the packer across the middle under the ring row, the scope stack, slot
logic and record-end FIFO in the south-east, the splice in the east half below the ring and the
egress register at the east pins. The lanes form one area rather than a strip for each lane,
and the AHB slave sits south of the middle.

The ring sits along the north edge as four pairs, one for each byte slice, so that a pair
shares its slice's write data and feeds one bank multiplexer. A pair is an R180 and an MX macro
with their pin edges facing a shared channel and both clock pins at the bottom toward the logic.
Each channel leaves room for about five hold buffers on every RAM input. The two prefix RAMs
sit flush with the bottom of the ring row between the packer and the splice.

Cells are fed by horizontal M1 and M2 rails. The grid is vertical M9 straps of 1.6 um (19.968 um
pitch for each net, with a VDD strap near each core edge) and horizontal M8 straps (9.984 um
pitch for each net). The rails run parallel to M8, so they are joined only where an M9 strap of
their net crosses them, by via stacks from M2 to M9. Each stack jogs on M5 so that its M6 pad
lands between reserved tracks, and the M9 straps are placed so that the stacks' M7 pads miss the
reserved M7 tracks. A stack's M8 pad lies either wholly inside an M8 strap of its own net, where
the stack ends because the strap's via array already reaches M9, or at least 220 nm clear of
every M8 strap. A pad that stood past a strap's edge would leave a short step whose sides come
within 60 nm of the next stack's step, which the deck's M8 spacing rules forbid. A group of rails that runs more than half a strap pitch past its last
crossing gets an M9 segment of its net. Each RAM gets M9 segments of both nets across it, and
every RAM supply pin on M4 gets a stack at each column under each M9 shape of its net (seven
under a full strap), because the current that enters a 96 nm wide M4 pin in its middle otherwise
meets as much resistance in the pin as in the stack.

The IR analysis feeds each net from bumps every 40 um, on a grid centred on the die, with the
VSS bumps offset by 20 um in x and y from the VDD bumps (24 bumps for each net). Each bump is
taken as a 16 um pad over the nearest full M9 strap of its net and feeds it at ten points one
strap width apart. The figures assume 3 mW for each ring RAM and 1 mW for each slot RAM, added
to the RAMs' own Liberty power. ``scripts/power_sources.py`` writes these points from the grid's
DEF (``make power-sources``).

The clk pin is at the middle of the south edge. Its trunk runs on M7 to the centre of the core
and branches on M6 and M5 to the leaf buffers. Every net that drives a clock buffer or a clock
gate is routed on M5 to M7, with lower layers for pin access only. The ten RAM clock pins hang
on the same tree as the flops and are balanced to them. Insertion delay must stay at or below
350 ps at every corner, and the registers on the stream ports at both edges stay within
ASAP7's port skew bar of the mean arrival. The hclk tree stays in the south strip.

Hold is repaired from the tree on, to a margin of 12 ps at FF, and the repair may use the kit's
hold buffer cells (HB1xp67 to HB4xp67). Each gives two to three times the delay of the smallest
buffer for about the same area. The misses that remain after the scan stitch below are at the RAM
inputs, whose typical views ask 50 ps of hold, and behind the stream input ports, whose minimum
delay of 0 meets a late-derated capture clock with no clock path shared. Each needs 20 to 35 ps,
one or two such cells.

A build-time script reads the installed kit and writes the rule set that the flow applies. It
pads every master with five or more signal pins by one site on each side, marks every fourth
M6 and M7 track (counted from the first track of each layer's pattern) as reserved, and names
the layers of the clock trunk nets.

Scan uses 16 chains, 14 in the clk domain and 2 in the hclk domain, balanced in length within
each domain and never mixing clocks. Reset synchronizer flops stay out of the chains, and no chain
ends on the first stage of a synchronizer.

The chains are stitched twice. After the first global placement they run by location, so that
placement and repair see chain wires of about the final length. Once the clock tree is built they
are stitched again in tree order, because hold on a scan link pays the derates on every clock
buffer that its two flops do not share: 5% early on the launch side and 5% late on the capture
side, about 10 ps over the lower half of the tree. With the chains by location, 4,777 of some
14,500 links missed the 12 ps hold margin at FF before repair, and release 1.0 carried 5,070 hold
buffers that served only scan inputs (run hold-paths). In tree order each chain walks the tree
depth first. The flops of one leaf net stay together in nearest-neighbour order, the chain moves
to the next leaf under the same parent, and among the branches of a net the one with the latest
mean clock arrival goes first, so a link between leaves is captured no later than it is launched.
The walk of each clock is cut into chains of equal length within one flop, and the chains are
matched to the ports from west to east. Shift at 100 MHz has ample setup time for the longer
wires. For example, a leaf buffer that clocks 23 flops gives 22 links with no unshared clock
buffer and one link to its sibling with one.

Spare gates
-----------

The block carries spare gates for fixes that change only the metal layers. A group of 19 cells
lies on a grid over the standard-cell area, so that every logic cell is within 20 um of a
complete group. A fix takes the cells of the nearest group, disconnects their inputs from the
group's tie net and wires them into the logic on the existing cells' metal.

The mix follows from the logic that a fix is most likely to touch. The event counters in
``ser_ctrl_clk`` are a 32-bit increment with a registered carry into a 16-bit high part, so a
fix to a count condition needs a sum or compare bit (XOR2, XNOR2) and a carry or enable term
(NAND2, NOR2, AOI21, OAI21). The descriptor table writes an entry when ``desc_we`` and the index
decode agree, and a fix in that decode or in a read select needs two-input gates, a three-input
AOI or OAI with an inverter as a 2:1 select, and buffers to drive the 32 entries. The splice's
control is a pipeline of registered decisions, so a fix that adds a state bit or moves a
condition by a cycle needs a flop, and one that shortens a path may need a hold cell. Each
group therefore holds:

=======  ======================  =====  ===========================================
Role     Cell                    Count  Use in a fix
=======  ======================  =====  ===========================================
inv1     INVx1                   2      polarity, select inversion
inv3     INVx3                   1      polarity with drive
buf2     BUFx2                   2      isolation, short wires
buf3     BUFx3                   1      longer wires, fanout
hold1    HB1xp67                 1      hold on a shortened path
nand2    NAND2x1                 2      decode, enable terms
nor2     NOR2x1                  2      decode, enable terms
aoi21    AOI21x1                 1      carry term, 2:1 select
oai21    OAI21x1                 1      carry term, 2:1 select
xor2     XOR2x2                  1      sum bit, compare
xnor2    XNOR2x2                 1      sum bit, compare
sdfh     SDFHx1                  2      new state bit, retiming register
tielo    TIELOx1                 1      ties the group's inputs low
tiehi    TIEHIx1                 1      constant 1 for a fix
=======  ======================  =====  ===========================================

The drive strengths are those that the flow uses most. In the routed netlist of run
``signoff-eighth`` the cells that repair inserted were mostly BUFx2 (865), HB1xp67 (864),
INVx1 (591), INVx3 (350) and BUFx3 (239), apart from BUFx12f for long nets, and the logic
gates are mostly NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2, XNOR2x2 and SDFHx1 (the kit's
smaller sizes are on the dont-use list). The mix is in ``flow/spare_mix.txt``. A group measures
2.17 um2 and 8.05 um of row.

The grid has 8 columns and 4 rows over the rows below the ring (core y from 1.08 to 99.46 um),
a pitch of 28.45 by 24.60 um, so every site there is within 18.8 um of its grid point. The grid
rows continue into the ring row at the same pitch. A point that falls on a RAM moves sideways to
the middle of the nearest row piece at its height, which gives each of the four channels between
the ring RAMs two groups, 40 groups and 760 cells in all. Each group is set in four rows around
its point, widest cells first, with one free site on each side of every cell, which is the
padding that the rule set asks for the spare flops. A group keeps clear of taps, of the RAM
halos, of the M2 pads of the grid's via stacks (the scan flops have M2 shapes of their own) and
of a 5 um strip along the core edges, where the port buffers sit. No group uses M6 or M7, so the
reserved tracks are untouched.

The groups are placed after global placement and placement repair, and before detailed
placement, which then moves the logic off them. They are fixed and dont_touch from then on, so
repair, the clock tree, routing and fill leave them where they are, and the tie nets are
dont_touch too. Each group's TIELOx1 drives its 31 spare inputs, the outputs are left open, and
the TIEHIx1 output is free.

The spare flops are on the clock tree from the start. The tree balances them with the logic, so
a flop that a fix takes has a clock that is already timed at every corner, and the fix only
wires its D and QN. Connecting a clock pin by a metal change would instead hang an unbalanced
load on a leaf net and leave its skew and hold to be found after the fix. The group nearest the
middle of the hclk flops (group 03, south of the middle, beside the AHB slave) has its flops on
hclk, and every other group's flops are on clk, 78 clk sinks in all. The spare flops are on no
scan chain, since their SI and SE are tied low, and the stitch after the clock tree passes over
them. A fix that keeps a spare flop as a working register leaves it out of the chains unless
the fix also relinks a chain through it.

Decoupling
----------

Decap cells fill the free row sites where the switching is highest, before detailed routing.
After the repairs on the global routes, the core is divided into 10 um bins, and each bin is
ranked by the dynamic power that the timer estimates for its cells with its default activities.
The bins with the clock tree's leaves, the packer and the lanes come first. Gaps are filled from
the highest bin down, each with the widest decap cells that fit, until the decap area reaches 60%
of the free row area (the row area less every other cell). The site beside each pin-dense cell
stays free, because the rule set's padding holds for decap as for any cell. The lowest bins and
the short gaps stay free for the buffers of the repair on extracted wires, and fillers take all
that is left after routing. The decap cells are fixed. The ends of a gap that are too narrow for a decap get
fillers at once, because the repair on extracted wires refills the sites that it takes from
spacer cells with the kit cells already placed, and with decap alone it stopped on a gap of an
odd number of sites.

The decap cells are of the L flavour. The kit's Liberty gives decap cells neither capacitance nor
leakage, so both are estimated by circuit simulation of the kit's extracted cell netlists with its
transistor models (``make decap-table`` writes ``flow/decap_cells.txt``). A decap cell holds one n
and one p transistor that hold each other on, so no channel carries current, and its leakage is
the gate tunnelling of the models. Per fF at TT and 25 C the R flavour leaks 3.1 pW, L 4.1 pW and
SL 5.5 pW (at SS and 100 C, 4.2, 5.7 and 7.6 pW), and the capacitance differs by under 2%. R would
save about 0.15 uW over the block's 136 pF of decap, against 88 mW of workload power, but would
bring a third library's LEF and GDS into the flow and the sign-off for this one cell type, so the
flow takes L, the lower-leaking of the two flavours that it loads. The method is checked on INVx1,
whose simulated input capacitance of 0.48 fF matches its Liberty range, which starts at 0.476 fF.
All these figures are estimates, since the models' gate-current parameters are predictive.

The 46,434 decap cells of run ``signoff-ninth`` cover 8,617 um2, 60.0% of the free row area of
14,362 um2, and give an estimated 136 pF between VDD and VSS at TT (about 16 fF for each um2 of
decap). A droop of 5% (35 mV) draws 4.8 pC from it, about 4% of the 114 pC that the block takes
in one clk cycle at its workload power of 88 mW and 0.7 V. The cells' own capacitance and that of
the grid come on top, and no dynamic drop analysis was run.

Revision B
----------

Revision B adds two fields that software asked for after revision A was released: STATUS bit 6,
OVERRUN, which tells that an error was raised while an earlier one was still flagged, and STATE
bits 7:4, REVISION, which read 1 (the Gaeta-SER interface, sections Fields and Requests that
meet). It is made as a chip takes such a change, in the metal layers alone: every cell, place and
fill of revision A stays, the masks from V5 up stay, and the new logic is built from the spare
gates.

The RTL, the testbench and the reference model of revision A are not changed, so ``make`` still
rebuilds revision A exactly. The changes to them are patches in ``eco/`` that make applies to
copies under ``build/eco/src``. The patched RTL is synthesized only as the reference netlist for
the sign-off of revision B. The layout is changed by the ECO stage on revision A's routed
database:

1. ``eco/patch.tcl`` reads the gate map ``eco/gates.tcl``, finds each existing net that the map
   names by a path from a register of revision A, takes every gate from the nearest spare group
   with a free cell of its kind and rewires the spares, links the new register into a scan chain
   and removes the wires of every net whose pins changed.
2. ``eco/route.tcl`` routes those nets in a scratch session from the patched DEF. Every other
   net is turned into special wiring with its drawn shapes, so the router can neither move nor
   rip it up, and the changed nets may use M2 to M5 only, with M1 for pin access.
3. ``eco/splice.py`` puts the routed nets into the patched DEF, whose other nets keep revision
   A's wires, and ``eco/final.tcl`` builds the database and times it on extracted wires in both
   modes.

The patch stage stops when a net that it must route again has wires on V5 or above. In the
first trial the scan enable net at the chosen chain position had a via to M6, which the frozen
check of the sign-off found, so the stage now chooses among chain positions by added wire and
takes the first whose link and enable lie below V5.

The new logic, in revision A's signals, with the spares of run ``signoff-twenty-first``:

=================  =======  =========  ===================================================
Net                Cell     Spare      Function
=================  =======  =========  ===================================================
state_low_n        NOR2     g03        !a & !b: a local transfer, address bits 4, 5, 10 and
                                       11 clear
state_high_n       NOR2     g03        !c & !f: bit 3 set with bits 6 to 9 clear, a read
                                       transfer
state_select_n     NAND2    g03        !(state_low_n & state_high_n)
state_enable_n     INV      g03        !g, g the next ``phase_word[0]`` (address bit 2 as
                                       loaded, 0 under hrst)
state_other_n      INV      g03        !d4, the D input of ``ahb_rdata[4]`` in revision A
state_bit4         OAI21    g03        d4 | T, the new D input of ``ahb_rdata[4]``
status_low_a       NAND2    g04        status[0] | status[1], from the flops' QN
status_low_b       NAND2    g04        status[2] | status[3], from the flops' QN
status_low_n       NOR2     g04        !(status[0] | ... | status[3])
status_low         INV      g04        status[0] | ... | status[3]
status_high        NAND2    g12        status[4] | status[5], from the flops' QN
overrun_set_n      OAI21    g04        !(error_event & any of STATUS bits 5:0)
overrun            INV      g04        OVERRUN, from the register's QN
overrun_hold_n     OAI21    g12        !(OVERRUN & !(STATUS write with bit 6 at 1))
reset              INV      g12        rst, from a term of the STATUS flops' reset logic
overrun_next       AOI21    g04        !rst & (set | hold)
overrun_n          SDFH     g04        the OVERRUN register, on clk, QN out
read_status        NOR2     g04        busy & !access_write & access_word == STATUS, from
                                       the read mux's decode and read terms
read_status_n      NAND2    g12        !(STATUS read & OVERRUN)
read_other_n       INV      g12        !d6, the D input of ``cross_rdata[6]`` in revision A
read_bit6          NAND2    g11        d6 | (STATUS read & OVERRUN)
=================  =======  =========  ===================================================

T, the condition under which a local STATE read loads ``ahb_rdata``, is the product of five existing
terms of the synthesized address decode. The map names every source by a path from a register
through the cells that drive it, so it holds for one netlist only and is found again whenever
synthesis changes revision A. ``scripts/eco_remap.py`` simulates the old and the new netlist from
the same random inputs, also with inputs that lean toward a STATE read and a STATUS access, proposes
paths by logic function, and compares the three new flop inputs of a new map with those of the old
map. For release 1.9 the STATE read term had no equal net in the new netlist and was rebuilt from
five terms, and two STATUS flops had lost the inverters that the old map tapped, so the bits are
ORed by NAND from their QN pins. The map is found again also when the layout's repair changes a
path: for release 1.10 the repair after revision A's new clock tree swapped the two inputs of the
gate behind ``cross_rdata[0]``, and the STATUS read term takes the other one. The sign-off's
equivalence check proves the result, and caught the stale path (run signoff-nineteenth). Both ``d4``
and ``d6`` read 0 in revision A in the cases that the new terms add, which is why an OR is enough.
The map of releases 1.3 to 1.8 is kept as ``eco/gates_1_8.tcl``, outside the build.

The overrun register is the spare flop ``spare_g04_sdfh_0``, already on the clk tree. It joins
scan chain 4, one of the three clk chains of the shortest length, at the place that adds the least
wire (6.5 um). Its scan enable is that of the flop after it, and the chain list that ships follows.
Its scan input needs no hold cell, and the stage can take the group's spare hold cell for the link
when the map asks for it.

Groups 03, 04, 11 and 12 are used, 21 cells in all, and the other 36 groups stay complete. The change
touches 46 nets: 21 new ones, the four tie nets and 21 existing nets that gain or lose a pin, all of
whose wires lay below V5 in revision A. The router drew 772 um of wire on M2 to M5 (run
signoff-twenty-first).

On extracted wires in the ECO stage, setup at SS is +45.6 ps into ``cross_rdata[6]``, whose read
term is formed in group 04 and passes through groups 12 and 11, about 55 um of wire, to the read
mux, and +926.8 ps into ``ahb_rdata[4]`` (hclk); revision B's worst setup path is revision A's,
+32.1 ps. Hold at FF is +6.8 ps on the scan link into the overrun register, the thinnest of
revision B at that extraction, +12.5 ps on the link out of it and +33.9 ps into ``ahb_rdata[4]``.

Speed grade at 1.2 GHz
----------------------

The faster part of the accelerator runs the stream clock of all tiles at 1.2 GHz. For it the
block is implemented a second time as ``gaeta_ser_fast``, with ``clk`` at 833 ps at SS (0.63 V,
100 C). The function is that of revision B, the frozen RTL with the patches in ``eco/``, so the
grade has STATUS.OVERRUN and reads REVISION 1. The grade is signed off with
``signoff/gaeta_ser_fast.toml`` and builds in ``build/fast``.

Everything that the chip sees stays as in revision B: the ports, their budgets (360 ps, 450 ps and
1.1 ns, counted from the mean clock arrival), hclk at 2.5 ns, and the outline of revision A
(229.77 x 143.64 um) with its pin positions, layers and order, power grid and supply pins. The
mean clk arrival stays within 5 ps of that of revision A, 232.8 ps at SS and 140.4 ps at FF (run
signoff-eleventh). The chip balances the column reader and the DMA to that mean, so a grade whose
tree came out 15 ps later at FF would take ingest hold from its 12 ps margin to about -3 ps there,
and the sign-off of the block alone would not see it. All targets of this specification apply to
the grade at 833 ps, with the goals given below in place of the release goals.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

We work the register paths the same way as section Timing does at 909 ps:

==================================================  ========  ========
Item                                                909 ps    833 ps
==================================================  ========  ========
Setup uncertainty                                   27 ps     27 ps
Left for the path                                   882 ps    806 ps
After 5% derate                                     840 ps    768 ps
Flop clock-to-output and setup at SS (estimate)     100 ps    100 ps
Kept for skew (estimate)                            40 ps     40 ps
Logic and wire per stage                            700 ps    628 ps
==================================================  ========  ========

Measured slack drops by the full 76 ps, since the data path is the same at either period. The worst
register path of revision A has +44.4 ps at 909 ps (run signoff-eleventh), so the same netlist
reads about -32 ps at 833 ps. A path with less than 76 ps of slack at 909 ps fails, which takes in
all paths within 31.6 ps of the worst one.

The ports keep this much for the logic between the pin and the port register. As in section
Timing, it is the period less the budget and the setup uncertainty, after the 5% derate, less
40 ps of setup for an input or 60 ps of clock-to-output for an output:

==========================  ========  ==========================================  ========
Port                        Budget    Left at 833 ps                              At 909 ps
==========================  ========  ==========================================  ========
``s_axis_*`` inputs         360 ps    (833 - 360 - 27) / 1.05 - 40 = 385 ps        457 ps
``m_axis_*`` outputs        450 ps    (833 - 450 - 27) / 1.05 - 60 = 279 ps        351 ps
``ahb_*`` in and out        1.1 ns    (2500 - 1100 - 75) / 1.05 - 40 = 1,222 ps    1,222 ps
==========================  ========  ==========================================  ========

At 909 ps section Timing rounds these sums to 450 and 350 ps, as the Gaeta-SER architecture does
(section Timing budgets). We use the sums. A port register at the pins still has ample margin,
and the AHB side is unchanged.

Two outputs do not come straight from a flop. ``m_axis_tvalid`` and ``s_axis_tready`` are each
ANDed with the synchronized reset after their flop, so that neither is asserted while the logic
behind it is in reset. At the first placement with setup repair they kept +110 ps and +145 ps at
909 ps (run place-repair), which leaves about +34 ps and +69 ps at 833 ps before the clock tree
and routing. Both are listed at each placement of the grade.

A ring read takes 218 ps in the typical view of the RAM and 240 ps with the 10% derate. With the
40 ps skew allowance and 40 ps of setup, the first stage of the splice has
(833 - 27 - 240 - 40 - 40) / 1.05 = 463 ps, against 535 ps at 909 ps. The ring-to-splice paths with
less than 76 ps of slack at 909 ps are therefore listed at the first placement and closed by
placement and sizing. These figures rest on the typical-only RAM views and are estimates.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock, and the power goal of the grade keeps the energy per output
byte of the 1.1 power goal:

=============================================  ==========  ======================================
Figure                                         Value       Derivation
=============================================  ==========  ======================================
Revision A on the workload, TT                 88.71 mW    run signoff-eleventh
Leakage, TT                                    1.42 mW     run signoff-eleventh
Same netlist at 833 ps (estimate)              96.7 mW     (88.71 - 1.42) x 909 / 833 + 1.42
Energy per output byte, 1.1 power goal         2.54 pJ     89.49 mW x 909 ps / 32 bytes
The same energy at 833 ps                      97.65 mW    89.49 x 909 / 833
With 2% for the faster implementation          99.6 mW     97.65 x 1.02
Goal of the grade                              99.5 mW     the above, rounded down
=============================================  ==========  ======================================

The goal leaves 2.8 mW, about 3% of the estimate, for the upsizing and buffers that 833 ps costs.
The static IR drop of revision A is 2.53% on VDD and 2.14% on VSS (run signoff-eleventh). With the
same grid and the same RAM power assumption, the drop rises about in step with the power, to about
2.76% on VDD at 96.7 mW and 2.84% at the goal, against the 3% limit. The grid is part of the
footprint and stays as it is, so the drop is read from the first placement of the grade on.

Closing timing
~~~~~~~~~~~~~~

The 76 ps are recovered by these steps, in this order:

1. Synthesis at 833 ps, so that the netlist is mapped and sized for the clock from the start.
2. Sizing in placement repair, after the clock tree and on extracted wires.
3. SLVT cells where a path needs them. Revision A has 4,168 of its 68,963 cells in SLVT (6.04%,
   run signoff-eleventh), against the 25% cap.
4. Placement and buffering of the failing paths.
5. Useful skew, only within the 350 ps insertion cap and not on the port registers, with hold
   kept at SS and FF and the mean arrival held as above.

The RTL is not changed for the grade. A path that cannot close without an RTL change stays in
``signoff/pending`` with its figure and cause, and the best clock period that the grade reaches is
then reported.

In the layout the placed grade missed by 7.3 ps on ideal clocks, all in one cone from the
descriptor table and the splice's end counters into the level tracker's step registers
(``u_level_track.e1_steps``), 30 cells deep and already in SLVT (run fast-trial). Its launch
register sits behind the descriptor table's clock gate and arrives 34 ps after the capture
register, while the paths out of the step registers keep about 400 ps. Two ``BUFx2_ASAP7_75t_L``
on the step registers' clock give that skew back (useful skew, step 5 above). Synthesis at high
effort closed the same paths with 12 ps to spare but moved the clock tree 20 ps late, so it was
not kept (run fast-closure).

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The tree uses the twelve LVT buffers of revision A's tree. Left to choose, the tree builder took
SLVT buffers for the grade and arrived 30 ps early at SS, and an SLVT tree cannot be brought to
both corners' figures by LVT buffers at its root: it gains 31 ps at SS for only 11 ps at FF.

The builder's mean arrival still moves by up to 30 ps between placements, and with its buffer
distance and leaf size in no steady direction. So the clock tree stage of the grade builds fifteen
candidate trees on the placed design (buffer distance default, 80 or 100 um; leaf size default, 16,
24, 32 or 48 registers), each in a session of its own, and keeps the one that a root trim can bring
nearest revision A's mean arrival at both corners. The trim then tries the root buffer in each of
the twelve sizes, and one or two buffers of one size ahead of it, and keeps the best. Both steps
judge the arrival on placement estimates right after the tree, against revision A's figures at
the same point (241.0 ps at SS and 144.4 ps at FF in run signoff-eleventh). From there to sign-off
revision A's mean falls by 8.2 ps at SS and 4.0 ps at FF, and the grade's falls by about as much,
which the footprint check confirms on the hand-off.

From release 1.10 revision A's own tree is built the same way, with the same targets, since the
netlist of release 1.9 gave a tree 15.6 ps later at SS. The tree builder keeps its own choice of
buffers there (all LVT), and the trim tries the same twelve sizes. In run signoff-nineteenth the
choice took a buffer distance of 100 um with 24 registers on a leaf (241.7 and 141.7 ps right after
the tree), the trim kept a BUFx12f root (241.1 and 142.6 ps), and the hand-off reads 232.7 ps at SS
and 138.5 ps at FF.

Goals of the grade
~~~~~~~~~~~~~~~~~~

==============================================  ==================  ============================
Goal                                            Limit               Revision A, signoff-eleventh
==============================================  ==================  ============================
Power on the workload at 1.2 GHz, TT            at most 99.5 mW     88.71 mW at 1.1 GHz
Cell area                                       at most 11,700 um2  11,042 um2
Placed instances                                at most 74,000      68,963
Start utilization, from the floorplan check     at most 53%         49.94%
Die area (locked)                               at most 33,005 um2  33,004 um2
==============================================  ==================  ============================

The fixed core of 227.61 x 141.48 um (32,202 um2) leaves 26,409 um2 beside the RAMs. The 11,042 um2
of cells of revision A fill 41.8% of that, and the goal of 11,700 um2 allows 6% more for sizing and
buffers. Revision A started at 49.94%, which is 10,288 um2 of scan-inserted cells, and its check of
50% within one point would leave a netlist synthesized at 833 ps only 341 um2 more. At 53% the
start may hold 11,274 um2. The two goals hold together, so a netlist that starts at 53% leaves
about 430 um2 for the tree, hold buffers, spares and repair, where revision A used 754 um2. The
placed instances may grow by about 7%, close to the 6% of the area.

The release goals of revisions A and B (at most 89.49 mW, 11,200 um2 and 70,000 placed instances)
stand in the configurations of the revisions, ``signoff/gaeta_ser.toml`` and
``signoff/gaeta_ser_eco.toml``, and do not apply to the grade. Spare groups and decap are placed as
in revision A, since the grade is a new set of masks and needs spares for metal-only fixes of its
own.

Derivative with two ring RAMs
-----------------------------

The next accelerator takes its ring from a wider RAM of the same kit. For it the block is
implemented again as ``gaeta_ser_ring2``, in which each ring bank is one ``fakeram7_256x256`` in
place of four ``fakeram_256x64``. The function is that of revision B, so the ports and registers
behave as the Gaeta-SER interface document gives them for revision B, STATE reads REVISION 1, and
nothing in that document changes. The derivative runs ``clk`` at 909 ps and ``hclk`` at 2.5 ns as
revision A does, is signed off with ``signoff/gaeta_ser_ring2.toml`` and builds in ``build/ring2``
(``make VARIANT=ring2``).

The chip takes either part in the same place, so the derivative keeps the footprint of the grade:
revision A's outline (229.77 x 143.64 um), pin positions, layers and order, power grid, bumps and
supply pins, and a mean clk arrival within 5 ps of revision A's at SS and at FF (section Speed grade
at 1.2 GHz). All targets of this specification apply to it, with the goals given below in place of
the release goals.

The wide RAM
~~~~~~~~~~~~

The wide RAM has the narrow one's timing and energy, and the kit gives both a typical view only.
Sign-off therefore derates the wide RAM by 10% as well, and the figures that rest on it are
estimates.

==============================  ==============================  ==============================
Figure                          ``fakeram7_256x256``            ``fakeram_256x64``
==============================  ==============================  ==============================
Size                            33.25 x 84.0 um                 16.72 x 42.0 um
Organisation                    256 words of 256 bits           256 words of 64 bits
Signal pins                     523, on one edge on M4 at       139, on one edge on M4 at
                                0.144 um pitch                  0.288 um pitch
Read, typical (derated)         218 ps (240 ps)                 218 ps (240 ps)
Input setup and hold            50 ps                           50 ps
Clock pin                       25 fF, 1.345 pJ on each edge    25 fF, 1.345 pJ on each edge
Leakage                         128.9 uW                        128.9 uW
In the ring                     2 (5,586 um2)                   8 (5,618 um2)
==============================  ==============================  ==============================

The read time is the same, so the ring-to-splice budget of section Timing holds as it is. The RAM
clock pins on the clk tree fall from ten to four (two ring RAMs and two prefix RAMs), and the macro
area shrinks by 32 um2, so the outline and its 50% start stay.

In the kit's orientation all 523 pins lie on the RAM's west edge, with the read data at the bottom
and the clock at the top. Turned R180 or mirrored MX, the clock, the enables and the address lie
within 5 um of the bottom, the write data from 7.5 to 44.3 um and the read data from 47.2 to 84.0 um
above it.

Bank mapping
~~~~~~~~~~~~

The ring keeps its 512 lines of 32 bytes. Line L is in bank L[0] at word L[8:1], and byte slice k of
the line (bytes 8k to 8k+7) is in bits 64k to 64k+63 of the bank's RAM. A bank's word is thus the
four words that revision B keeps at the same address in RAMs 4b to 4b+3, side by side, and every
read returns the same bytes.

The RAM is reached through the wrapper ``ser_ram_256x256`` and simulated by a behavioural model of
ours (``ring2/fakeram7_256x256.v``, read before write, output held while disabled). In ``ser_ring``
only the RAM instance changes, one wide RAM in each bank where revision B has four (``g_slice``).
The request registers, the write data register that holds a write while a read takes its bank, the
bypass from that register and the rule that a read wins are revision B's.

The change is the patch ``ring2/ring.patch``. Make copies revision B's patched sources to
``build/ring2/src``, applies the patch there and puts the wide RAM's wrapper and model in place of the
narrow RAM's. ``rtl/``, ``tb/`` and ``model/`` stay those of revision A and ``eco/`` keeps revision B's
patches, so both revisions still rebuild as released.

Floorplan of the ring
~~~~~~~~~~~~~~~~~~~~~

The two ring RAMs stand level on the north edge, bank 0 turned R180 west of a shared channel and
bank 1 mirrored MX east of it. Both pin edges face the channel, and both clock pins are at its south
end, toward the logic. The packer writes the ring and the splice reads it, so the channel's mouth
faces the place where one ends and the other begins, which in revision A's routed layout is at about
62% of the core width from the west (``RING_MOUTH``). The channel holds the bank registers and the
hold buffers on the RAM inputs, and the bank and bypass multiplexer stands at its mouth. Only the
packer's 256-bit line then goes in at the mouth and one 256-bit read line comes out of it, about 540
nets with the control, though more run along the channel above it (section Width of the channel).
The standard cells are left to the placer as elsewhere, and the channel is sized for them.

``flow/ring_pair.tcl`` finds the RAMs by master and places them. In die coordinates:

=====================  ========================  ================================================
Item                   Place                     Derivation
=====================  ========================  ================================================
Mouth                  x = 142.20 um             1.08 + 0.62 x 227.61
Bank 0 (R180)          x = 99.95 to 133.20 um    142.20 - 17.98 / 2 - 33.25, down to a site
Bank 1 (MX)            x = 151.19 to 184.44 um   across a channel of 17.98 um
Ring RAMs              y = 58.54 to 142.54 um    top of the core (142.56 um) less 84.0, on an M4
                                                 track
Prefix RAMs            y = 52.06 to 58.06 um     6.0 um high, ten M4 tracks (0.48 um) below the
                                                 ring RAMs
=====================  ========================  ================================================

The pair spans 2 x 33.25 + 18 = 84.5 um of the 227.61 um core. The prefix RAMs hang below the ring
RAMs on either side of the mouth, slot RAM 0 turned R180 under bank 0 and slot RAM 1 mirrored MX
under bank 1, with their pin edges on the channel's sides and their clock pins at the bottom. The gap
of ten M4 tracks lets the router reach their top pins past the ring RAMs' M4 blockage.

Revision A's stream pins reach up to 86.8 um on the west edge and 92.0 um on the east edge, above the
bottom of the ring RAMs, and the port registers and buffers beside them need room. Bank 0 stands
99.95 um from the west edge and bank 1 45.33 um from the east edge, against the 20 um that the
floorplan check asks. The check (``make VARIANT=ring2 check-floorplan``) also holds the two wide RAMs
to banks 0 and 1 in R180 and MX at the top of the core, the channel to its planned width within one
site and to a tapped row, and the prefix RAMs to their place at the mouth. Revision A's and the
grade's floorplans are not changed.

The trial's floorplan check gives a start utilization of 49.92%, against 49.94% for revision A and
the derivative's bound of 51% (run ring2-trial).

Width of the channel
~~~~~~~~~~~~~~~~~~~~

The channel must be as wide as the largest of three needs: the tracks of the nets that run along it,
a tapped row between the RAM halos, and the row area of its cells.

We let those nets take at most 60% of the vertical tracks on M3, M5 and M7. Every fourth M7 track is
reserved, so M7 gives three tracks in four. With the kit's track pitches:

=====  ========  =========================
Layer  Pitch     Vertical tracks per um
=====  ========  =========================
M3     0.036 um  27.8
M5     0.048 um  20.8
M7     0.064 um  11.7 (three quarters of 15.6)
All              60.3
=====  ========  =========================

At 60% that is 36.2 nets per um. The 18 um channel was chosen on the count of 540 nets through the
mouth, which need 540 / 36.2 = 14.9 um. That count holds at the mouth but not in the channel's lower
part above it. With the bank and bypass multiplexer at the mouth, both banks' read data (2 x 256
nets from the upper half of the pin edges) and both write data registers, which the bypass reads
(2 x 256), run down to it beside the packer's 256-bit line and the control, about 1,300 nets in the
read return of ``ser_ring``. They need 1,300 / 36.2 = 36 um, twice the channel. Write registers at
the mouth would still leave 1,024 data nets along the channel, 28 um.

Row pieces shorter than 14 um beside a macro get no tap cells, and the flow leaves them out. With a
halo of 1.08 um on each RAM the channel holds no row until it is 2 x 1.08 + 14 = 16.2 um wide.

The channel's cells are mostly flops and hold buffers. They belong beside the pins that they drive,
which span the lower 44.3 um of the RAMs' height (clock, enables, address and write data). The scan
flops take one site of padding on each side, 1.458 x 0.27 = 0.394 um2, and revision A needed one or
two hold buffers on each RAM input:

=====================================  ================  ============  ===========
Cells                                  Each              Count         Area
=====================================  ================  ============  ===========
Write data and word registers          0.394 um2         2 x 264       208 um2
RAM address, enable and write          0.394 um2         2 x 10        8 um2
Hold buffers, two on each RAM input    0.058 um2         2 x 2 x 266   62 um2
All                                                                    278 um2
=====================================  ================  ============  ===========

That is 278 / 44.3 = 6.3 um of rows at full density. Revision A's cells fill 41.8% of the core beside
the RAMs (section Goals of the grade), and at that density the cells need 15.0 um of rows, 17.2 um
with the two halos.

===================================================  ========  =========================================
Need                                                 Width     Derivation
===================================================  ========  =========================================
Nets through the mouth, 60% of the tracks            14.9 um   540 / (0.6 x 60.3)
Tapped row between the halos                         16.2 um   2 x 1.08 + 14
Row area of the channel's cells                      17.2 um   278 / 44.3 / 0.418 + 2 x 1.08
Channel (``RING_CHANNEL``)                           18 um     the largest of the three above, rounded
                                                               up, 17.98 um on the site grid
Nets along the lower part, multiplexer at the mouth  36 um     1,300 / (0.6 x 60.3), not counted when
                                                               the width was chosen
Most nets across the routed channel                  14.8 um   534 / (0.6 x 60.3), run
                                                               signoff-thirteenth
===================================================  ========  =========================================

The row area is the roughest of the three estimates. The trial's placement shows where the cells
went, and its global route is mapped for the channel and its mouth
(``make VARIANT=ring2 congestion-map``).

The routed layout differs from this plan (run ring2-closure, signed off in run
signoff-thirteenth). The placer spread the ring's registers and its multiplexer along the whole
channel beside the RAM pins, with part of the packer. The packer's line comes in over bank 0 and the
read line leaves over bank 1 on M5 to M7, which the RAMs leave open. On the routed DEF, 602 nets
have pins both inside the channel and outside it, and only 104 of them reach below the RAMs. The
most nets that cross one horizontal line of the channel are 534, at y = 106.6 um between the write
and the read pins (206 wires on M3, 216 on M5 and 120 on M7), and they need 534 / 36.2 = 14.8 um.
The router had no overflow, and the congestion map shows 58.5% of M3 in use in the channel (run
ring2-closure). The 18 um channel routed with the multiplexer beside the read pins. A floorplan
that holds the multiplexer at the mouth would need about 36 um.

Power and IR drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR analysis adds a fixed power for each RAM to its Liberty power. A wide RAM holds the bits of
four narrow ones at 3 mW each, so it takes 12 mW, and each prefix RAM keeps 1 mW. The ring then keeps
its 24 mW in about the same area (4.30 uW per um2 against 4.27), and the grid and bumps stay as in
revision A.

The kit's typical views give every RAM the same clock energy and leakage whatever its size, so on
paper the workload power falls by six ring RAMs' share. We take that share from revision B's
sign-off power report (run signoff-twelfth). Its eight ring RAM instances draw 3.110 to 3.125 mW
each, 3.117 mW on average. Of that, 2.972 mW is internal power, of which 2 x 1.345 pJ a cycle at
909 ps make 2.959 mW and the input pins the rest. Leakage is 0.129 mW, and the switching of the
RAM's pins takes the remaining 0.02 mW or less. The power goal of the derivative adds 2% for the channel's
wiring and buffers:

=============================================  ==========  ======================================
Figure                                         Value       Derivation
=============================================  ==========  ======================================
Revision B on the workload, TT                 88.709 mW   run signoff-twelfth
Its eight ring RAM instances                   24.936 mW   its power report
Six of them                                    18.702 mW   6 x 24.936 / 8
Revision B without them                        70.006 mW   88.7085 - 18.7023, before rounding
With 2% for the channel's wiring and buffers   71.406 mW   70.006 x 1.02
Goal of the derivative                         71.4 mW     the above, rounded down
=============================================  ==========  ======================================

Note that the sign-off power figure adds the IR analysis's RAM power to the instances' power. In
revision B the RAMs are reported at 57.14 mW, which is 31.14 mW from their instances and 26 mW for
eight ring RAMs at 3 mW and two prefix RAMs at 1 mW. The derivative's RAMs also add 26 mW
(2 x 12 + 2 x 1), so the term cancels, and the six RAMs' share is their instance power alone. The
sign-off power report gives the RAMs' share apart from the logic's. Both are estimates, because they
rest on a typical-only RAM view.

==============================================  ==================  ============================
Goal                                            Limit               Revision B, signoff-twelfth
==============================================  ==================  ============================
Power on the workload, TT                       at most 71.4 mW     88.71 mW
Cell area                                       at most 11,200 um2  11,042 um2
Placed instances                                at most 70,000      68,963
Start utilization, from the floorplan check     at most 51%         49.94%
==============================================  ==================  ============================

Cell area and placed instances keep the goals of revision B, and the start utilization keeps its
bound of 51%. The goals stand in ``signoff/gaeta_ser_ring2.toml`` and ``flow/ring2.mk``.

Checking the function
~~~~~~~~~~~~~~~~~~~~~

Revision B's testbench runs on the derivative's RTL and netlists in the derivative's sign-off, as it
does for revision B. Beside it, a lock-step simulation (``make VARIANT=ring2 ring2-lockstep``) runs
revision B's tile and the derivative side by side from the same random inputs:

* records of up to 240 fields, nested up to four deep, from a random descriptor table with two
  columns of invalid wire type, so some records are cut,
* input gaps at a rate that changes every few hundred cycles, and a sink that is always ready, ready
  at random or stalled, also changing every few hundred cycles,
* random register accesses on the AHB port,
* each reset alone and both together, at their minimum length in the middle of traffic, twice each.

Half a period after each rising edge of either clock it compares every output of the two tiles. In
each clk cycle it also compares the two rings' ``wr_ready`` and read data, and each bank's RAM image,
the wide word against the four narrow words at its address. A run lasts 600,000 clk cycles by
default and fails on any difference. It also fails if one of these counts is zero: records in, beats
out, cut records, bank conflicts, writes left pending by a conflict, reads answered from the write
register, write waits, output stalls, input gaps, and resets of each kind. Each reset must be
followed by at least 64 output beats before the next.

The RAM image comparison is what catches a mapping fault that the outputs cannot show.
``tests/test_ring_lockstep.py`` runs the simulation with slices 1 and 2 swapped in the wide word on
the way in and swapped back on the way out, which leaves the ports and the ring's read data as they
were and fails on the RAM image alone. With the slices swapped on the write side only, the outputs
and the ring's read data differ as well. A short run without resets fails on its counts.

What differs from revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================  ==================================  ==================================
Item                             Revision B                          Derivative
===============================  ==================================  ==================================
Ring RAMs                        eight ``fakeram_256x64`` through    two ``fakeram7_256x256`` through
                                 ``ser_ram_256x64``                  ``ser_ram_256x256``
Ring RTL                         four RAM instances in each bank     one RAM instance in each bank
                                                                     (``ring2/ring.patch``)
Floorplan of the ring            four R180 and MX pairs along the    one pair around an 18 um channel
                                 north edge, prefix RAMs under the   at 62% of the core width, prefix
                                 ring row                            RAMs at its mouth
RAM clock pins on the clk tree   10                                  4
Clock tree                       revision A's, unchanged by the      a new tree, chosen among candidate
                                 ECO                                 trees and trimmed at the root, as
                                                                     for the grade, where the root may
                                                                     also take its SLVT twin, to
                                                                     targets of 244.2 and 146.4 ps
                                                                     (run ring2-closure)
Spare grid                       8 by 4 points below the ring row,   8 by 7 points over the whole core,
                                 continued upwards, 40 groups        points on a RAM moved to the
                                                                     nearest end of a row piece, 56
                                                                     groups
RAM derate in the constraints    names ``fakeram_256x64``            names ``fakeram7_256x256``
RAM power in the IR analysis     3 mW for each ring RAM              12 mW for each ring RAM
Power goal                       at most 89.49 mW                    at most 71.4 mW
===============================  ==================================  ==================================

The ports, pins, outline, power grid, bumps and the limits of the targets are those of revision B,
and so are the prefix RAMs, the clocks and the port budgets.

Eight-lane derivative
---------------------

The accelerator's full-rate part feeds every tile eight leaf values a beat. For it the block is
implemented again as ``gaeta_ser_lanes8``, which is revision B's function with ``LANES`` = 8. The
ring keeps its eight ``fakeram_256x64``, the registers and the output are revision B's, STATE reads
REVISION 1, and the Gaeta-SER interface document already gives every port for ``LANES`` from 6 to
8. The derivative runs ``clk`` at 909 ps and ``hclk`` at 2.5 ns with revision A's port budgets and
constraints, is signed off with ``signoff/gaeta_ser_lanes8.toml`` and builds in ``build/lanes8``
(``make VARIANT=lanes8``).

The part sits in another chip, so the derivative has an outline and pins of its own, and its mean
clk arrival is not held to revision A's. Every target of this specification applies to it, with
the goals given below in place of the release goals.

What differs from revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================  ==================================  ==================================
Item                             Revision B                          Derivative
===============================  ==================================  ==================================
Encoder lanes                    6                                   8 (``lanes8/lanes.patch`` sets
                                                                     ``LANES`` in the top and the
                                                                     bench copy's lane count)
Stream input                     ``s_axis_tdata[383:0]``,            ``s_axis_tdata[511:0]``,
                                 ``s_axis_tuser[95:0]``, 483 pins    ``s_axis_tuser[127:0]``, 643 pins
Outline                          229.77 x 143.64 um                  235.602 x 147.150 um
West pin band                    2 um to 2 um below the prefix       2 um to 2 um below the ring row's
                                 RAMs, about 0.18 um apart           keep-out, three M4 tracks apart
Placement                        timing-driven                       timing- and routability-driven
hclk root buffer                 where the tree builder puts it      beside the hclk pin
Testbench                        revision B's                        revision B's at eight lanes, with
                                                                     the small-field window
                                                                     (``lanes8/window.patch``)
Goals                            89.49 mW, 11,200 um2, 70,000        92.6 mW, 12,086 um2, 75,400
                                 placed instances                    placed instances, die 34,669 um2
===============================  ==================================  ==================================

The RAMs, their floorplan, the power grid's pitch and widths, the bump assumption, the clocks, the
constraints and the limits of the targets are those of revision A.

Synthesis pair
~~~~~~~~~~~~~~

Every growth figure of the derivative comes from one pair of synthesis runs with one script and one
set of constraints: revision B's sources at six lanes (the ECO stage's synthesis in the derivative's
folder) and the derivative's at eight (``make VARIANT=lanes8 synth-pair``). Synthesis keeps the
hierarchical name only on registers, so ``scripts/unit_cells.py`` gives every other gate to the
units whose registers, RAMs or output ports it feeds, shared equally where it feeds several. Growth
is the eight-lane figure over the six-lane one.

====================  =======  =======  ======  ========  ========
Unit                  Cells 6  Cells 8  Growth  Area 6    Area 8
====================  =======  =======  ======  ========  ========
Ingest                1,006    1,330    1.322   288.5     382.9
Descriptor table      4,166    5,155    1.238   740.4     914.7
Encoder lanes         4,353    5,796    1.331   636.6     848.6
Level tracker         1,900    2,707    1.425   213.1     296.5
Scope stack           5,646    6,325    1.120   894.1     1,010.1
Record-end FIFO       1,530    1,526    0.997   394.5     393.9
Byte packer           22,764   23,365   1.026   3,236.5   3,295.5
Ring, 8 RAMs          1,318    1,314    0.997   5,842.7   5,842.5
Prefix slots, 2 RAMs  437      429      0.981   246.0     245.6
Splice                13,589   13,538   0.996   1,924.7   1,918.0
Egress                2,036    2,035    1.000   283.9     284.1
AHB slave, control    2,213    2,206    0.997   309.0     309.2
Clock gates           168      176      1.048   46.5      48.8
Scan outputs          16       16       1.005   1.2       1.2
Total                 61,142   65,919   1.078   15,057.7  15,791.4
====================  =======  =======  ======  ========  ========

Areas are in um2 and count the RAMs at their LEF size. Synthesis reports 14,918.511 and
15,652.191 um2, with a smaller area for the RAMs (5,654.262 um2 at both lane counts), so the area
growth is 1.04918 and the cell growth 1.07813; without the RAMs the standard cells grow from 9,264.2
to 9,997.9 um2, by 1.07919. Most of the growth is in the units that take the lanes' values: the ingest register, the
descriptor table's read ports, the lanes and the level tracker. The packer grows by only 2.6%,
because its merge levels, staging register and queue are sized for eight lanes at any lane count.

Outline
~~~~~~~

The outline is derived as revision A's was (section Outline), from the trial's netlist with every
flop at its scan twin's area, and is fixed from the trial on (``FROZEN_CORE`` in
``flow/lanes8.mk``):

===========================  ===================  =========================================
Item                         Value                Derivation
===========================  ===================  =========================================
Standard cells after scan    11,142.5 um2         65,919 cells, flops at their scan size
RAMs                         5,793.5 um2          eight ring RAMs and two prefix RAMs
Core area                    33,872 um2           (11,142.5 + 5,793.5) / 0.5
Die height                   147.25 um            1.6:1 die around the core, 1.08 um margin
Core                         233.442 x 144.990    on the site and row grids
Die                          235.602 x 147.150    34,669 um2
Start utilization            50.04%               the floorplan check, at most 51%
===========================  ===================  =========================================

The ring row is revision A's, four R180 and MX pairs along the north edge, with its bottom at
104.04 um and the prefix RAMs at 97.56 um. The wider core gives each channel between the RAMs of a
pair 23.27 um, against 21.82 um in revision A.

Pins
~~~~

The 643 input pins must stand below the ring row, whose RAMs block M4 at the west edge. Bounded 2 um
below the prefix RAMs as revision A's pins are, the band would end at 95.56 um and hold the pins at
three M4 tracks with 1.1 um to spare. At the west edge the band is bounded instead by the ring row
itself, 2 um below its keep-out: from 2 um to 104.04 - 1.08 - 2 = 100.96 um. The pins are placed at
least three M4 tracks (0.144 um) apart (``PIN_MIN_TRACKS``), so the 643 need 92.45 um of the
98.96 um band. The pin placer put them from 2.03 to 98.94 um, 625 of the 642 gaps at three tracks
and the rest wider. The east band and the south edge keep revision A's rules, and all pins stay on
M4 (west and east) and M5 (south). M6 was not needed: global routing had no overflow, and the west
band used 45.7% of the M4 tracks (run lanes8-trial).

Small-field window
~~~~~~~~~~~~~~~~~~

At six lanes a beat brings at most 72 bytes, so the output stays full only while fields average
at least 5.3 bytes. Eight lanes keep it full down to 4 bytes a field. The derivative's bench checks
this in a window at the end of ``test=directed``, which keeps the workload run's activity for the
power figure and the bench at eight runs. The window sends 120 records of 4 to 16 beats at the full
input rate. Every lane of every beat is valid and holds a top-level varint field of one tag byte and
three or four value bytes (one field in eight is the longer one), and no record ends on a partial
beat. Every beat therefore brings 32 to 40 bytes. The output is idle before and after the window.

The window's figure ``small_out_bytes_per_kcycle`` counts the bytes of the output beats from the
cycle in which its first beat is taken to the cycle in which its last full beat is taken, both
counted, over those cycles. The beat that ends the last record is left out when it is partial,
because the input stops there. The bench also checks that the window's output holds exactly the
bytes of its records.

==========================================  ================================================
Run                                         ``small_out_bytes_per_kcycle``
==========================================  ================================================
Derivative, eight lanes                     32,000 (39,232 bytes in 1,226 cycles)
Revision B, six lanes, same window          24,721 (recorded once, run lanes8-trial)
Eight lanes, last beats of 1 to 7 lanes     31,337 (a scratch copy: the goal fails)
Eight lanes, six valid lanes a beat         24,758 (a scratch copy: the goal fails)
==========================================  ================================================

Six lanes give about 6 x 4.1 bytes a cycle here, the input rate. With only three-byte varints the
eight-lane window also reads 32,000, so the derivative keeps the output full at exactly 32 bytes a
beat.

Goals
~~~~~

The goals are revision B's scaled by the growth of the synthesis pair. The power goal is revision
B's workload power plus, for each unit, its share of revision B's power report times its cell growth
less one, plus 2% for the layout. A unit that does not grow adds nothing. Revision B's power by unit
comes from its routed netlist and power report in run signoff-thirteenth, with the IR analysis's 26 mW
of RAM power in the ring and prefix slots as the sign-off figure has it.

====================  ==================  ======  ============
Unit                  Revision B, mW      Growth  Added, mW
====================  ==================  ======  ============
Ingest                1.197               1.322   0.385
Descriptor table      1.144               1.238   0.272
Encoder lanes         1.989               1.331   0.659
Level tracker         0.171               1.425   0.073
Scope stack           1.883               1.120   0.227
Byte packer           9.424               1.026   0.249
Clock tree            5.673               1.048   0.270
Others                67.228              1.000   0.000
Total                 88.709                      2.134
====================  ==================  ======  ============

=====================================  ==========================================  ============
Goal                                   Derivation                                  Limit
=====================================  ==========================================  ============
Power on the workload, TT              (88.709 + 2.134) x 1.02 = 92.660 mW         at most 92.6 mW
Cell area                              11,200 x 1.07919 = 12,086.9 um2             at most 12,086 um2
Placed instances                       70,000 x 1.07813 = 75,469                   at most 75,400
Die area                               the outline above                           at most 34,669 um2
Start utilization                      the floorplan check                         at most 51%
=====================================  ==========================================  ============

The clock tree is counted apart, with the clock gates' growth, since synthesis has no tree. The cell
area figure counts standard cells alone, and the ten RAMs do not grow with the lane count, so the cell
area goal scales revision B's by the growth of the synthesized standard-cell area without the RAMs
(1.07919), not by that of the whole synthesized area (1.04918), and is rounded down to the um2 as the
other goals are rounded down to their steps. Until release 1.7 the goal took the growth with the RAMs,
11,750 um2, which asked the logic to grow 4.9% where synthesis grew it 7.9%; the layout read 11,983
um2 and four attempts reached 11,919 um2 at best (run lanes8-closure, design review row L6).

Power and IR drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid keeps revision A's straps, pitches and via stacks, laid by the same script on the
wider die, and the IR analysis feeds it from bumps 40 um apart as in revision A
(``signoff/gaeta_ser_lanes8.power.toml``, ``make VARIANT=lanes8 power-sources``). The RAMs keep 3 mW
each for the ring and 1 mW for the prefix slots. On the workload the derivative draws 89.90 mW
(run lanes8-closure), of which 57.14 mW are the RAMs with the IR analysis's 26 mW, as in revision
B, and 32.76 mW the logic, against 31.57 mW in revision B. The logic grew by 3.8% where its cells
grew by 8.4%, because the added lanes carry no more bytes on the same workload. The static drop is
2.10% on VDD and 2.32% on VSS, both at a prefix RAM, against the specification's 3%. Both figures
are estimates, since the RAMs have a typical view only.

Timing
~~~~~~

The paths that grow with the lane count are the scope stack's lane byte sums and change position,
the packer's third merge level and the descriptor table's reads. At the trial's placement with
ideal clocks (SS, 5% OCV, 27 ps uncertainty) they compare with revision A's as follows, with the
worst register path of each (``make path-classes``):

============================  ==========  ==========  ==============================================
Class                         Rev. A, ps  Deriv., ps  Worst path of the derivative
============================  ==========  ==========  ==============================================
Register to register, clk     +20.9       +18.4       descriptor table to the level tracker's steps
Descriptor reads              +25.4       +18.4       the same
Scope stack lane sums         +61.7       +38.1       lane counts into the step parents
Scope stack change position   +46.0       +42.9       cursor lane into the step parents
Packer third merge level      +196.0      +162.7      quad counts into the octet bytes
Ring read into the splice     +314.7      +283.7      ring read data into the splice lines
============================  ==========  ==========  ==============================================

No class came near failing, so the derivative needs no RTL change and no added latency.

Sizes and margins
-----------------

Outline
~~~~~~~

The outline follows from the scan-inserted netlist's cell area and the macro area at 50%
utilization and an aspect ratio of 1.6. The RTL was frozen with the RTL of commit 4e279bf, and
the outline is fixed from then on at the size that this RTL gives: a core of 227.61 x 141.48 um
and a die of 229.77 x 143.64 um (33,004 um2). The flow keeps that core whatever a later netlist
measures, and the floorplan check reports the start utilization that it gives. After the freeze
an RTL change needs a reason from a report, a review or a failing test.

The derivation below is from the first synthesis at ``LANES`` = 6 (run ``synth-lanes`` in
``runs/``). At the freeze the scan-inserted cells measure 10,305 um2, which gives the frozen core
at 49.99% start utilization.

===========================================  ============  =========================================
Item                                         Value         Derivation
===========================================  ============  =========================================
Ring macros                                  5,618 um2     8 x 16.72 x 42.0
Slot macros                                  176 um2       2 x 14.63 x 6.0
Standard cells after scan                    10,347 um2    61,065 cells, flops at their scan size
Core area                                    32,280 um2    (10,347 + 5,794) / 0.5
Core height                                  141.75 um     sqrt(32,280 / 1.6), on the row grid
Core width                                   227.93 um     1.6 x core height, on the site grid
Die                                          230 x 144 um  core plus 1.08 um on each side
===========================================  ============  =========================================

The ring row uses 42 um of the core height, and the four macro pairs take about 134 um of the
core width, which leaves about 23 um for each channel between the two RAMs of a pair.

Size and lane count
~~~~~~~~~~~~~~~~~~~

The plan estimated 54,000 cells at ``LANES`` = 8. The first synthesis of the full RTL gave
these counts (every cell of the synthesized netlist, run ``synth-lanes``):

=========  ==========  ==========
``LANES``  Cells       Registers
=========  ==========  ==========
8          66,201      15,652
7          62,732      15,090
6          61,065      14,580
=========  ==========  ==========

Most of the design does not scale with the lane count. The splice, the scope stack, the
record-end FIFO, the ring and slot logic and the control half keep their size, and the packer's
staging register and output queue do too. ``LANES`` is therefore set to 6, which comes nearest
50,000 placed instances. After scan swap and placement repair the placed count (every standard
cell but taps and fill) is 65,506, about 31% over the planned 50,000. After the clock tree, hold
repair and routing it was 74,877 in release 1.0 (run ``signoff-seventh``), about 50% over the
plan, of which 9,541 were hold buffers. With the chains stitched in tree order and the kit's hold
buffer cells it is 67,993 (run ``signoff-eighth``), 36% over the plan, with 2,410 hold
buffers. Release 1.2 adds 760 spare cells (section Spare gates), which gives 68,963 in run
``signoff-ninth``, 38% over the plan. Decap cells, like taps and fillers, are not counted. The
input rate scales with the lane count, so a beat now brings at most 72 bytes, which still covers
one 32-byte output beat per cycle.

Unit sizes from synthesizing each unit alone, as an indication of where the cells go (these
runs were at ``LANES`` = 8 where the unit has lanes):

=================================  =======
Unit                               Cells
=================================  =======
Byte packer                        24,706
Splice                             11,928
Scope stack                        6,454
Descriptor table                   6,252
Encoder lanes (each)               775
Level tracker                      2,236
Record-end FIFO                    2,257
AHB slave and clk-domain control   1,584
=================================  =======

About 14,600 flops are in the netlist, against the plan's 10,000, mostly in the packer's merge
stages and staging register, the splice's window and queues, and the record-end FIFO.

Buffers
~~~~~~~

========================  ==================  ==============================================
Buffer                    Size                Derivation
========================  ==================  ==============================================
Ring                      16,384 bytes        8 RAMs x 256 words x 8 bytes, 512 lines of 32
                                              bytes, one line each way per cycle
Largest sure submessage   16,353 bytes        512 lines from the line of the prefix, less up
                                              to 31 bytes before the prefix in that line
Size limit                16,383 bytes        14-bit length field
Staging register          128 bytes           one beat of up to 96 bytes (8 lanes x 12) on
                                              top of up to 31 bytes of a partial line, so a
                                              96-byte beat is taken whenever a line leaves
                                              (at six lanes a beat brings at most 72)
Prefix slots              128                 2 RAMs x 64 words
Record-end FIFO           32 entries          flops
Byte positions            15 bits             14 bits for 16,384 bytes and a wrap bit, so a
                                              full ring and an empty one differ
========================  ==================  ==============================================

Timing
~~~~~~

==================================================  ========
Item                                                clk
==================================================  ========
Period                                              909 ps
Setup uncertainty                                   27 ps
Left for the path                                   882 ps
After 5% derate (882 / 1.05)                        840 ps
Flop clock-to-output and setup at SS (estimate)     100 ps
Kept for skew (estimate)                            40 ps
Logic and wire per stage                            about 700 ps
==================================================  ========

The port budgets leave this much for the logic between the pin and the port register:

==========================  ========  ========  ========  ================================
Port                        Budget    Period    Left      Consequence
==========================  ========  ========  ========  ================================
``s_axis_*`` inputs         360 ps    909 ps    450 ps    port register at the west pins
                                                          with no logic ahead of it
``m_axis_*`` outputs        450 ps    909 ps    350 ps    every output straight from an
                                                          egress flop at the east pins,
                                                          ``s_axis_tready`` included, but
                                                          for the two handshakes' reset
                                                          gate
``ahb_*`` in and out        1.1 ns    2.5 ns    1.2 ns    one level of decode on each side
==========================  ========  ========  ========  ================================

"Left" is the period less the budget and the setup uncertainty (75 ps on hclk), after the 5%
derate, less about 40 ps of setup for an input or 60 ps of clock-to-output for an output. Both RAMs have a typical view only, so
sign-off derates them by 10%, and figures that rest on them are estimates. The ring's 218 ps
read is timed with that derate into the splice's first stage.

Verification
------------

The reference model (``model/gaeta_ser_model.py``) follows the rules above and turns a
descriptor table and a list of beats into records with their bytes, cut flags and causes. It
assumes an output that never stalls for the ring and slot limits. Its directed cases in
``tests/cases/`` give the expected bytes worked out by hand from the wire format, and
``tests/test_model.py`` runs them. The testbench checks the tile against the same rules. Its
runs are ``test=workload`` (sustained traffic, throughput and activity for power),
``test=random``, ``test=errors``, ``test=ahb``, ``test=resets`` and ``test=directed``.
``test=errors`` also closes outermost submessages of 16,353 to 16,383 bytes with a depth-0 field, a
replace or a null lane in the same beat, and raises the slot overflow with the outermost submessage
at slots 0 to 255 since the last reset or cut, with a timeout that turns a hang into a failure.
``test=directed`` ends with two throughput windows at full rate: records of 74 beats that each
carry one large top-level submessage closed at ``s_axis_tlast``, and flat records of about 2,000
bytes that end with a small submessage (``large_out_bytes_per_kcycle`` and
``flat_out_bytes_per_kcycle``). Every cycle of both windows must take a full beat.
``test=rate_edge``, which sign-off does not run, measures where full rate ends: ``make rate-edge``
runs it for records of 490 to 511 beats that each hold one outermost submessage, at the RTL of the
level that it is given. ``test=resets`` drops ``rst_n`` at six points inside a clk period and fails
on any change of ``s_axis_tready`` or ``m_axis_tvalid`` between clk edges.
Revision B's bench, a patch in ``eco/`` like its model, keeps every run with STATUS and STATE
checked in full and adds ``test=overrun``. That run finds the cycle in which a clearing write
lands by sweeping the error's beat over eleven offsets from the write, then runs each meeting row
of the interface at that offset and one cycle on either side. The sign-off's mutant draw put no
mutant in the new logic, so 17 hand-made mutants of the OVERRUN and REVISION lines were run on
scratch copies, and the bench catches all of them. Two are caught only by the cases where a
write and an error meet.

Mutants the testbench cannot catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five mutants of the sign-off mutant check's draw survive every run of the testbench. Two are
equivalent by reading, two change only counter bits that a short simulation cannot reach, and
one changes only when beats leave.

==========================================  ===============================================================
Mutant                                      Why no run catches it
==========================================  ===============================================================
``e0_valid`` stuck at 1 in ``proc1``        With ``e0_valid`` low, ``dist_e`` is 63, which is above
(``ser_splice``)                            ``cap1``, so ``end_le_cap1`` already holds ``proc1`` low.
                                            Equivalent.
``resync`` stuck at 1 in ``end_held0``      The held distance ``end_dist0`` always equals
(``ser_splice``)                            ``rec_end[0] - read_ptr``, which the mutant computes afresh
                                            every cycle. Only a jump needs the fresh value. Equivalent.
``rst`` in ``snapshot_carry`` and bit 3     Both act only on the upper 16 bits of the 48-bit counters,
of ``count_high`` (``ser_ctrl_clk``)        which change after 2^32 events. A bench run counts far fewer.
``head_valid`` stuck at 1 (``ser_packer``)  Changes when beats leave, not what they carry (below).
==========================================  ===============================================================

The two equivalent mutants were judged by reading, not by a proof.

``head_valid`` in ``ser_packer`` stuck at 1 makes the output queue head look full at all times.
In every cycle without a new line the packer then writes the line it queued last once more. That
line already holds the newest data and the same end position, so the ring contents and
``written_ptr`` stay as in the design. The one real change comes when a line is queued while the
ring holds ``wr_ready`` low. The design loads it into the empty head, but the mutant puts it in
the skid entry behind the stale head, so it reaches the ring a cycle later and the packer misses
one line write. The splice then reads its lines in other cycles, and later beats leave a few
cycles earlier or later. The interface leaves the timing of beats free within the flush bound,
so the testbench has nothing to compare there.

Known weaknesses
----------------

- The hold slack at FF is 7.2 ps in revision A, from the stream input ``s_axis_tuser[83]`` into an
  ingest register (run signoff-nineteenth), 6.3 ps in revision B on the scan link into its overrun
  register (run signoff-twenty-first), 8.3 ps in the two-RAM derivative and 6.7 ps in the grade,
  the thinnest margins of the block. The router's extraction reads them at the 12 ps repair
  margin, and sign-off a few ps lower. A chip that times the block flat should expect a few ps less
  again.
- Sign-off's comparison of the RTL with the routed netlist is not a full proof: the next states of
  15 of revision A's 14,631 registers rest on 64 random runs of 20,000 cycles without a difference
  (run signoff-nineteenth), as in every release and at every level. They are sums of many small
  terms that synthesis builds as adder trees of another shape, and the comparison left them
  undecided within its conflict limit.
- The IR figure rests on bumps every 40 um with 16 um pads, which the chip must provide. Fed from
  a single point a bump, the grid's drop reads about 4% (run ir-bumps).
- Every RAM type, the derivative's wide ring RAM too, has a typical timing view only, derated by
  10%, and no layout, so every figure through a RAM is an estimate and the GDS holds them as empty
  cells. Their 50 ps hold time takes about 810 of revision A's hold cells.
- The stream input ports' minimum delay of 0 against a capture clock with the late derate and no
  shared clock path takes about 970 hold cells in front of the ingest registers.
- The deck checks a fifth of the die's 10 um windows in each run. The grid's stack pads, which
  broke M8.S.4 before, are counted over the whole grid from the database instead.
- The workload's throughput figure is measured in two steady windows, one for each traffic mix.
  No byte may leave ahead of its prefix. When the splice has already sent every byte up to a
  prefix whose submessage has only just closed, the output stops for about four cycles while the
  length is read. Where the input is not held back, this happens at most once a record, and only
  where the output has caught up with the input, as at the first submessage after a long run of
  flat records. Where the ring holds the input back, the splice can reach a prefix before its
  submessage closes, and the output waits longer (next item).
- The output stays full only up to an outermost submessage of 15,839 bytes (section Throughput).
  A body may leave only after its submessage closes, so the ring holds the whole submessage while
  the previous record drains. With records back to back that each hold a larger one, the front
  end takes one beat every other cycle once more than 504 of the 512 ring lines are in use, the
  splice reaches each prefix before its close, and the output stops until the close and the
  length. Each record then takes 2 cycles more than its beats at 15,871 bytes, 6 at 15,999, 11 at
  16,159, 20 at 16,319 and 23 at 16,351 bytes (31,875 down to 30,625 bytes per 1,000 cycles; run
  rate-edge, records of 496 to 511 beats of 32 bytes, the same at every level). No byte is wrong.
  By reasoning, not simulation of another design: with a body of 16,351 bytes only about one line
  of the previous record is left to send when the next submessage closes, and the RAMs alone take
  two cycles to read, so no design with a 16 KiB ring keeps the output full up to the 16,353 bytes
  that always fit.
- Counters are only tested below 2^32, so their upper 16 bits and the COUNT_HI carry are checked
  by reasoning and not by simulation. Two mutants there survive, with two more judged
  equivalent by reading and one (``head_valid`` in the packer) that changes only when beats leave
  (section Verification).
- The planned 50,000 placed instances are exceeded even at the smallest lane count, because the
  packer and the splice are much larger than the plan estimated (section Sizes and margins).
- The timing models leave out the crossing bounds and the reset bounds that count without clock
  latency; the chip applies them (the Gaeta-SER integration notes, section Timing models). The
  models give the resets a setup arc with the clock tree inside instead.
- The comparison of models with flat timing runs at one clock slew (20 ps), two wire loads and
  one context with ideal top-level wires. The rest of each table rests on the timer's
  measurements at its points and interpolation between them. The worst figure is 1.27 ps
  optimistic, for the setup of a stream data input at the high load in the eight-lane derivative
  (run signoff-eighteenth), and 1.17 ps in revision A (run signoff-nineteenth), against the 2 ps
  bar.
- In functional mode the comparison counts ``scan_en`` and ``test_mode``, held by case analysis, as
  agreeing at a slack of 0.000 in both views, which is the timer's figure for a constant pin; they
  have no arcs there.
- The models keep their early clock-to-output arcs apart by an ``sdf_cond`` on them, which OpenSTA
  honours; a timer that does not may take the two arcs for one.
- Each model takes 6 to 7 minutes of the static timer's time, two sessions side by side, and the
  comparison two flat sessions of about a minute: the hand-off of both revisions adds about half
  an hour to ``make signoff``.
- The abstract's M9 obstruction covers the supply straps, as the layout tool's abstract writer
  makes it, and the implant layers are obstructed over the whole block.
- The stand-alone SDC files lose the common clock path credit on output paths, which makes them
  10.2 ps (setup and hold) more pessimistic than sign-off at SS (run signoff-ninth).
- No dynamic drop analysis was run with the decap. The decap's capacitance and leakage are
  estimates, since the kit's Liberty gives neither.
- Revision B's gate map names nets of revision A's routed netlist by their paths, so it must be
  found again whenever synthesis or the layout's repair changes revision A, as in releases 1.9 and
  1.10; in 1.10 a stale path made the ECO wrong, and only the sign-off's equivalence check and
  gate-level simulation caught it (run signoff-nineteenth). Its terms were found by simulating both
  netlists from random and biased inputs, not derived, and only the equivalence check proves them
  (in run eco-trials a first map of release 1.3 matched three more words).
- After revision B, four spare groups are no longer complete, and the cells around them are up to
  44.3 um from a complete group (19.0 um before; run signoff-twenty-first). The spares check reports
  that distance after a fix and does not hold it to the 20 um of release 1.2.
- Revision B's capacitance differs from revision A's on 1,889 unchanged nets, by up to 1.50 fF,
  because the new wires run beside them. Only 781 of them carry a listed coupling to a changed net;
  the others' coupling lies under the extraction's 0.1 fF threshold. That all of them come from the
  changed wires rests on the two extractions with those wires taken out, which agree exactly (run
  signoff-twenty-first).
- Revision B's stand-alone SDC files name clk early and late arrivals 1.09 and 1.11 ps away from
  revision A's, so the own check eco-spef, which holds them within 1 ps, fails and stands in the
  pending list. The port delays count from the register nearest the mean arrival, which the
  sign-off helper picks, and it picks another register in each revision; each register's own
  arrival agrees within 0.003 ps and the means within 0.01 ps (runs signoff-nineteenth and
  signoff-twenty-first).
- The scan patterns of revision A do not fit revision B: chain 4 is one flop longer.
- Revision B's new read path into ``cross_rdata[6]`` runs through three spare groups and keeps +45.6
  ps of setup on the router's extraction. Its hold on the scan link into the overrun register is
  +6.8 ps there and +6.3 ps at sign-off, the thinnest hold margin of any level, because the spare
  flop's clock comes later than that of the chain's flop before it; the group's spare hold cell is
  left free for it (run signoff-twenty-first).
- Revision A's mean clk arrival is held to the figures of releases 1.4 to 1.8 (232.8 ps at SS and
  140.4 ps at FF) as the grade's is, by candidate trees and a root trim on placement estimates
  right after the tree, against targets taken at that point in release 1.4. The result is known
  only from the hand-off: 232.7 ps and 138.5 ps (run signoff-nineteenth), and no own check holds
  revision A's hand-off to the figures. The tree that the trim chose also moved hclk, to 61.0 ps at
  SS and 35.6 ps at FF from release 1.9's 72.5 and 45.6 ps, which a chip that balanced the AHB
  fabric to release 1.9 must follow; nothing holds hclk. Release 1.9's tree arrived 15.6 ps later
  at SS.
- The sign-off's mutant draw put no mutant in revision B's new logic. 17 hand-made mutants of it,
  run on scratch copies, were all caught by the bench, but they are not part of any check that
  make runs.
- The spare flops are clocked by the tree from the start, which costs about 0.26 mW of clock
  power, and a fix in the hclk domain away from group 03 would have to move a spare flop's clock
  pin to an hclk net by a metal change.
- Most standard cells lose their unit's name in synthesis, so the picture gives each such cell
  the unit of most of its neighbours, starting from the named registers. Its colours show where
  each unit lies only approximately.
- The bench's cases where a complete record must leave while the next one waits always start
  with the output drained, so a first record whose end lands in a full beat is not run there.
- Two attempts to clock the RAMs earlier than their data registers, to meet their hold with fewer
  cells, were tried and not kept: one made the RAMs later, the other cost more setup repair than
  it saved (run hold-paths).
- The grade's setup margin is 28.5 ps at sign-off and rests on two clock buffers of useful skew on
  the level tracker's step registers; its hold margin at FF is 6.7 ps, after revision B's 6.3 ps the
  thinnest of the five levels (run signoff-eighteenth).
- The grade's mean clk arrival is held to revision A's by choosing among fifteen candidate trees
  and trimming the root on placement estimates right after the tree, against revision A's figures
  at the same point. The tree builder's arrival moves by up to 30 ps between placements, and its
  fall from that point to sign-off differs by a few ps between trees, so the result is known only
  from the hand-off's footprint check (2.78 and 2.09 ps later than revision A's figures of releases
  1.4 to 1.8 in run signoff-eighteenth).
  The candidate trees add about a minute and a half to the grade's layout with four side by side.
- No check holds the hclk arrival of the grade or of the derivatives to revision A's (the Gaeta-SER
  integration notes give each level's hclk arrival).
- CI proves only the placed netlist equal to the RTL. The clock tree stage's netlist, after the
  chain restitch, is proved before global routing in ``make route``, ``make gds`` and
  ``make signoff``, which caught the grade's restitch fault on a rebuilt tree (run restitch-proof),
  but not in CI.
  The repair after routing, the decap and the fill are covered only by sign-off's checks of the
  routed netlist.
- The scan chains of the grade and of the derivative follow their own trees, so revision B's scan
  patterns fit neither.
- The derivative's placed instances are 69,727, 273 under its goal of 70,000 (run
  signoff-seventeenth). Its hold buffers
  changed by 525 between two placements that differed only in the spare grid (run ring2-closure),
  so a small change of the floorplan or of the hold margin can cross the goal.
- The derivative's mean clk arrival at SS is 4.11 ps later than revision A's figure of releases 1.4
  to 1.8, against the 5 ps bar (2.42 ps later at FF, run signoff-seventeenth). The trim aims with
  targets that add the derivative's own fall from the tree to the routes, measured on two earlier
  layouts (12.8 and 14.3 ps at SS, against 10.3 ps for revision A). That fall moves with the
  placement, and only the hand-off's footprint check shows the result.
- The derivative's port registers spread wider around the mean clk arrival than revision A's: in
  sign-off's clock check the farthest is 10.5 ps from the mean at SS and 10.0 ps at FF, against
  6.7 ps in revision A, within the check's bar of 45.5 ps (runs signoff-seventeenth and
  signoff-nineteenth).
- The derivative's power rests on the kit's view of the wide RAM, which gives it the clock energy
  and leakage of the 64-bit RAM. Its two ring RAMs draw 6.45 mW on the workload against 24.94 mW
  for revision B's eight, and a RAM four times as wide can be expected to draw more on each access
  than its view says. The power goal of 71.4 mW rests on the same view, and so does the IR
  analysis's 12 mW for each wide RAM, which is four narrow RAMs' assumed power rather than a figure
  of the RAM.
- The wide RAM has 523 pins on one edge at a 0.144 um pitch. In the trial's global route the
  tightest area of the block lay in the channel beside bank 1's pin edge, at 104% of what detailed
  routing can fill (run ring2-trial), so a metal-only fix there has few free tracks.
- The eight-lane derivative's trial layout ran on through detailed routing before its goals were
  written into its configuration. The goals rest only on the synthesis pair and revision B's
  sign-off, which the layout does not change.
- The derivative's workload is revision B's traffic, which the added lanes barely use, so its
  89.90 mW understates a chip that feeds eight full lanes every cycle. On the small-field window the
  static timer gives about 96.8 mW on the sign-off's basis, 4.2 mW above the power goal of 92.6 mW,
  which is set on the workload alone (run power-budget). That figure is an estimate from one window
  of 1,189 cycles and was not judged by sign-off.
- In idle, 24 of revision A's 168 clock gates (26 of the eight-lane derivative's 176) stay open,
  because their enables follow the front end's advance, which is high whenever the output is not
  held, rather than a valid beat. The registers behind them are clocked with nothing to do. Idle
  still draws 2.2 mW in the clock network and 2.3 mW in registers and logic beside the RAMs' 30.9 mW
  (run power-budget), and what a valid-qualified enable would save was not measured.
- The idle figures rest on the kit's RAM views, which charge the RAMs on every clock edge whatever
  their enables, and on 26 to 29 quiet spans of 10 to 48 cycles in the directed run. No idle state
  longer than that was simulated.
- The eight-lane derivative's west pins follow the pin placer's order: the data lanes lie in bands,
  but lane 7's data and every lane's column ids and levels are spread over the lower 58 um of the
  edge. The column reader's pins must follow that order (``gaeta_ser_pins.csv``).
- The eight-lane derivative's descriptor table still routes at 82% of its M3 tracks by the
  congestion map, against 46% over the die, after the routability-driven placement; the router
  needed no overflow, but a metal-only fix there has few free tracks (run lanes8-trial).
