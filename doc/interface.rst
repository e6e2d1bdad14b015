Gaeta-SER interface
===================

Gaeta-SER has a stream input from the column reader on its west edge, a stream output to the
DMA on its east edge, and an AHB-Lite control slave on its south edge. The streams run on
``clk`` and the control slave on ``hclk``. This document gives what is seen at those ports
and in the registers, which is what the testbench checks. How the tile produces it is in the
Gaeta-SER specification.

Ports
-----

``LANES`` is 6 to 8 (8 as planned). Every port is a plain wire of the top level ``gaeta_ser``.

Stream input, clk, west edge:

===========================  ===  ==============  ===========================================
Port                         Dir  Width           Meaning
===========================  ===  ==============  ===========================================
``s_axis_tvalid``            in   1               beat offered
``s_axis_tready``            out  1               beat taken at this edge when both are high
``s_axis_tdata``             in   LANES x 64      lane k in bits 64k+63 to 64k
``s_axis_tuser``             in   LANES x 16      lane k in bits 16k+15 to 16k, see below
``s_axis_tlast``             in   1               last beat of a record
===========================  ===  ==============  ===========================================

Stream output, clk, east edge:

===========================  ===  ==============  ===========================================
Port                         Dir  Width           Meaning
===========================  ===  ==============  ===========================================
``m_axis_tvalid``            out  1               beat offered
``m_axis_tready``            in   1               beat taken at this edge when both are high
``m_axis_tdata``             out  256             byte i in bits 8i+7 to 8i, byte 0 first
``m_axis_tkeep``             out  32              byte i is kept
``m_axis_tlast``             out  1               the beat holds a record end and no further
                                                  byte is ready, see Output framing
``m_axis_tuser``             out  33              bit i marks kept byte i as the last byte
                                                  of a record, bit 32 marks a cut record
===========================  ===  ==============  ===========================================

AHB-Lite slave, hclk, south edge:

===========================  ===  ==============  ===========================================
Port                         Dir  Width           Meaning
===========================  ===  ==============  ===========================================
``ahb_sel``                  in   1               slave selected
``ahb_addr``                 in   12              byte address
``ahb_trans``                in   2               IDLE, BUSY, NONSEQ, SEQ
``ahb_write``                in   1               1 for a write
``ahb_size``                 in   3               must be 2 (word)
``ahb_burst``                in   3               not used
``ahb_prot``                 in   4               not used
``ahb_mastlock``             in   1               not used
``ahb_ready``                in   1               bus ready (HREADY)
``ahb_wdata``                in   32              write data, in the data phase
``ahb_readyout``             out  1               slave ready (HREADYOUT)
``ahb_resp``                 out  1               0 OKAY, 1 ERROR
``ahb_rdata``                out  32              read data
===========================  ===  ==============  ===========================================

Clocks, resets and test, south edge:

===========================  ===  ==============  ===========================================
Port                         Dir  Width           Meaning
===========================  ===  ==============  ===========================================
``clk``                      in   1               stream clock, 909 ps (10 ns in shift mode)
``hclk``                     in   1               control clock, 2.5 ns (10 ns in shift
                                                  mode), asynchronous to clk
``rst_n``                    in   1               clk domain reset, active low, asynchronous
``hresetn``                  in   1               hclk domain reset, active low,
                                                  asynchronous
``scan_en``                  in   1               scan shift enable
``test_mode``                in   1               scan test, resets taken from the pins
``scan_in``                  in   16              scan chain inputs
``scan_out``                 out  16              scan chain outputs (tied low in the RTL,
                                                  wired by scan insertion)
===========================  ===  ==============  ===========================================

Stream input
------------

A beat is taken at a rising edge of clk when ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. ``s_axis_tready`` comes from a register, may fall while a beat is offered, and is low
while the clk domain is in reset or CTRL.STREAM_EN is 0. The beat then simply waits.

Each lane of ``s_axis_tuser`` holds:

=======  ==============  ===================================================================
Bits     Field           Meaning
=======  ==============  ===================================================================
4:0      column          descriptor index, 0 to 31
9:5      rep             repetition level, 0 to 16
14:10    def             definition level, 0 to 17
15       valid           the lane carries a value
=======  ==============  ===================================================================

A lane with valid clear is ignored whatever its other bits hold. A beat may have no valid
lane at all, and with ``s_axis_tlast`` it still ends the record. The lanes are read in order,
lane 0 first, against the rules of the Gaeta-SER specification, section Levels. A present
field at depth c carries the definition level c + 1, and c itself marks a null under a
present parent.

The input runs at one beat a cycle while each beat has at most one level change and the
output keeps up. Each further level change in a beat costs a cycle.

Stream output
-------------

A beat is taken at a rising edge of clk when ``m_axis_tvalid`` and ``m_axis_tready`` are both
high. Once offered, a beat stays unchanged until it is taken. ``m_axis_tvalid`` is low while the
clk domain is in reset.

The output is the byte stream of the records in input order, with each record's bytes in wire
format order. Records are packed back to back, so a beat can hold the end of one record and
the start of the next.

Output framing
~~~~~~~~~~~~~~

These rules hold on every beat:

* ``m_axis_tkeep`` is contiguous from byte 0. A full beat keeps all 32 bytes, and a beat with a
  partial or zero ``m_axis_tkeep`` has ``m_axis_tlast`` set.
* ``m_axis_tuser[i]`` is set only on a kept byte and marks it as the last byte of a record. A
  beat can mark several record ends when records are short.
* Every record gets exactly one end indication. It is the marked last byte, or, when the record
  has no byte left to send, one beat with ``m_axis_tkeep`` zero and ``m_axis_tlast`` set. That
  happens for an empty record, for a record whose last byte has already left unmarked, and for
  a cut record with nothing left to send.
* ``m_axis_tlast`` is set only on a beat that ends a record, and is set on such a beat when no
  further byte is ready. Bytes of the next record may follow the last end mark in that beat, for
  example its first tag when its first submessage is still open.
* ``m_axis_tuser[32]`` is set only with ``m_axis_tlast`` and says that the last record ending in
  this beat was cut. A cut record always ends its beat.

Where beats are cut apart is otherwise up to the tile, so a checker compares the byte stream,
the end marks and the cut flags, and checks the rules above. An idle input always flushes.
With ``m_axis_tready`` high, every byte of an accepted complete record, and its end
indication, leaves within 1,024 clk cycles of the record's last beat being taken. The bound
covers a full ring of 512 lines ahead of the record, one beat for each of up to 32 record
ends in the record-end FIFO, and the pipeline.

The output runs at one full beat a cycle (35.2 GB/s) when the input supplies at least 32 bytes
a cycle under the conditions above and the outermost open submessage spans at most 15,839 bytes.
With records back to back that each hold one larger outermost submessage, every record takes
cycles more (the Gaeta-SER specification, sections Throughput and Known weaknesses).

Errors
~~~~~~

An error cuts the record in which it is raised. The output of that record ends at the position
of the oldest open length prefix, just after that submessage's tag, or at the end of the bytes
written so far when no submessage is open, and its end indication carries
``m_axis_tuser[32]``. The rest of the record's input, up to and including its
``s_axis_tlast`` beat, is taken and dropped. The next record starts clean. The cause sets its
STATUS bit, and RECORDS and ERRORS each count one.

=====  ===============  ===================================================================
Code   Cause            Raised when
=====  ===============  ===================================================================
0      Level            a level is above its range, or a present lane's column depth is not
                        the open depth
1      Wire type        a present lane's column has wire type 3, 4, 6 or 7
2      Depth            a LEN column at depth 16 is present
3      Size             a submessage reaches 16,384 bytes
4      Ring overflow    the outermost open submessage no longer fits in the ring
5      Slot overflow    an open finds 128 prefix slots in use with the oldest one open
=====  ===============  ===================================================================

The exact rules, including which lanes of a failing beat are dropped, are given in the
Gaeta-SER specification, sections Steps and Limits and errors. The reference model follows
them, so its output is what the testbench expects.

Control registers
-----------------

The control registers are reached through an AHB-Lite slave on hclk. Four of them (ID, CTRL,
SCRATCH and STATE) are held in the hclk domain and answer with no wait state. The others
(STATUS, the 32 column descriptors and the four event counters) are held in the clk domain,
next to the logic that uses them. An access to one of those is carried across by a
request and acknowledge handshake, and the bus is held with wait states until the answer
comes back.

Register map
~~~~~~~~~~~~

Every register is 32 bits wide and is accessed as a word.

================  ==============  ======  ======  =======================================
Offset            Name            Access  Domain  Reset value
================  ==============  ======  ======  =======================================
0x000             ID              RO      hclk    0x47534552
0x004             CTRL            RW      hclk    0x00000001
0x008             SCRATCH         RW      hclk    0x00000000
0x00C             STATE           RO      hclk    see below
0x010             STATUS          RW1C    clk     0x00000000
0x100 + 4n        DESC[n]         RW      clk     0x00007000 (n = 0 to 31)
0x200 + 8n        COUNT_LO[n]     RO      clk     0x00000000 (n = 0 to 3)
0x204 + 8n        COUNT_HI[n]     RO      clk     0x00000000 (n = 0 to 3)
================  ==============  ======  ======  =======================================

Every other offset is unmapped. It reads as 0, a write to it is ignored, and both get OKAY
with no wait state. Writes to the read-only registers are ignored and get OKAY.

Fields
~~~~~~

CTRL

=====  ==========  ======================================================================
Bits   Name        Meaning
=====  ==========  ======================================================================
0      STREAM_EN   1 lets the stream input accept beats. At 0, no beat is taken from the
                   fourth rising edge of clk after the hclk edge that ends the write's data
                   phase (the fifth when a synchronizer takes a cycle more), also inside a
                   record.
31:1               Read as 0, ignored on write.
=====  ==========  ======================================================================

STATE

=====  ==========  ======================================================================
Bits   Name        Meaning
=====  ==========  ======================================================================
0      CLK_RESET   1 while the clk domain is in reset, as seen in hclk through a
                   two-flop synchronizer.
3:1                Read as 0.
7:4    REVISION    The design revision: 0 in revision A, 1 in revision B. Every STATE
                   read returns it, also while clk is in reset and in the first
                   transfer after an hclk reset.
31:8               Read as 0.
=====  ==========  ======================================================================

STATUS holds one sticky bit for each error cause. A bit is set when the error is raised and
stays set until a write with a 1 in that position clears it. A write of 0 leaves a bit as
it is.

Revision B adds bit 6, OVERRUN, which tells software that an error was lost behind an earlier
one. It is set when an error is raised while any of bits 5:0 is already set, whether the new
error has the same cause or another. "Already set" means the value before the clk edge at
which the new error's bit is set, so a clearing write that lands at that same edge does not
prevent it. OVERRUN is cleared by a write with a 1 in bit 6 and by a clk reset. An hclk reset
leaves it, as it leaves the other bits. In revision A bit 6 reads as 0.

Each error is raised in one clk cycle with one cause, since the scope stack raises at most one
error a step, so two errors never arrive together. An error of a cause whose bit is already set
changes nothing but OVERRUN. To see every lost error, software reads STATUS, writes back bits 5:0
as it read them with bit 6 at 0, and reads STATUS again. OVERRUN set in the second read means that
at least one error arrived while an earlier one was flagged, and a write of 0x40 then clears it.
An error of an already flagged cause that arrives between the read and the write-back is cleared
with the others, and only OVERRUN records it.

=====  =================  ===============================================================
Bit    Cause              Raised by
=====  =================  ===============================================================
0      Level              a level error
1      Wire type          a present lane whose column has an invalid wire type
2      Depth              an open at depth 16
3      Size               a submessage of 16,384 bytes or more
4      Ring overflow      the ring full with the splice held at the oldest open prefix
5      Slot overflow      128 slots in use with the head slot open
6      Overrun            an error raised while any of bits 5:0 is set (revision B)
31:7                      Read as 0, ignored on write.
=====  =================  ===============================================================

DESC[n] describes column n.

=====  ==========  ======================================================================
Bits   Name        Meaning
=====  ==========  ======================================================================
10:0   FIELD       Field number, 1 to 2047.
11                 Read as 0, ignored on write.
14:12  WTYPE       Wire type: 0 VARINT, 1 I64, 2 LEN, 5 I32. The values 3, 4, 6 and 7 are
                   invalid.
15     ZIGZAG      1 encodes a VARINT column with zigzag.
20:16  DEPTH       Number of submessages around the field, 0 to 16.
31:21              Read as 0, ignored on write.
=====  ==========  ======================================================================

The reset value 0x00007000 has WTYPE 7, so a present lane of a column that was never
written raises the wire type error. FIELD 0 and DEPTH above 16 must not be written. The register
keeps such a value as written, and the stream's output for that column is then undefined.

The four counters are 48 bits wide, start at 0 after a clk reset and wrap.

===  ==========  ========================================================================
n    Counter     Counts
===  ==========  ========================================================================
0    BEATS_IN    beats accepted on ``s_axis``
1    RECORDS     records ended at the input, good and cut
2    ERRORS      cut records
3    BYTES_OUT   kept bytes sent on ``m_axis``
===  ==========  ========================================================================

A read of COUNT_LO[n] takes a snapshot of all four counters in one clk cycle and returns
bits 31:0 of counter n. A read of COUNT_HI[n] returns bits 47:32 of counter n from the last
snapshot, with bits 31:16 read as 0. To read counter n as one 48-bit value, read
COUNT_LO[n] and then COUNT_HI[n]. Bits 47:32 of the other three counters stay available
from the same snapshot until the next COUNT_LO read.

Access rules
~~~~~~~~~~~~

Only single-word transfers are supported. A transfer is taken when ``ahb_sel`` is high,
``ahb_trans`` is NONSEQ or SEQ and ``ahb_ready`` is high. IDLE and BUSY transfers get OKAY with
no wait state. Bursts are served as a sequence of single transfers. ``ahb_burst``,
``ahb_prot`` and ``ahb_mastlock`` are not used.

Accesses to ID, CTRL, SCRATCH and STATE, and to unmapped offsets, complete with no wait
state. A read placed right behind a write to the same register returns the new value.

An access to a clk-domain register is held with ``ahb_readyout`` low while the request
crosses. In simulation it takes 5 wait states, or 7 when it follows another clk-domain
access at once, because the previous acknowledge must fall first. Each synchronizer on the
way can add one cycle, so a checker should accept 4 to 10 wait states. No other transfer is
taken while one is held.

ERROR responses
~~~~~~~~~~~~~~~

The slave answers ERROR in these cases:

* ``ahb_size`` is not 2 (a word), at any offset, mapped or not.
* ``ahb_addr[1:0]`` is not 0.
* The access is to a clk-domain register and STATE.CLK_RESET is 1 when the transfer is taken.
* The access is to a clk-domain register and STATE.CLK_RESET becomes 1 before the acknowledge
  has been seen.

The ERROR response takes two cycles, as AHB-Lite requires: ``ahb_resp`` high with
``ahb_readyout`` low, then ``ahb_resp`` high with ``ahb_readyout`` high. An ERROR transfer
changes no register, and a read that ends in ERROR returns 0. The master may cancel the next
transfer during the first ERROR cycle. The first ERROR cycle follows the address phase at once,
with no wait state, except for a pending clk-domain access that a clk reset cuts, whose wait
states end in the ERROR.

Clock crossing
~~~~~~~~~~~~~~

A clk-domain access is sent as a four-phase handshake. The hclk side loads the request
fields (write flag, word address and write data) in the cycle in which it raises the
request, and keeps them until the next request. The clk side passes the request through a
two-flop synchronizer, copies the fields into its own flops in the next cycle, performs the
access in the cycle after that, and raises the acknowledge together with the read data. The
read data is held until the next read. The hclk side sees the acknowledge through its own
two-flop synchronizer, takes the read data, ends the transfer and drops the request. The clk
side drops the acknowledge once it sees the request low. The hclk side never raises a new
request before it has seen the acknowledge low.

=============  =========  ===============================================================
Signal         Direction  Meaning
=============  =========  ===============================================================
cross_req      to clk     request level
cross_write    to clk     1 for a write
cross_word     to clk     word address, ``ahb_addr[11:2]``
cross_wdata    to clk     write data bits 20:0, with bit 11 forced to 0
cross_ack      to hclk    acknowledge level
cross_rdata    to hclk    read data, 32 bits
=============  =========  ===============================================================

All fields and the read data are stable while they are sampled, so the only synchronized
signals are the two levels. CTRL.STREAM_EN is a static level and reaches the clk domain
through its own two-flop synchronizer, which reads 0 while clk is in reset.

A descriptor write is applied at the clk edge that ends its access cycle. A STATUS write
clears its bits at that edge too. A COUNT_LO read takes its snapshot at that edge.

Counter snapshot
~~~~~~~~~~~~~~~~

Each counter counts the event pulses that reach the control logic, through one register
stage, so an event is counted two clk cycles after it is presented. A snapshot taken in clk
cycle N (the access cycle of the COUNT_LO read) therefore holds every event presented up to
cycle N-2 and none presented in cycle N-1 or later, and that holds for all four counters
alike. In particular an event in the cycle of the snapshot, or in the cycle before, is
never in it and is in the next one.

Internally each counter is a 32-bit low part and a 16-bit high part joined by a registered
carry, so the 48-bit increment is never in one cycle. The snapshot keeps the high part and
the pending carry, and a COUNT_HI read adds them, so the value returned is exactly bits 47:32
of the full count at the snapshot.

Resets
------

``rst_n`` and ``hresetn`` each pass through a reset synchronizer and are then used
synchronously. Either may be asserted alone, and both may be asserted and released in any
order.

===========  ====================================  ==========================================
Reset        Low for at least                      Reason
===========  ====================================  ==========================================
``rst_n``    16 clk cycles and 4 hclk cycles       the hclk side must see the reset and drop
                                                   a pending request before the clk side
                                                   leaves reset
``hresetn``  4 hclk cycles and 16 clk cycles       the clk side must see the request fall
                                                   and drop its acknowledge
===========  ====================================  ==========================================

A clk reset alone
  returns the whole stream path to its reset state and clears STATUS, every descriptor (to
  0x00007000), every counter and snapshot, and the clk side of the handshake. Records in
  flight are lost, and the output may stop inside a record without an end indication. While
  the clk domain is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low. The clk domain
  enters reset at the second rising edge of clk after ``rst_n`` falls (the third when the
  synchronizer takes a cycle more), and both outputs are low from that edge on, so they change
  only at clk edges and no beat is taken at an edge at which the clk domain is in reset.
  Afterwards the first beat is taken when ``s_axis_tready`` rises, and it starts a new record.
  The descriptors must be written again before columns are used. ID, CTRL and SCRATCH keep
  their values. STATE.CLK_RESET reads 1 from the second to the fifth hclk edge after ``rst_n``
  falls until two or three hclk cycles after the clk domain leaves reset. Every clk-domain
  access in that time gets ERROR, and a pending one is cut with ERROR, after which the hclk
  side drops its request.

An hclk reset alone
  sets CTRL to 1 (so the stream is enabled again) and SCRATCH to 0, ends any transfer with
  OKAY (a read so cut returns 0), and drops the request. The clk side finishes an access it
  has already captured, then drops its acknowledge when it sees the request low. A write cut
  in this way is applied whole or not at all. STATUS, the descriptors and the counters keep
  their values, and the streams carry on without a break. After the reset the hclk side waits
  until it has seen the acknowledge low before it raises a new request.

The AHB port takes transfers from the fourth rising edge of hclk after ``hresetn`` rises. A
transfer presented at an earlier edge is ignored and sees OKAY with no wait state. If
``hresetn`` rises within the setup window of an edge, the count may start one edge later.

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is as follows.

=====================================================  ======================================
Case                                                   Outcome
=====================================================  ======================================
A descriptor write and a lane read of the same entry   The write lands at the clk edge that
in the same clk cycle                                  ends its access cycle. A beat whose
                                                       descriptor read is registered at that
                                                       edge sees the old entry, a beat read at
                                                       any later edge sees the new one, and
                                                       all lanes of one beat see the same
                                                       table. Every beat taken on
                                                       ``s_axis`` after the AHB write has
                                                       completed sees the new entry. Beats
                                                       taken before may see either.
A COUNT_LO read while events are counted               The snapshot holds the events up to
                                                       cycle N-2, as in Counter snapshot.
A STATUS clearing write and a new error of the same    The bit stays set.
cause in the same clk cycle
A STATUS write with bit 6 at 0 that clears bits 5:0,   The new error's bit is set and the
and a new error in the same clk cycle (revision B)     other written bits clear. OVERRUN is
                                                       set if any of bits 5:0 was set before
                                                       the write, the ones being cleared
                                                       included, and otherwise keeps its
                                                       value.
A STATUS write with bit 6 at 1 and a new error in      OVERRUN is set if any of bits 5:0 was
the same clk cycle (revision B)                        set before the write, and clears if
                                                       none was.
A STATUS write of 0x40 while bits 5:0 are set, with    OVERRUN clears and bits 5:0 stay.
no error in that cycle (revision B)
A new error while only OVERRUN is set, with no         The cause's bit is set and OVERRUN
STATUS write in that cycle (revision B)                stays set.
A STATUS read and a new error in the same clk cycle    The read returns STATUS as it was
                                                       before the error, OVERRUN included.
                                                       The next read shows the new bits.
A clk-domain access while clk is in reset              ERROR, with no effect.
A clk-domain access pending when clk enters reset      ERROR. A write may or may not have
                                                       landed before the reset, which clears
                                                       it in either case. A read that
                                                       completes with OKAY returns the value
                                                       from before the reset.
A clk-domain access in the first cycles after clk      ERROR while STATE.CLK_RESET still reads
leaves reset                                           1, then OKAY with the reset values.
A transfer when hresetn rises                          Ignored before the fourth hclk edge,
                                                       served from it on. A clk-domain access
                                                       at the fourth edge waits until the
                                                       acknowledge is seen low.
A clk-domain access cut by an hclk reset               The write is applied whole or not at
                                                       all. The clk side is idle before
                                                       ``hresetn`` rises.
A ring read and a ring write on one bank in the same   The read wins and the write waits in
cycle                                                  the write buffer. A read of a line
                                                       still in the buffer returns the
                                                       buffered line. Nothing changes at the
                                                       ports, and the rate stays one line
                                                       each way per cycle.
A slot close and the splice's read of that slot in     They cannot meet on one slot. The
the same cycle                                         splice reads a slot only after it has
                                                       seen the slot's closed bit, which is
                                                       registered after the close writes the
                                                       record, and a read of a RAM that still
                                                       holds a pending write waits for it. The
                                                       splice always reads the record that the
                                                       close wrote. A read and a write of
                                                       different slots in one RAM in the same
                                                       cycle follow the ring's rule.
Both resets released together or in either order       The order is free. Each handshake is
                                                       idle on both sides before the later
                                                       release.
=====================================================  ======================================
