bench-splice: two splice faults found by new directed cases
===========================================================

Two mutants of the sign-off draw had survived every bench run without an explanation, so the
bench was searched for an input sequence that tells each apart from the design. None was found
for ``head_valid`` in the packer (it changes only when beats leave), but the search found a real
fault in the splice, and the cases written around it found a second one. Both were fixed in the
RTL after the freeze, each with the failing case as its reason.

Fault 1, record end at an open prefix slot
------------------------------------------

A record whose last field is an empty submessage (``20 05 1A 00``) got its end mark after
``1A`` when its TLAST beat came five or more cycles after the LEN beat, and the prefix ``00``
opened the next record. The record-end entry reaches the splice one cycle before the slot's
closed bit, and in that cycle the splice took the end at the open slot's own position.

.. code-block:: text

   signoff run --only design,bench at commit 3f9beb2
   fail run/test=directed: BENCH FAIL (6 errors), after: [475.861 ns cyc 523] ERROR: record 12:
   end mark after byte 3, the record has 4 bytes

Commit c0803d4 makes a record end that lands on a slot still open wait for the close, which is
a few cycles away, since every open submessage of a record closes at its end. It adds one input
to each of two OR gates whose inputs are flops, and removes the flush term that only this case
used. The mutant ``hold0`` stuck at 1, one of the two unexplained survivors, is now caught by
``test=errors``.

Fault 2, no flush while the next record waits
---------------------------------------------

Of 23 cases around a prefix at a record end (E1 to E4, commit e4c3271), 13 failed on the old
splice: 11 by fault 1 and two by a second fault. After a 300-byte record sent with the output
held, the next record's first submessage opened, and the output was released before it closed.
The complete record's last 12 bytes never left.

.. code-block:: text

   signoff run --only design,bench at commit aa51e2b (fault 1 fixed)
   fail run/test=directed: BENCH FAIL (2 errors), after: [1697.557 ns cyc 1867] ERROR: E1: short body,
   output held and released before the close: record 22 has not ended within 1,024 cycles while
   the record behind it is open; 288 of its 300 bytes are out

The splice flushed a beat at a record end only when the end lay at the written pointer, or when
the held bytes ended exactly on a record end. Here the next record's tag followed the end in the
same beat, and the splice stopped at the open slot. The same hang happened with no submessage,
when the next record's first beat holds flat fields and the input goes idle. Commit 2534064
sends the held bytes with TLAST whenever no byte arrives and they hold a record end. The
interface now says that a TLAST beat may carry the next record's first bytes after its last end
mark. Four more cases (E5, commit 8e83cf2) cover a record waiting at the written pointer and at
an open slot, with the output held and running; all four fail on the splice before the fix.

Figures
-------

================================  =====================  =====================
Figure                            Before the fixes       After both fixes
================================  =====================  =====================
Bench runs passing                10 of 11               11 of 11
New directed cases failing        14 of 24               0 of 28 (E5 included)
Mutants caught, all / control     86.7% / 90%            86.7% / 95%
Lines, branches covered           99.0%, 98.9%           99.0%, 98.9%
Synthesized cells                 60,969                 60,775
Placed WNS (estimate)             +42.7 ps               +20.9 ps
================================  =====================  =====================

The placed figures come from placement runs in separate build folders. The new worst placed path
is ``u_splice.read_ptr`` to ``dist_end1``, an S1 path that neither fix touches. Gate-level
simulation, equivalence and the layout checks were left to the next whole sign-off.
