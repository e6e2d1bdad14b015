rtl-repair: four RTL faults of release 1.8 mended in one change
===============================================================

Four faults were found in the RTL of release 1.8: a false ring overflow at the close of the
outermost submessage, a hang where the slot overflow should be raised, a four-cycle stop of the
splice in every record of one common traffic, and stream handshakes that fell between clk edges
when ``rst_n`` fell. All four are in revision A's RTL and so in every level. They were mended
together in commit 0f1c317, each with a testbench test that fails on the old RTL, and every level
was laid out again from the new RTL (run signoff-sixteenth). Revision B's metal-only change needed
a new gate map for the new netlist (commit a7bdbc9).

Fault 1, ring overflow at a close
---------------------------------

The last step of a beat counted every byte of the step against the ring, also those written after
the close of the outermost submessage, while the depth was still 1 and ``free_ptr`` stood at the
open prefix. A 16,353-byte submessage closed by a lane that writes a depth-0 field was cut with
RING_OVERFLOW, although the specification says it always fits. A replace of the outermost
submessage did the same, while the split replace of the 128-slot row stalled on the same bytes.

.. code-block:: text

   signoff run --only design,bench at commit c2f0097 with the new bench
   ERROR: record 328: end mark after byte 31, the record has 16388 bytes
   ERROR: ring: prefix at line byte 31, body of 16353 bytes, closed by a depth-0 field:
   STATUS = 00000010, expected 00000000

The scope stack now keeps a registered flag for more than 505 ring lines in use. While it is set,
a step that closes the outermost submessage is taken alone through the split path that the
128-slot replace already used, and the rest of the beat follows as a step at depth 0, which can
only stall. With 505 lines or fewer in use a whole step is a fast fit, since a step adds at most
three lines, so nothing was added on the ring check's path. A first trial that only stopped
counting the bytes behind the close wrote them past ``free_ptr`` and corrupted the record
(``record 333 byte 0: got 39, expected 20``), which is why the close is split off instead.

Fault 2, hang on the slot overflow
----------------------------------

``head_dead`` treated the head slot as a skipped slot of a cut record whenever
``dead_until - head_ptr`` read 1 to 128, but ``dead_until`` kept the last cut's ``slot_next`` for
ever. Once the head had moved 128 slots past it, an open head slot counted as closed, and the
129th open took the slot stall instead of the error. The head slot was the record's own outermost
submessage, which cannot close while its input waits, so the tile stopped for good.

.. code-block:: text

   ERROR: slots: outermost submessage 128 slots after the last reset, children by replace, output
   running: the tile hangs: 3,000 cycles after the output runs, 0 beats still wait at the input
   and 2 records are not out

``dead_valid`` is now set at a cut and cleared when the head reaches ``dead_until``, and the head
counts as dead only while it is set. The check became one 8-bit equality, shallower than the
subtract and compare that it replaces.

Fault 3, four cycles a record at the splice
-------------------------------------------

While the record of the first slot outside the splice's queue was read, S1's limit for that slot
was 0, so S1 took no byte for the four cycles from the read to the queue, although the slot's
prefix lay far ahead. For three cycles after an allocation ``open_pos`` still showed an older slot,
with the same effect. With one large top-level submessage a record, closed at ``s_axis_tlast``, the
splice runs right behind the packer and pays these cycles in every record.

S1 now keeps a registered bound for that slot: its own open position when known, else the
written position seen before it was allocated or the newest record taken into the queue, which
both lie strictly before its prefix. The bound only rises between captures. A record end at an
exact bound still waits.

Fault 4, handshakes at ``rst_n``
--------------------------------

The clk domain's reset followed the synchronizer's asynchronous clear at once, and it masks
``s_axis_tready`` and ``m_axis_tvalid``, so both fell a few gate delays after ``rst_n`` and not
at a clk edge.

.. code-block:: text

   ERROR: rst_n falling 27 ps after a rising clk edge: s_axis_tready 1 to 0 and m_axis_tvalid 1 to 0
   within 1 ps of rst_n, between clk edges

The clk reset synchronizer now samples ``rst_n`` on both edges (parameter ``SYNC_ASSERT``), so
the domain enters reset at the second clk edge after ``rst_n`` falls and both outputs change only
at clk edges. ``hresetn`` keeps its asynchronous assert, because the AHB outputs come straight
from registers. A trial with both synchronizers synchronous broke the resets run on a descriptor
write cut by ``hresetn`` (``DESC[9] = 0018b5ed``). The bench's general reset check, which started
at the second edge, now starts at the third.

Figures
-------

The tests were run with ``signoff run signoff/gaeta_ser.toml --only design,bench`` on the old RTL
and the new, and the mended RTL also with coverage and mutants.

=========================================  ======================  =====================
Figure                                     Old RTL                 Mended RTL
=========================================  ======================  =====================
Bench runs passing                         8 of 11                 11 of 11
Ring cases at 16,353 to 16,384 bytes       10 of 14 fail           all pass
Slot overflow cases                        5 of 9 hang             all pass
Large-submessage window (bytes/kcycle)     31,530 (lanes8 31,513)  32,000
Flat-record window (bytes/kcycle)          31,692 (lanes8 31,703)  32,000
Workload window (bytes/kcycle)             32,000                  32,000
Workload run, cycles                       4,117                   4,113
Reset fall points changing off an edge     6 of 6                  none
Mutant survivors                           5                       the same 5
=========================================  ======================  =====================

The workload run is four cycles shorter because the change-over from flat records to records with
submessages no longer stops the splice. The windows of the issue's traffic, run outside the
repository on the old RTL, read 31,519 bytes per 1,000 cycles for records of 74 beats, 31,498 for
8,000-byte submessages and 31,729 for 15,000-byte ones, and 32,000 on the new RTL, also at eight
lanes and with two ring RAMs.

Layout trials
-------------

Each level was laid out from commit 0f1c317 to the routed database before the sign-off run. The
layout's own timing after routing, at SS (setup and hold) with its extraction:

===================  ======================  ======================
Level                Setup, hold at SS       Release 1.8's RTL
===================  ======================  ======================
Revision A           +27.9 ps, +26.8 ps      +38.5 ps, +27.5 ps
1.2 GHz grade        +28.8 ps, +29.4 ps
Two-RAM derivative   +28.9 ps, +25.9 ps
Eight-lane           +15.8 ps, +27.3 ps
===================  ======================  ======================

Revision B's gate map named its sources as paths through revision A's netlist, and synthesis of
the new RTL built the AHB decode and the STATUS logic differently, so the old map stopped at a pin
that no longer exists. ``scripts/eco_remap.py`` simulates both netlists from the same random
inputs, also with inputs leaning toward a STATE read and a STATUS access, and proposes new paths
by logic function. Three sources had no equal net: the STATE decode's address-phase term, and two
STATUS flops whose inverters synthesis dropped. The new map takes the STATE decode from five terms
of the new decode, ORs the STATUS bits by NAND from their QN pins, and takes the STATUS read term
as the NOR of two decode terms. ``eco_remap.py --new-map`` finds the three changed flop inputs
equal to the old map's in all five regimes, and fails on a map with one wrong source. The trial
ECO changed 46 nets, and the sign-off command's equivalence check passed on it.
