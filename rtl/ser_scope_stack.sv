// Scope stack, stage P1.
// The sequencer walks the beat in E2 one step a cycle: it finds the next level change, passes
// the lanes of the step to P1_out, moves the write pointer, allocates slots and applies the ring,
// slot and record-end limits exactly. The size stage runs one cycle behind it on registered byte
// sums, so its loop is one three-input add and a select. A size error found there one step late
// only needs the next step squashed, because that step's bytes lie behind the cut position.
module ser_scope_stack #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // E1 look-ahead from the level tracker
  input  logic               e1_valid,
  input  logic [5:0]         e1_steps,

  // E2 registers of the lanes
  input  logic [LANES*96-1:0] e2_bytes,
  input  logic [LANES*4-1:0]  e2_count,

  // E2 registers of the level tracker
  input  logic               e2_valid,
  input  logic               e2_last,
  input  logic [LANES*5-1:0] e2_closes,
  input  logic [LANES-1:0]   e2_open,
  input  logic [LANES-1:0]   e2_err,
  input  logic [LANES*2-1:0] e2_err_cause,
  input  logic [4:0]         e2_end_closes,
  input  logic [5:0]         e2_steps,

  // Packer
  input  logic               adv,
  input  logic               adv_next,
  output logic               front_en,
  output logic [LANES*96-1:0] p1_bytes,
  output logic [LANES*4-1:0]  p1_count,
  output logic               p1_valid,
  output logic [14:0]        wptr,

  // Prefix slot write
  output logic               slot_we,
  output logic [6:0]         slot_index,
  output logic [27:0]        slot_wdata,
  output logic               slot_wrap,

  // Record-end queue
  output logic               recend_push,
  output logic [14:0]        recend_end_pos,
  output logic [14:0]        recend_restart_pos,
  output logic               recend_cut,
  output logic [7:0]         recend_slot_next,
  input  logic [5:0]         recend_count,

  // Splice
  output logic [127:0]       closed,
  output logic [127:0]       slot_wrap_bits,
  output logic [7:0]         alloc_ptr,
  output logic               open_valid,
  output logic [14:0]        open_pos,
  input  logic [14:0]        free_ptr,
  input  logic [7:0]         head_ptr,

  // Events for status and counters
  output logic               err_valid,
  output logic [2:0]         err_cause,
  output logic               rec_end,
  output logic               rec_end_cut
);

  localparam int LANE_BITS = $clog2(LANES + 1);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_OPEN = 3'd1;
  localparam logic [2:0] KIND_CLOSE = 3'd2;
  localparam logic [2:0] KIND_REPLACE = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;

  localparam logic [2:0] CAUSE_SIZE = 3'd3;
  localparam logic [2:0] CAUSE_RING = 3'd4;
  localparam logic [2:0] CAUSE_SLOT = 3'd5;

  // Resource margins for the look-ahead enable
  localparam logic [9:0] RING_FAST_USED = 10'd508;
  localparam logic [9:0] RING_TIGHT_USED = 10'd505;
  localparam logic [9:0] RING_MARGIN_USED = 10'd504;
  localparam logic [5:0] RECEND_STEP_COUNT = 6'd29;
  localparam logic [5:0] RECEND_MARGIN_COUNT = 6'd28;
  localparam logic [7:0] SLOT_MARGIN_USED = 8'd126;

  // Sequencer state

  logic [LANE_BITS-1:0] cursor_lane;
  logic [4:0]           cursor_done;
  logic [5:0]           steps_done;
  logic                 beat_done;
  logic                 dropping;
  logic                 in_record;
  logic [4:0]           depth;
  logic                 exact_ready;
  logic [6:0]           held_bytes;
  logic                 held_full;
  logic                 ring_tight;

  logic [14:0]          level_pos [16];
  logic                 oldest_valid;
  logic [14:0]          oldest_pos;
  logic [6:0]           level_slot [16];

  // Size stage state seen by the sequencer
  logic                 cut_active;
  logic [7:0]           dead_until;
  logic                 dead_valid;
  logic                 step_valid;
  logic [2:0]           step_kind;
  logic [6:0]           step_slot;

  // Next change after the cursor. The cursor lane compares its close count with the closes
  // already done instead of subtracting them, to keep the search shallow.
  logic [4:0]       lane_closes [LANES];
  logic [3:0]       lane_count [LANES];
  logic [4:0]       cursor_done_plus;
  logic [LANES-1:0] ahead;
  logic [LANES-1:0] closes_left;
  logic [LANES-1:0] one_close_left;
  logic [LANES-1:0] has_change;

  assign cursor_done_plus = cursor_done + 5'd1;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_closes[k] = e2_closes[k*5 +: 5];
      lane_count[k] = e2_count[k*4 +: 4];
      ahead[k] = (LANE_BITS'(k) >= cursor_lane);
      if (LANE_BITS'(k) == cursor_lane) begin
        closes_left[k] = (lane_closes[k] != cursor_done);
        one_close_left[k] = (lane_closes[k] == cursor_done_plus);
      end else begin
        closes_left[k] = (lane_closes[k] != 5'd0);
        one_close_left[k] = (lane_closes[k] == 5'd1);
      end
      has_change[k] = ahead[k] && (closes_left[k] || e2_open[k] || e2_err[k]);
    end
  end

  // One-hot change position, bit LANES when no lane changes
  logic [LANES:0]       at_change;
  logic                 seen_change [LANES+1];
  logic                 found;
  logic                 later_change;
  logic [LANE_BITS-1:0] change_lane;

  always_comb begin
    seen_change[0] = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      at_change[k] = has_change[k] && !seen_change[k];
      seen_change[k+1] = seen_change[k] || has_change[k];
    end
    at_change[LANES] = !seen_change[LANES];
    found = seen_change[LANES];
    later_change = 1'b0;
    change_lane = '0;
    for (int k = 0; k <= LANES; k++) begin
      if (at_change[k]) begin
        change_lane = change_lane | LANE_BITS'(k);
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (has_change[k] && seen_change[k]) begin
        later_change = 1'b1;
      end
    end
  end

  // Fields of the change lane
  logic       change_closes;
  logic       change_one_close;
  logic       change_open;
  logic       change_err;
  logic [1:0] change_cause;

  always_comb begin
    change_closes = 1'b0;
    change_one_close = 1'b0;
    change_open = 1'b0;
    change_err = 1'b0;
    change_cause = '0;
    for (int k = 0; k < LANES; k++) begin
      if (at_change[k]) begin
        change_closes = closes_left[k];
        change_one_close = one_close_left[k];
        change_open = e2_open[k];
        change_err = e2_err[k];
        change_cause = e2_err_cause[k*2 +: 2];
      end
    end
  end

  // Slots in use
  logic [7:0] slots_used;
  logic       slots_full;

  assign slots_used = alloc_ptr - head_ptr;
  assign slots_full = slots_used[7];

  // Step kind and lane ranges

  logic       end_closes_left;
  logic       end_one_close;
  logic [2:0] kind;
  logic       final_step;
  logic       split_outer;
  logic       split_close;

  // Bytes after the close of the outermost submessage belong to depth 0 and may only stall. While
  // the ring is tight such a close is done alone, and the rest of the beat follows as its own step.
  assign split_outer = ring_tight && (depth == 5'd1);

  always_comb begin
    if (cursor_lane == LANE_BITS'(LANES)) begin
      end_closes_left = e2_last && (e2_end_closes != cursor_done);
      end_one_close = e2_last && (e2_end_closes == cursor_done_plus);
    end else begin
      end_closes_left = e2_last && (e2_end_closes != 5'd0);
      end_one_close = e2_last && (e2_end_closes == 5'd1);
    end

    kind = KIND_NONE;
    final_step = 1'b1;
    split_close = 1'b0;
    if (found) begin
      if (change_closes) begin
        if (change_one_close && change_open && !slots_full && !split_outer) begin
          kind = KIND_REPLACE;
          final_step = !later_change && !end_closes_left;
        end else begin
          kind = KIND_CLOSE;
          final_step = change_one_close && !change_open && !change_err && !later_change && !end_closes_left;
          split_close = change_one_close && (change_open || (final_step && split_outer));
          if (split_outer) begin
            final_step = 1'b0;
          end
        end
      end else if (change_err) begin
        kind = KIND_ERROR;
        final_step = 1'b1;
      end else begin
        kind = KIND_OPEN;
        final_step = !later_change && !end_closes_left;
      end
    end else if (end_closes_left) begin
      kind = KIND_CLOSE;
      final_step = end_one_close;
    end
  end

  // Byte sums from prefix sums. The lanes behind the cursor are masked off before the sum, so
  // no subtraction follows it. Lanes ahead of the change go to the old innermost scope, lanes
  // behind it to the new one.
  logic [6:0] prefix [LANES+1];
  logic [6:0] from_cursor [LANES+1];
  logic [6:0] to_end [LANES+1];

  always_comb begin
    prefix[0] = '0;
    from_cursor[0] = '0;
    for (int k = 0; k < LANES; k++) begin
      prefix[k+1] = prefix[k] + {3'd0, lane_count[k]};
      from_cursor[k+1] = from_cursor[k] + (ahead[k] ? {3'd0, lane_count[k]} : 7'd0);
    end
    to_end[LANES] = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      to_end[k] = to_end[k+1] + {3'd0, lane_count[k]};
    end
  end

  // Ring positions of the lane boundaries, from the write position at the start of the beat
  logic [14:0] beat_base;
  logic [14:0] boundary_pos [LANES+1];

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      boundary_pos[k] = beat_base + {8'd0, prefix[k]};
    end
  end

  logic [6:0]  upto_change;
  logic [6:0]  through_change;
  logic [6:0]  behind_change;
  logic [14:0] upto_pos;
  logic [14:0] through_pos;

  always_comb begin
    upto_change = '0;
    through_change = '0;
    behind_change = '0;
    upto_pos = '0;
    through_pos = '0;
    for (int k = 0; k <= LANES; k++) begin
      if (at_change[k]) begin
        upto_change = upto_change | from_cursor[k];
        upto_pos = upto_pos | boundary_pos[k];
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (at_change[k]) begin
        through_change = through_change | from_cursor[k+1];
        behind_change = behind_change | to_end[k+1];
        through_pos = through_pos | boundary_pos[k+1];
      end
    end
  end

  logic [6:0] bytes_before;
  logic [6:0] bytes_after;
  logic [6:0] bytes_step;
  logic [6:0] parent_base;

  always_comb begin
    bytes_before = upto_change;
    if (kind == KIND_OPEN) begin
      bytes_before = through_change;
    end
    bytes_after = '0;
    if (final_step) begin
      bytes_after = behind_change;
    end
    bytes_step = bytes_before;
    if (final_step) begin
      bytes_step = from_cursor[LANES];
    end else if (kind == KIND_REPLACE) begin
      bytes_step = through_change;
    end
    // Bytes that reach the parent at a close: the child, then the lanes behind the close or
    // the tag of a replace
    parent_base = upto_change;
    if (kind == KIND_REPLACE) begin
      parent_base = through_change;
    end else if (final_step) begin
      parent_base = from_cursor[LANES];
    end
  end

  // Lanes of the step
  logic [LANES-1:0] in_step;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      in_step[k] = ahead[k] && (kind != KIND_ERROR);
      if (!final_step) begin
        if ((kind == KIND_OPEN) || (kind == KIND_REPLACE)) begin
          in_step[k] = in_step[k] && (LANE_BITS'(k) <= change_lane);
        end else begin
          in_step[k] = in_step[k] && (LANE_BITS'(k) < change_lane);
        end
      end
    end
  end

  // Resource checks

  logic       active;
  logic       drop_now;
  logic [9:0] ring_used;
  logic [10:0] ring_reach;
  logic [6:0] line_reach;
  logic       fast_fit;
  logic       exact_known;
  logic       exact_fit;
  logic       ring_known;
  logic       ring_fit;
  logic       ring_error;
  logic       ring_stall;
  logic       head_closed;
  logic       head_dead;
  logic       dead_reached;
  logic       slot_error;
  logic       slot_stall;
  logic       recend_ok;
  logic       go;
  logic       step_error;
  logic [2:0] step_cause;
  logic       emit;
  logic       opens_slot;
  logic       record_ends;

  assign active = e2_valid && !beat_done;
  assign drop_now = dropping || (cut_active && in_record);

  // Ring fit, fast when three lines are left, otherwise from the byte count held one cycle
  assign ring_used = wptr[14:5] - free_ptr[14:5];
  assign line_reach = {2'd0, wptr[4:0]} + held_bytes - 7'd1;
  assign fast_fit = (ring_used <= RING_FAST_USED);
  assign exact_known = exact_ready && (held_full == slots_full);
  // A step may end on a line boundary with 512 lines in use, so the sum is taken in 11 bits
  assign ring_reach = {1'b0, ring_used} + ({4'd0, line_reach} >> 5);
  assign exact_fit = (held_bytes == 7'd0) || (ring_reach <= 11'd511);
  assign ring_known = fast_fit || exact_known;
  assign ring_fit = fast_fit || exact_fit;
  assign ring_error = ring_known && !ring_fit && (depth != 5'd0) && (free_ptr == level_pos[0]);
  assign ring_stall = !ring_known || (!ring_fit && !ring_error);

  // Head slot closed, counting closes still in flight and slots of cut records. Every slot short
  // of dead_until belongs to an ended record while dead_valid is set.
  assign dead_reached = (head_ptr == dead_until);
  assign head_dead = dead_valid && !dead_reached;
  assign head_closed = closed[head_ptr[6:0]]
                    || (slot_we && (slot_index == head_ptr[6:0]))
                    || (step_valid && ((step_kind == KIND_CLOSE) || (step_kind == KIND_REPLACE)) && (step_slot == head_ptr[6:0]))
                    || head_dead;
  assign slot_error = (kind == KIND_OPEN) && slots_full && !head_closed;
  assign slot_stall = (kind == KIND_OPEN) && slots_full && head_closed;

  assign recend_ok = (recend_count <= RECEND_STEP_COUNT);

  always_comb begin
    go = 1'b0;
    if (active && !drop_now && adv && recend_ok) begin
      if (kind == KIND_ERROR) begin
        go = 1'b1;
      end else if (!ring_stall && !(slot_stall && !ring_error)) begin
        go = 1'b1;
      end
    end
    step_error = 1'b0;
    step_cause = {1'b0, change_cause};
    if (kind == KIND_ERROR) begin
      step_error = 1'b1;
    end else if (ring_error) begin
      step_error = 1'b1;
      step_cause = CAUSE_RING;
    end else if (slot_error) begin
      step_error = 1'b1;
      step_cause = CAUSE_SLOT;
    end
  end

  assign emit = go && !step_error;
  assign opens_slot = (kind == KIND_OPEN) || (kind == KIND_REPLACE);
  assign record_ends = e2_last && final_step && !step_error;

  // Positions
  logic [14:0] new_slot_pos;
  logic [14:0] wptr_after;
  logic [14:0] cut_pos;
  logic [4:0]  depth_top;

  // The write position is the beat base plus the bytes of the lanes ahead of the cursor
  assign new_slot_pos = through_pos;

  always_comb begin
    wptr_after = upto_pos;
    if (final_step) begin
      wptr_after = boundary_pos[LANES];
    end else if ((kind == KIND_OPEN) || (kind == KIND_REPLACE)) begin
      wptr_after = through_pos;
    end
  end
  assign cut_pos = (depth != 5'd0) ? level_pos[0] : wptr;
  assign depth_top = depth - 5'd1;

  // Sequencer next state

  logic [LANE_BITS-1:0] cursor_lane_next;
  logic [4:0]           cursor_done_next;
  logic [5:0]           steps_done_next;
  logic                 beat_done_next;
  logic                 dropping_next;
  logic                 in_record_next;
  logic [4:0]           depth_next;
  logic                 finishes;
  logic                 front_en_next;

  always_comb begin
    cursor_lane_next = cursor_lane;
    cursor_done_next = cursor_done;
    steps_done_next = steps_done;
    beat_done_next = beat_done;
    dropping_next = dropping;
    in_record_next = in_record;
    depth_next = depth;

    if (drop_now) begin
      in_record_next = 1'b0;
      depth_next = '0;
      if (active) begin
        beat_done_next = 1'b1;
        dropping_next = !e2_last;
      end else begin
        dropping_next = 1'b1;
      end
    end else if (go) begin
      // A close split off its replace or its last step is a step the tracker did not count
      if (!split_close) begin
        steps_done_next = steps_done + 6'd1;
      end
      if (step_error) begin
        beat_done_next = 1'b1;
        dropping_next = !e2_last;
        in_record_next = 1'b0;
        depth_next = '0;
      end else begin
        in_record_next = !record_ends;
        if (kind == KIND_CLOSE) begin
          depth_next = depth - 5'd1;
          cursor_lane_next = change_lane;
          if (change_lane == cursor_lane) begin
            cursor_done_next = cursor_done + 5'd1;
          end else begin
            cursor_done_next = 5'd1;
          end
        end else if (kind == KIND_OPEN) begin
          depth_next = depth + 5'd1;
          cursor_lane_next = change_lane + 1'b1;
          cursor_done_next = '0;
        end else if (kind == KIND_REPLACE) begin
          cursor_lane_next = change_lane + 1'b1;
          cursor_done_next = '0;
        end
        if (final_step) begin
          beat_done_next = 1'b1;
        end
      end
    end

    // A new beat in E2 starts at lane 0
    if (front_en) begin
      cursor_lane_next = '0;
      cursor_done_next = '0;
      steps_done_next = '0;
      beat_done_next = 1'b0;
    end
  end

  // Look-ahead enable. With margins a beat that needs one step may follow at full rate,
  // otherwise the front end waits until E2 is empty so that P1 decides each beat alone.
  logic [5:0] steps_left;
  logic       empty_next;
  logic       one_step_next;
  logic       margins_ok;

  assign finishes = active && (drop_now || (go && (step_error || final_step)));
  assign steps_left = e2_steps - steps_done;
  assign margins_ok = (ring_used <= RING_MARGIN_USED)
                   && (slots_used <= SLOT_MARGIN_USED)
                   && (recend_count <= RECEND_MARGIN_COUNT);

  always_comb begin
    if (front_en) begin
      empty_next = !e1_valid;
      one_step_next = e1_valid && (e1_steps == 6'd1);
    end else begin
      empty_next = !active || finishes;
      one_step_next = active && !finishes && !drop_now && (((steps_left == 6'd1) && !go) || ((steps_left == 6'd2) && go));
    end
    front_en_next = empty_next || (one_step_next && adv_next && margins_ok);
  end

  // Sequencer registers
  logic sequencer_clk;

  ser_clock_gate u_gate_sequencer (
    .clk       (clk),
    .enable    (e1_valid || e2_valid || !front_en || cut_active || step_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      front_en <= 1'b0;
      cursor_lane <= '0;
      cursor_done <= '0;
      steps_done <= '0;
      beat_done <= 1'b0;
      dropping <= 1'b0;
      in_record <= 1'b0;
      depth <= '0;
      exact_ready <= 1'b0;
      held_bytes <= '0;
      held_full <= 1'b0;
      ring_tight <= 1'b0;
      oldest_valid <= 1'b0;
      oldest_pos <= '0;
      beat_base <= '0;
    end else begin
      if (front_en) begin
        beat_base <= emit ? wptr_after : wptr;
      end
      front_en <= front_en_next;
      cursor_lane <= cursor_lane_next;
      cursor_done <= cursor_done_next;
      steps_done <= steps_done_next;
      beat_done <= beat_done_next;
      dropping <= dropping_next;
      in_record <= in_record_next;
      depth <= depth_next;
      exact_ready <= active && !drop_now && !go && !front_en;
      held_bytes <= bytes_step;
      held_full <= slots_full;
      // A step adds at most three lines, so a fill at or below RING_TIGHT_USED leaves the next
      // step a fast fit. It also stays below the look-ahead margin, so no split meets a beat let
      // in early.
      ring_tight <= (ring_used > RING_TIGHT_USED);
      oldest_valid <= (depth_next != 5'd0);
      // A replace of the outermost submessage opens a new oldest slot as well
      if (emit && (((kind == KIND_OPEN) && (depth == 5'd0)) || ((kind == KIND_REPLACE) && (depth == 5'd1)))) begin
        oldest_pos <= new_slot_pos;
      end else if (recend_push && recend_cut) begin
        oldest_pos <= recend_end_pos;
      end
    end
  end

  // Oldest open slot for the splice. The export trails the sequencer by two more cycles, so
  // that it changes together with the closed bits, which are set three cycles after the step.
  // Otherwise the splice could see a newer record's open position while the close of its head
  // slot is still on its way.
  logic        oldest_delayed_valid;
  logic [14:0] oldest_delayed_pos;
  logic        export_clk;
  logic        export_busy;

  assign export_busy = (oldest_delayed_valid != oldest_valid)
                    || (oldest_delayed_pos != oldest_pos)
                    || (open_valid != oldest_delayed_valid)
                    || (open_pos != oldest_delayed_pos);

  ser_clock_gate u_gate_export (
    .clk       (clk),
    .enable    (export_busy || rst),
    .scan_en   (scan_en),
    .gated_clk (export_clk)
  );

  always_ff @(posedge export_clk) begin
    if (rst) begin
      oldest_delayed_valid <= 1'b0;
      oldest_delayed_pos <= '0;
      open_valid <= 1'b0;
      open_pos <= '0;
    end else begin
      oldest_delayed_valid <= oldest_valid;
      oldest_delayed_pos <= oldest_pos;
      open_valid <= oldest_delayed_valid;
      open_pos <= oldest_delayed_pos;
    end
  end

  // Write pointer and allocation pointer
  logic pointer_clk;

  ser_clock_gate u_gate_pointers (
    .clk       (clk),
    .enable    (emit || rst),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      wptr <= '0;
      alloc_ptr <= '0;
    end else begin
      wptr <= wptr_after;
      if (opens_slot) begin
        alloc_ptr <= alloc_ptr + 8'd1;
      end
    end
  end

  // Slot position and index of every open level, entry n for depth n+1
  logic [4:0] write_level;

  assign write_level = (kind == KIND_OPEN) ? depth : depth_top;

  for (genvar level = 0; level < 16; level++) begin : g_level
    logic level_clk;

    ser_clock_gate u_gate_level (
      .clk       (clk),
      .enable    ((emit && opens_slot && (write_level == 5'(level))) || rst),
      .scan_en   (scan_en),
      .gated_clk (level_clk)
    );

    logic [14:0] stored_pos;
    logic [6:0]  stored_slot;

    always_ff @(posedge level_clk) begin
      if (rst) begin
        stored_pos <= '0;
        stored_slot <= '0;
      end else begin
        stored_pos <= new_slot_pos;
        stored_slot <= alloc_ptr[6:0];
      end
    end

    assign level_pos[level] = stored_pos;
    assign level_slot[level] = stored_slot;
  end

  // Innermost level read for a close
  logic [14:0] top_pos;
  logic [6:0]  top_slot;

  always_comb begin
    top_pos = '0;
    top_slot = '0;
    for (int level = 0; level < 16; level++) begin
      if (depth_top == 5'(level)) begin
        top_pos = level_pos[level];
        top_slot = level_slot[level];
      end
    end
  end

  // Closed and wrap bits. A slot is cleared when it is allocated and set when its record is
  // written, and the two never meet on one slot because an allocated slot is free.
  logic flag_clk;
  logic allocates;

  assign allocates = emit && opens_slot;

  ser_clock_gate u_gate_flags (
    .clk       (clk),
    .enable    (allocates || slot_we || rst),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      closed <= '0;
      slot_wrap_bits <= '0;
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (allocates && (alloc_ptr[6:0] == 7'(s))) begin
          closed[s] <= 1'b0;
          slot_wrap_bits[s] <= new_slot_pos[14];
        end else if (slot_we && (slot_index == 7'(s))) begin
          closed[s] <= 1'b1;
        end
      end
    end
  end

  // P1_out, the lanes of the step
  logic out_clk;

  ser_clock_gate u_gate_out (
    .clk       (clk),
    .enable    ((adv && (active || p1_valid)) || rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      p1_bytes <= '0;
      p1_count <= '0;
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= emit;
      for (int k = 0; k < LANES; k++) begin
        if (emit && in_step[k]) begin
          p1_bytes[k*96 +: 96] <= e2_bytes[k*96 +: 96];
          p1_count[k*4 +: 4] <= lane_count[k];
        end else begin
          p1_bytes[k*96 +: 96] <= '0;
          p1_count[k*4 +: 4] <= '0;
        end
      end
    end
  end

  // Step handed to the size stage, with its sums formed here

  logic        step_clk;
  logic        step_record_end;
  logic [2:0]  step_cause_q;
  logic [4:0]  step_depth;
  logic [6:0]  step_before;
  logic [6:0]  step_after;
  logic [7:0]  step_parent_one;
  logic [7:0]  step_parent_two;
  logic [14:0] step_pos;
  logic [14:0] step_cut_pos;
  logic [14:0] step_wptr_after;
  logic [7:0]  step_alloc_after;

  ser_clock_gate u_gate_step (
    .clk       (clk),
    .enable    (active || step_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_kind <= KIND_NONE;
      step_record_end <= 1'b0;
      step_cause_q <= '0;
      step_depth <= '0;
      step_before <= '0;
      step_after <= '0;
      step_parent_one <= '0;
      step_parent_two <= '0;
      step_slot <= '0;
      step_pos <= '0;
      step_cut_pos <= '0;
      step_wptr_after <= '0;
      step_alloc_after <= '0;
    end else begin
      step_valid <= go;
      step_kind <= step_error ? KIND_ERROR : kind;
      step_record_end <= record_ends;
      step_cause_q <= step_cause;
      step_depth <= depth;
      step_before <= bytes_before;
      step_after <= bytes_after;
      step_parent_one <= {1'b0, parent_base} + 8'd1;
      step_parent_two <= {1'b0, parent_base} + 8'd2;
      step_slot <= top_slot;
      step_pos <= top_pos;
      step_cut_pos <= cut_pos;
      step_wptr_after <= step_error ? wptr : wptr_after;
      step_alloc_after <= (emit && opens_slot) ? (alloc_ptr + 8'd1) : alloc_ptr;
    end
  end

  // Size stage

  logic [14:0] size_inner;
  logic [14:0] size_next;
  logic        next_big;
  logic [14:0] size_level [15];
  logic        big_level [15];

  logic [15:0] child_final;
  logic [15:0] parent_one;
  logic [15:0] parent_two;
  logic [15:0] parent_new;
  logic        child_short;
  logic        child_big;
  logic        parent_big;
  logic        size_error_raw;
  logic        step_live;
  logic        size_error;
  logic        close_ok;
  logic [4:0]  pop_level;
  logic [14:0] popped_size;
  logic        popped_big;

  assign child_final = {1'b0, size_inner} + {9'd0, step_before};
  assign parent_one = {1'b0, size_next} + {1'b0, size_inner} + {8'd0, step_parent_one};
  assign parent_two = {1'b0, size_next} + {1'b0, size_inner} + {8'd0, step_parent_two};
  assign child_short = (child_final[15:7] == 9'd0);
  assign parent_new = child_short ? parent_one : parent_two;
  assign child_big = (child_final[15:14] != 2'd0);
  assign parent_big = (parent_new[15:14] != 2'd0) || next_big;

  always_comb begin
    size_error_raw = 1'b0;
    case (step_kind)
      KIND_NONE: size_error_raw = (step_depth != 5'd0) && child_big;
      KIND_CLOSE: size_error_raw = child_big || ((step_depth >= 5'd2) && parent_big);
      KIND_REPLACE: size_error_raw = child_big;
      default: size_error_raw = 1'b0;
    endcase
  end

  assign step_live = step_valid && !cut_active;
  assign size_error = step_live && size_error_raw;
  assign close_ok = step_live && !size_error_raw && ((step_kind == KIND_CLOSE) || (step_kind == KIND_REPLACE));
  assign pop_level = step_depth - 5'd2;

  always_comb begin
    popped_size = '0;
    popped_big = 1'b0;
    for (int level = 0; level < 15; level++) begin
      if (pop_level == 5'(level)) begin
        popped_size = size_level[level];
        popped_big = big_level[level];
      end
    end
  end

  // Innermost and next sizes
  logic size_clk;

  ser_clock_gate u_gate_size (
    .clk       (clk),
    .enable    (step_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (rst) begin
      size_inner <= '0;
      size_next <= '0;
      next_big <= 1'b0;
    end else if (step_live) begin
      case (step_kind)
        KIND_NONE: begin
          size_inner <= child_final[14:0];
        end
        KIND_OPEN: begin
          size_inner <= {8'd0, step_after};
          size_next <= child_final[14:0];
          next_big <= (step_depth != 5'd0) && child_big;
        end
        KIND_CLOSE: begin
          size_inner <= parent_new[14:0];
          size_next <= popped_size;
          next_big <= popped_big;
        end
        KIND_REPLACE: begin
          size_inner <= {8'd0, step_after};
          size_next <= parent_new[14:0];
          next_big <= (step_depth >= 5'd2) && parent_big;
        end
        default: begin
          size_inner <= size_inner;
        end
      endcase
    end
  end

  // Sizes of the outer levels, entry n for depth n
  for (genvar level = 0; level < 15; level++) begin : g_size_level
    logic size_level_clk;

    ser_clock_gate u_gate_size_level (
      .clk       (clk),
      .enable    ((step_live && (step_kind == KIND_OPEN) && (step_depth == 5'(level + 1))) || rst),
      .scan_en   (scan_en),
      .gated_clk (size_level_clk)
    );

    logic [14:0] stored_size;
    logic        stored_big;

    always_ff @(posedge size_level_clk) begin
      if (rst) begin
        stored_size <= '0;
        stored_big <= 1'b0;
      end else begin
        stored_size <= size_next;
        stored_big <= next_big;
      end
    end

    assign size_level[level] = stored_size;
    assign big_level[level] = stored_big;
  end

  // Prefix slot write, one cycle after the close
  logic slot_clk;

  ser_clock_gate u_gate_slot (
    .clk       (clk),
    .enable    (step_valid || slot_we || rst),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot_we <= 1'b0;
      slot_index <= '0;
      slot_wdata <= '0;
      slot_wrap <= 1'b0;
    end else begin
      slot_we <= close_ok;
      slot_index <= step_slot;
      slot_wdata <= {step_pos[13:0], child_final[13:0]};
      slot_wrap <= step_pos[14];
    end
  end

  // Record ends and cuts
  logic       cut_clk;
  logic [14:0] held_cut_pos;
  logic       push_error;
  logic [2:0] push_cause;

  always_comb begin
    recend_push = 1'b0;
    recend_end_pos = step_wptr_after;
    recend_restart_pos = step_wptr_after;
    recend_cut = 1'b0;
    recend_slot_next = step_alloc_after;
    push_error = 1'b0;
    push_cause = step_cause_q;
    if (cut_active) begin
      // Cut found on the previous step, pushed now with the sequencer's pointers
      recend_push = 1'b1;
      recend_end_pos = held_cut_pos;
      recend_restart_pos = wptr;
      recend_cut = 1'b1;
      recend_slot_next = alloc_ptr;
      push_error = 1'b1;
      push_cause = CAUSE_SIZE;
    end else if (step_live && (step_kind == KIND_ERROR)) begin
      recend_push = 1'b1;
      recend_end_pos = step_cut_pos;
      recend_cut = 1'b1;
      push_error = 1'b1;
    end else if (size_error && step_record_end) begin
      recend_push = 1'b1;
      recend_end_pos = step_cut_pos;
      recend_cut = 1'b1;
      push_error = 1'b1;
      push_cause = CAUSE_SIZE;
    end else if (step_live && !size_error_raw && step_record_end) begin
      recend_push = 1'b1;
    end
  end

  ser_clock_gate u_gate_cut (
    .clk       (clk),
    .enable    (step_valid || cut_active || err_valid || rec_end || (dead_valid && dead_reached) || rst),
    .scan_en   (scan_en),
    .gated_clk (cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    if (rst) begin
      cut_active <= 1'b0;
      held_cut_pos <= '0;
      dead_until <= '0;
      dead_valid <= 1'b0;
      err_valid <= 1'b0;
      err_cause <= '0;
      rec_end <= 1'b0;
      rec_end_cut <= 1'b0;
    end else begin
      cut_active <= size_error && !step_record_end;
      if (size_error) begin
        held_cut_pos <= step_cut_pos;
      end
      if (recend_push && recend_cut) begin
        dead_until <= recend_slot_next;
        dead_valid <= 1'b1;
      end else if (dead_reached) begin
        dead_valid <= 1'b0;
      end
      err_valid <= push_error;
      err_cause <= push_cause;
      rec_end <= recend_push;
      rec_end_cut <= recend_cut && recend_push;
    end
  end

endmodule
