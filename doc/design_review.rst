Gaeta-SER design review
=======================

The plan was reviewed before design work by reviewers who had no part in it and who were
given only the requirements and the plan. They worked concrete cases through it and reported
the faults that they could show, R1 to R9 below. S1 to S6 are a second set of cases found later
by reading the plan and the requirements. The Gaeta-SER specification carries every fix.

In the last column a file name is a reference model case in ``tests/cases/``, run by
``tests/test_model.py``, and ``test=`` names a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight I64 lanes with one-byte tags bring 72 bytes a beat while one 32-byte line leaves
       each cycle. The staging register of the plan kept 31 bytes, so it overflows on the
       first such beat, and a beat can bring up to 96 bytes.
     - High
     - Staging register of 128 bytes (one 96-byte beat on top of a partial line), with the
       stall registered from the next cycle's fill.
     - ``varint_10.json``, ``fixed_width.json``, test=workload
   * - R2
     - A 40-byte record followed by an idle input leaves its last 8 bytes in the packer for
       good. With records back to back the splice cannot tell where one ends.
     - High
     - On an idle input the partial line is written padded and rewritten whole when it fills.
       The write pointer counts bytes, and record ends go through a 32-entry FIFO.
     - ``record_40_bytes.json``, ``empty_records.json``, test=random (every length from 1 to
       70 bytes back to back), test=workload
   * - R3
     - With ``m_axis_tready`` low, 16,368 bytes of flat records fill the ring, and the next
       record opens a 21-byte submessage. The plan cut it as a ring overflow, although the
       ring drains as soon as the DMA takes data again.
     - High
     - Ring overflow only when the ring is full and the splice is held at the open head
       slot's position. In every other full case the input stalls, and the slots and the
       record-end FIFO follow the same idea.
     - ``error_ring_overflow.json``, ``error_slot_overflow.json``, test=errors (ring full,
       slots full and record-end FIFO full with ``m_axis_tready`` low)
   * - R4
     - A = {x = 150, y = 1} is opened in one beat and closed in the next by z = 5 in lane 2.
       The close left out A's bytes that arrive in the closing beat, giving 1A 00 08 96 01 10
       01 20 05 instead of 1A 05 08 96 01 10 01 20 05.
     - High
     - The child's final size takes the bytes ahead of the close. The lane byte sums come a
       stage earlier and both parent sums are formed in parallel, so the loop is one add and
       a select.
     - ``scope_close_r4.json``, test=random, scope loop slack at placement
   * - R5
     - Four-bit levels stop at 15. A leaf inside the sixteenth nested submessage can never be
       present, so that submessage always goes out empty and no error is raised.
     - High
     - Five-bit levels and depth. A repetition level above 16 or a definition level above 17
       is a level error, and an open at depth 16 is a depth error.
     - ``nesting_16.json``, test=errors
   * - R6
     - ``rst_n`` asserted in mid-record with three scopes open finds every stage clock gate
       closed, so the synchronous reset never reaches the depth, the sizes, the slot pointer
       or the packer offset. The first beat after the reset closes scopes that no longer
       exist.
     - High
     - Every stage clock gate is also enabled by its domain's synchronized reset.
     - test=resets (each reset at its minimum length, alone and together, in every cycle of
       a transfer between the clocks, and a beat or access in the first cycle after), and
       the four-state reset check
   * - R7
     - One repeated item per beat (a LEN lane and then seven I32 fields) closes and opens a
       submessage in every beat. Each beat took two cycles, which cut the output to about 58%
       of 35.2 GB/s.
     - Medium
     - A close followed by an open in the same lane is one replace step.
     - ``replace_step.json``, test=workload
   * - R8
     - Records of 40 bytes left as one full beat and one 8-byte beat each, which is about 62%
       of the byte rate.
     - Medium
     - Records are packed back to back, ``m_axis_tuser`` marks the last byte of each record,
       and ``m_axis_tlast`` ends a beat only when no further byte is ready.
     - test=workload (``out_bytes_per_kcycle`` of at least 32,000 with 40-byte records)
   * - R9
     - The cell rails and the M8 straps both run horizontally, so most rows never get a via
       to the grid, and straight via stacks drift onto the reserved M6 tracks.
     - High
     - Via stacks from M2 to M9 wherever an M9 strap crosses a rail of its net, each jogged on
       M5 so that its M6 pad misses the reserved tracks, and M9 straps placed so that the M7
       pads miss them too.
     - First full pass (grid check, static IR drop and the reserved-track count of the rule
       report)
   * - S1
     - A record with no byte left to send has nothing to carry its end mark. This happens for
       an empty record, for a record whose last byte already left before its
       ``s_axis_tlast`` beat arrived, and for a cut with nothing after the last sent byte.
       The DMA then runs that record into the next one.
     - High
     - Such a record ends with one beat of zero ``m_axis_tkeep`` and ``m_axis_tlast`` set.
     - ``empty_records.json``, ``error_level.json``, test=random, test=errors
   * - S2
     - With 14-bit byte positions a ring that is exactly full looks the same as an empty one,
       so the fit check passes and the packer writes over lines the splice has not sent.
     - High
     - Positions are 15 bits (14 bits and a wrap bit) in every pointer, stack entry, slot
       and record-end entry, and the fit rule works on 10-bit line numbers.
     - ``error_ring_overflow.json``, ``error_size.json``, test=errors, test=workload
   * - S3
     - Dropping a cut record's bytes by moving the write pointer back to the cut position
       makes the packer write that line again from the staging register, which no longer
       holds the good bytes in front of the cut. They are overwritten with padding.
     - High
     - The packer never rewinds. The next record starts at the current write position, and
       the cut's record-end entry carries the restart position and the next slot, so the
       splice jumps over the dropped bytes.
     - ``error_level.json``, ``error_wire_type.json``, ``error_size.json``, test=errors
   * - S4
     - The plan took a lane whose definition level equals its column's depth as present. A
       field missing from a present parent then has no encoding, because a lower level also
       drops the parent.
     - High
     - A present field has definition level depth + 1, and a level equal to the depth is a
       null under a present parent.
     - ``nulls.json``, ``nesting_16.json``, test=random
   * - S5
     - The plan accepted a beat only when at most 31 bytes would be left after the line write.
       With 72-byte and 20-byte beats alternating, 40 bytes are left after a 72-byte beat, the
       20-byte beat is refused, and two cycles later less than a line is held, so an output
       cycle is lost although the input averages 46 bytes a beat.
     - Medium
     - A beat is accepted whenever its actual byte count fits in the 128-byte register after
       that cycle's line write.
     - test=workload, test=random
   * - S6
     - A replace needs a new slot while it closes the old one. With all 128 slots in use and
       the head slot being the one it closes, the open waits for a slot that can only be freed
       after the close, so the input stalls for ever or a false slot overflow is raised.
     - High
     - A replace that finds no free slot does its close alone as one step and its open as
       the next, which stalls until the splice frees a slot.
     - ``error_slot_overflow.json``, test=errors

Revision B
----------

The change of revision B (the specification's section Revision B) was reviewed before the ECO
script was written, by a reviewer who had no part in it and was given only the requirements, the
interface text of the change, the patched RTL and the planned gate map. The reviewer worked the
gate equations through truth tables and the meeting rows through concrete register values, and
found no fault of high severity. B1 to B10 are the faults shown, and the last rows are the cases
worked and found correct.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The meeting rows contradicted each other. With STATUS 0x40, a write of 0x7F and an
       error of cause 2 in one cycle give 0x44 by the row for bits 5:0 and 0x04 by the row for
       bit 6, and the RTL gives 0x04. Two more cases (0x41 with a write of 0x40 and cause 1,
       0x40 with a write of 0x40 and cause 0) split the same way.
     - Medium
     - Each row now names the value of bit 6 in the write, or that no other request meets it.
     - test=overrun (the meeting sweep and the six cases beside it)
   * - B2
     - The row for a clear of bit 6 that meets an error said OVERRUN "stays set", though it may
       have been 0 (0x01, a write of 0x40 and cause 3 give 0x49).
     - Low
     - The row says "is set".
     - test=overrun
   * - B3
     - An error held for two cycles by one event would now set OVERRUN with no second error.
     - Medium
     - The interface states that each error is raised in one clk cycle. The scope stack
       registers ``err_valid`` from one step's decision, so an event lasts one cycle.
     - test=errors, test=overrun (two errors of one record's cause give 0x42 only when two
       records fail)
   * - B4
     - Two causes in one cycle, and cause values 6 and 7, were not described; cause 6 with
       STATUS 0x01 would give 0x41 and no cause bit.
     - Medium
     - The interface states one error a cycle with one cause. The scope stack's causes are 0 to
       5 and the ECO's set term uses ``error_event`` as the RTL does, which the equivalence
       check ties together.
     - equiv and rtl of the sign-off on revision B
   * - B5
     - The STATE read condition T was found by simulating the netlist, so it could hold for
       other words as well.
     - Medium
     - It did: the first map with five terms also loaded bit 4 on words 6, 7 and 11, and the
       equivalence check of revision B failed on ``ahb_rdata[4]``. The map now has six terms,
       and the check passes.
     - equiv of the sign-off on revision B (run eco-trials in runs/)
   * - B6
     - Hold on the paths from the overrun register through one gate into ``cross_rdata[6]``, and
       on the scan links into and out of it, was unchecked.
     - Medium
     - The ECO stage times both modes at both corners on extracted wires, and the map takes a
       spare hold cell for the scan input when its slack is under the 12 ps repair margin.
     - eco/final.tcl reports, slack of the sign-off on revision B
   * - B7
     - The chain with the new register is one flop longer, so every bit behind it shifts one
       cycle later and inverted once more; revision A's patterns do not fit.
     - Medium
     - The chain list that ships follows the change, and the integration notes say so.
     - scan shift simulation and chains check on revision B
   * - B8
     - A spare flop on a gated clock leaf would miss OVERRUN updates.
     - Medium
     - The ECO stage takes only a spare flop whose clock pin reaches the clk port through
       buffers alone.
     - eco/patch.tcl, gatesim of the sign-off on revision B
   * - B9
     - The plan needs three OAI21 and so more than two spare groups.
     - Medium
     - The stage takes each gate from the nearest group that has the cell, and four groups are
       used (03, 04, 11, 12).
     - check-spares on revision B
   * - B10
     - No row said what a STATUS read returns when it meets an error.
     - Medium
     - Row added: the value before the error.
     - test=overrun
   * - B11
     - "Constant in and out of either reset" can't be observed during an hclk reset, since no
       transfer is accepted then.
     - Low
     - REVISION is stated for every STATE read, also while clk is in reset and in the first
       transfer after an hclk reset.
     - test=overrun
   * - B12
     - An error of an already flagged cause that lands between software's read of STATUS and
       its clearing write is lost with the clear. Write-1-to-clear can't avoid this, and a
       metal-only change can't add a register for it.
     - Low
     - The interface gives a handler sequence that leaves only OVERRUN as the record of it.
     - test=overrun (a write of 0x3F leaves OVERRUN)
   * - B13
     - Worked and found correct: each gate equation of the map; errors of one and of two causes
       with and without clears; the rows with the values above; a clk reset with OVERRUN set;
       an hclk reset; an error at the first edge after a clk reset; OVERRUN crossing to hclk
       with bits 5:0; STATE during a clk reset, back-to-back STATE reads and a STATE read after
       another local read; the overrun register shifting inverted like every scan flop.
     - None
     - None needed.
     - test=overrun, test=ahb, test=resets, gatesim of the sign-off on revision B

Speed grade at 1.2 GHz
----------------------

The speed grade (the specification's section Speed grade at 1.2 GHz) was reviewed before its
implementation by a reviewer who had no part in it and was given the requirements, that section
and the figures of the released block. The reviewer worked the budgets at 833 ps. G1 to G4 are the
faults shown.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The port margins were those of 909 ps. At 833 ps an input keeps about 385 ps after its
       360 ps budget and a stream output about 279 ps after its 450 ps budget, where the reviewed
       plan gave 440 and 350 ps. ``m_axis_tvalid`` and ``s_axis_tready`` also pass an AND with
       the synchronized reset after their flop, and their +110 ps and +145 ps at 909 ps at the
       first placement shrink to about +34 ps and +69 ps before routing.
     - Medium
     - Port margins worked at 833 ps. Both gated outputs are listed at each placement of the
       grade.
     - Run fast-trial (the two gated outputs and the slack of each port), and the port timing
       of the grade's sign-off in run signoff-twelfth
   * - G2
     - The first stage of the splice kept its budget from 909 ps, about 535 ps behind the ring
       read. With the read at 240 ps (218 ps and the 10% derate) and the 40 ps skew allowance it
       has about 463 ps at 833 ps, so logic sized for the old budget misses by up to about
       70 ps.
     - Medium
     - Budget corrected. The ring-to-splice paths with less than 76 ps of slack at 909 ps are
       listed at the first placement and closed by placement and sizing.
     - Run fast-trial (the ring-to-splice paths), and the timing of the grade's sign-off in run
       signoff-twelfth
   * - G3
     - The port budgets count from the mean clk arrival, and the chip balances the column reader
       and the DMA to it. A new tree whose mean arrival is 15 ps later at FF takes ingest hold
       from its 12 ps margin to about -3 ps in a chip balanced for revision A. The sign-off of the
       grade counts from the grade's mean and does not see this.
     - High
     - The footprint includes the mean clk arrival, within 5 ps of revision A's 232.8 ps at SS
       and 140.4 ps at FF. Useful skew stays off the port registers.
     - ``make check-footprint`` (the clock arrival at both corners and the abstract LEF against
       revision A's), and the [frozen] pins, pin_order and outline of
       ``signoff/gaeta_ser_fast.toml`` against revision A's routed DEF, in run signoff-twelfth
   * - G4
     - The sign-off settings common to both revisions held the release goals of revision A (at
       most 89.49 mW and 11,200 um2 of cells), which would bind the grade. The same netlist at
       833 ps draws about 96.7 mW, so a power goal of 97.6 mW (the energy per byte of the
       1.1 goal) left about 1 mW for sizing and buffers, and the fixed outline left 341 um2 of
       cells before the 51% bound on start utilization.
     - Medium
     - The release goals move into the configuration of each revision. The grade has goals of
       its own: at most 99.5 mW, 11,700 um2 of cells, 74,000 placed instances and 53% start
       utilization.
     - The goals of ``signoff/gaeta_ser_fast.toml`` and the start utilization of the floorplan
       check, in run signoff-twelfth. The release goals stand in ``signoff/gaeta_ser.toml`` and
       ``signoff/gaeta_ser_eco.toml``.

Derivative with two ring RAMs
-----------------------------

The derivative (the specification's section Derivative with two ring RAMs) was reviewed by a
reviewer who had no part in it and was given the requirements and the derivative's plan. The
reviewer worked its budgets of tracks, rows, timing, IR drop and power. The fit of the ring pair
between the stream pin bands, the start utilization (about 49.8%), the ring timing at 909 ps, the IR
density of the wide RAMs and the clock arrival, in whose mean the RAM clock pins do not count, were
worked and hold. W1 and W2 are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The channel was sized from its track count alone. The 768 nets that the plan counted through
       the mouth fill 12.7 um at 60.3 vertical tracks per um (M3, M5 and three in four M7 tracks),
       with every track taken and none left for the 1,046 RAM pin escapes. Rows under 14 um beside
       a macro get no taps, so with two 1.08 um halos the channel holds no row below 16.2 um, and
       the bank registers, the write buffer and the hold buffers have nowhere to stand. With the
       bank and bypass multiplexer at the splice, both banks' read data and both write registers
       also leave the channel, 1,024 data nets and 1,305 nets in all.
     - High
     - The bank and bypass multiplexer stands in the channel at its mouth, so 256 nets go in and
       256 come out, about 540 with control. The width is the largest of the track need of those
       540 nets at 60% use (14.9 um), a tapped row between the halos (16.2 um) and the row area of
       the channel's cells (17.2 um), which gives 18 um. The 540 nets hold at the mouth only. Both
       banks' read data and both write registers still run down the channel's lower part to the
       multiplexer beside the packer's line, about 1,300 nets, which need 1,300 / (0.6 x 60.3) =
       36 um. The RAM's pin count is corrected to 523 signal pins, not 525.
     - The floorplan check, ``scripts/check_floorplan.py`` (the channel at its planned width and
       wide enough for a tapped row), and the derivative's trial placement and global route with
       the congestion map of the channel and its mouth, in run ring2-trial. In the routed layout of
       run signoff-thirteenth the placer spread the multiplexer and the registers along the channel
       and the lines leave over the RAMs, so 104 nets reach below the RAMs and at most 534 cross the
       channel, 14.8 um at 60% use. The router had no overflow, and the congestion map shows 58.5%
       of M3 in the channel (run ring2-closure).
   * - W2
     - Revision B's power goal no longer checks the derivative. Each RAM's typical view gives
       2 x 1.345 pJ a cycle (2.96 mW at 1.1 GHz) and 0.129 mW of leakage whatever its size, so six
       RAMs fewer take about 18.5 mW off revision B's 88.71 mW. A goal of 89.49 mW would let the
       logic grow by about 60%.
     - Low
     - The goal is revision B's workload power less six ring RAMs' share from its power report,
       plus 2% for the channel's wiring and buffers, at most 71.4 mW. The RAMs' share is reported
       apart from the logic's.
     - The power goal of ``signoff/gaeta_ser_ring2.toml``, with the RAM share in the derivative's
       power report, in run signoff-thirteenth

Eight-lane derivative
---------------------

The eight-lane derivative (the specification's section Eight-lane derivative) was reviewed by a
reviewer who had no part in it and was given the requirements and the derivative's plan. The
reviewer worked its budgets of pins, outline, timing, throughput, goals and IR drop. The IR drop
(about 2.7%), the clock insertion, the scan chains and hold were worked and hold. L1 to L5 are the
faults shown. L6 was found by the derivative's first sign-off (run signoff-fourteenth).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 643 west pins fit at three M4 tracks only if the area estimate is exact. At 0.144 um
       they span 92.45 um. Bounded 2 um below the prefix RAMs as in revision A, the band of the
       estimated outline ends at 94.46 um, 12 nm of margin, so a trial netlist 0.01% smaller
       forces pins two tracks apart.
     - High
     - At the west edge the band is bounded by the ring row, 2 um below its keep-out, and every
       pin on a side edge keeps at least three M4 tracks from the next (``WEST_PIN_TOP`` and
       ``PIN_MIN_TRACKS``). M6 joins M4 off the reserved tracks only if the router cannot reach
       the pins.
     - The floorplan check of the derivative (pin band, layers, pitch), with a failing case for
       each, and the trial's global route, with no overflow and the west band at 45.7% of M4 in
       the congestion map (run lanes8-trial). M6 was not needed.
   * - L2
     - The small-field workload would be a thirteenth bench run, and the bench already has the
       twelve runs that sign-off allows.
     - High
     - The small-field window goes into an existing run other than the workload run, so the power
       activity does not change.
     - The derivative's bench check with its run count, and the figure in its sign-off
   * - L3
     - Partial last beats leave the small-field window below 32,000. A record whose field count is
       not a multiple of eight ends on a partial beat of fewer than 32 bytes. Modelled with records
       of 4 to 16 beats and last beats of one to eight lanes, the front end's accept rule gives
       about 30,900 bytes per 1,000 cycles.
     - High
     - In the window every beat carries eight valid lanes and every record is 4 to 16 full beats
       of 4- and 5-byte fields, so each beat brings 32 to 40 bytes.
     - The derivative's sign-off goal on ``bench_small_out_bytes_per_kcycle``, and the same window
       on revision B's six lanes, recorded once
   * - L4
     - Every growth figure compared two RTL snapshots. The first synthesis's eight-lane run came
       from an older splice and scope stack. The splice does not grow with the lane count, so a
       change of 1,000 of its cells moves the cell growth by 1.6 points, about 1,150 instances on
       the goal, and 1% of area moves the outline fifty times the pin margin of L1.
     - High
     - The trial synthesizes revision B's sources at six and eight lanes with one script, and every
       growth figure (area, cells, per-unit power, timing) comes from that pair.
     - The trial's synthesis pair (``make VARIANT=lanes8 synth-pair``), with the goals' derivation
       in the specification and the derivative's configuration (run lanes8-trial)
   * - L5
     - "Growth" was read two ways in the goals. Read as a ratio in the power sentence, revision
       B's power plus each unit's share times its growth gives about 187 mW, a goal that cannot
       fail. Read as the increase in the area sentence, the goal is 527 um2.
     - Medium
     - Growth is the eight-lane figure over the six-lane one. The power goal is revision B's power
       plus each unit's share times its growth less one, plus 2%. Cell area and placed instances
       are revision B's goals times their growth.
     - The derivative's sign-off goals, with the derivation stated in the specification
   * - L6
     - The cell area goal scaled standard cells by the growth of an area that holds the RAMs. The
       cell area figure counts standard cells alone, but the goal took the growth of the
       synthesized area with the ten RAMs (1.04918), whose 5,654 um2 does not grow: 11,200 x
       1.04918 = 11,750 um2 asked the logic to grow 4.9% where the pair grew it 7.9%. The layout,
       which adds 7.5% to its scan netlist as revision A's adds 7.3%, read 11,983 um2 against
       11,750, and four attempts reached 11,919 um2 at best (runs signoff-fourteenth and
       lanes8-closure).
     - Medium
     - Cell area is revision B's goal times the growth of the pair's standard-cell area without
       the RAMs, 9,997.9 / 9,264.2 = 1.07919, so 12,086 um2 rounded down
       (``scripts/lanes_goals.py`` takes the RAMs' area off both sides of the pair). Power, placed
       instances and die area stand.
     - The cell area goal of ``signoff/gaeta_ser_lanes8.toml`` and the specification's goals
       table, in the derivative's sign-off of run signoff-fifteenth; ``make test`` holds the
       derivation on a pair whose two growths differ

Faults found after release 1.8
------------------------------

Four faults of the released RTL, F1 to F4, were shown by input sequences at the ports after
release 1.8. Every level took the fix in release 1.9 (run rtl-repair).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An outermost submessage of 16,353 bytes, closed by a lane that writes a depth-0 field in
       the same beat (or by a replace, or by a null lane ahead of a depth-0 lane), is cut with
       RING_OVERFLOW. The step counted the bytes behind the close against the ring.
     - High
     - With more than 505 ring lines in use, such a close is a step of its own and the rest of
       the beat follows at depth 0, where it can only stall.
     - ``ring_close_depth0.json``, test=errors (14 ring cases, bodies of 16,353 to 16,384 bytes)
   * - F2
     - With the outermost submessage at slot 128 to 255 counted since the last cut, its 128th
       child takes the slot stall instead of the slot overflow, and the tile hangs until a clk
       reset. ``dead_until`` kept the last cut's slot for ever.
     - High
     - ``dead_valid`` marks the skipped slots of a cut only until the head reaches them.
     - test=errors (9 slot cases, outermost at slots 0 to 255, each with a timeout)
   * - F3
     - Records of 74 beats that each carry one large top-level submessage closed at TLAST leave
       31,489 bytes per 1,000 cycles instead of 32,000. The splice took no byte for four cycles
       while the first slot outside its queue was read.
     - Medium
     - S1 goes on up to a registered bound that lies before that slot's prefix.
     - test=directed, its large-submessage and flat-record windows, and the sign-off goal on
       ``bench_large_out_bytes_per_kcycle``
   * - F4
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall a few gate delays after ``rst_n``, between
       clk edges, where a neighbour's flops can capture them changing.
     - Medium
     - The clk reset synchronizer samples ``rst_n`` on both edges, so the domain enters reset at
       the second clk edge and both outputs change only at edges.
     - test=resets (``rst_n`` falling at six points of a clk period)
