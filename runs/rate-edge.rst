rate-edge: where full output rate ends for a large outermost submessage
=======================================================================

Commit 8b93a30, in a clean clone with ``build/`` empty. The bench's ``test=rate_edge`` at the RTL,
one simulation for each record length from 490 to 511 beats, at every level:

.. code-block:: text

   make eco-src; make VARIANT=ring2 ring2-src; make VARIANT=lanes8 lanes8-src; make VARIANT=fast eco-src
   make rate-edge                   # revision A, build/rate/rate.txt
   make rate-edge RATE_ECO=1        # revision B, build/eco/rate/rate.txt
   make VARIANT=fast rate-edge      # the grade (revision B's RTL), build/fast/rate/rate.txt
   make VARIANT=ring2 rate-edge     # the two-RAM derivative, build/ring2/rate/rate.txt
   make VARIANT=lanes8 rate-edge    # the eight-lane derivative, build/lanes8/rate/rate.txt

The five tables are byte for byte the same (MD5 51e3b10c5bc5f2b64410ef2e2c45024c), and every one
of the 110 simulations ended in BENCH PASS, so the scoreboard found no wrong byte, end mark or cut
flag.

Workload
--------

The descriptor table holds column 0 = field 3, LEN, depth 0 and columns 1 to 8 = fields 1 to 8,
VARINT, depth 1. Records go back to back with ``s_axis_tvalid`` and ``m_axis_tready`` high
throughout. Each record is L beats of exactly 32 bytes with one-byte tags. In beat 0, lane 0 opens
the submessage (column 0, r = 0, d = 1, tag 1A) and the other lanes carry depth-1 varint fields
(r = 1, d = 2) of 31 bytes together. In beats 1 to L-1 every lane carries such a field: at six
lanes four fields of 5 bytes and two of 6, at eight lanes eight fields of 4 bytes. Beat L-1
carries ``s_axis_tlast``, which closes the submessage. Each beat so has at most one level change,
the input brings 32 bytes a cycle, and the body is 32L - 1 bytes, with a two-byte length.

The figures count over the eight records that end at the output after the first four have, from
the cycle in which the fourth record's end mark is taken to that of the twelfth. Three more records
follow, so the input never runs dry inside the window (the test fails if it does). "No full beat"
counts the window's cycles in which no beat with all 32 bytes was taken, and "input held" the
cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low. The bench's clock period is 0.909 ns
at every level; the figures are in cycles.

Table (``build/rate/rate.txt``, the same at every level)
--------------------------------------------------------

.. code-block:: text

   Beats  Body bytes  Bytes per 1,000 cycles  Cycles a record  No full beat a record  Input held a record
     490      15,679                  32,000            490.0                    0.0                  0.0
     491      15,711                  32,000            491.0                    0.0                  0.0
     492      15,743                  32,000            492.0                    0.0                  0.0
     493      15,775                  32,000            493.0                    0.0                  0.0
     494      15,807                  32,000            494.0                    0.0                  0.0
     495      15,839                  32,000            495.0                    0.0                  0.0
     496      15,871                  31,875            498.0                    2.0                  2.0
     497      15,903                  31,812            500.0                    3.0                  3.0
     498      15,935                  31,749            502.0                    4.0                  4.0
     499      15,967                  31,686            504.0                    5.0                  5.0
     500      15,999                  31,624            506.0                    6.0                  6.0
     501      16,031                  31,562            508.0                    7.0                  7.0
     502      16,063                  31,501            510.0                    8.0                  8.0
     503      16,095                  31,441            512.0                    9.0                  9.0
     504      16,127                  31,381            514.0                   10.0                 10.0
     505      16,159                  31,321            516.0                   11.0                 11.0
     506      16,191                  31,262            518.0                   12.0                 12.0
     507      16,223                  31,203            520.0                   13.0                 13.0
     508      16,255                  31,086            523.0                   15.0                 15.0
     509      16,287                  30,969            526.0                   17.0                 17.0
     510      16,319                  30,796            530.0                   20.0                 20.0
     511      16,351                  30,625            534.0                   23.0                 23.0
   Full rate: every run up to records of 495 beats, a body of 15,839 bytes, reads 32,000 bytes per 1,000 cycles

Every record of every window took the same number of cycles, for example (revision A):

.. code-block:: text

   L495: rate edge: 126720 bytes in 3960 cycles; cycles of each record: 495 495 495 495 495 495 495 495
   L496: rate edge: 126992 bytes in 3984 cycles; cycles of each record: 498 498 498 498 498 498 498 498
   L511: rate edge: 130832 bytes in 4272 cycles; cycles of each record: 534 534 534 534 534 534 534 534

Reading
-------

Full rate holds up to an outermost submessage of 15,839 bytes (records of 495 beats). From 15,871
bytes each record takes 2 cycles more than its beats, rising to 23 at 16,351 bytes, the largest
body in whole 32-byte beats below the 16,353 bytes that always fit. At 496 beats the two cycles
are one cycle without a beat and one beat of the record's last 2 bytes alone, with
``m_axis_tlast``:

.. code-block:: text

   cyc 3243: short output cycle in the measured window: tvalid 0 tready 1 tkeep ffffffff, s_axis_tready 1, 2989 beats taken, 4 records out
   cyc 3244: short output cycle in the measured window: tvalid 1 tready 1 tkeep 00000003, s_axis_tready 1, 2990 beats taken, 5 records out

At 510 beats ``s_axis_tready`` is low every other cycle while the output has nothing to send. The
scope stack's front end takes a beat alone, and so every other cycle, once more than 504 of the
512 ring lines are in use (``RING_MARGIN_USED`` in ``rtl/ser_scope_stack.sv``, read for this run).
The ring holds the whole open submessage while the previous record drains, since a body may leave
only after its close; near the ring's size the splice reaches the prefix before the close and
waits for the close and the length.

Not done here: the cause of each lost cycle was not traced signal by signal beyond the two
excerpts above, and no other traffic (several submessages a record, an input faster than 32
bytes a cycle, a stalling output) was measured at these sizes.
