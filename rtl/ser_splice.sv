// Splice stage (S1, S2). S1 walks the ring from its read pointer and decides each cycle how many
// ring bytes to take, whether the head prefix goes in among them and whether a record ends there,
// using a small queue of prefix records and record ends read ahead. S2 takes those bytes out of a
// window of four ring lines, puts the prefix in, sets the end mark and packs the result behind the
// bytes already held, so that full 32-byte beats leave for the egress register.
module ser_splice #(
  parameter int RING_LATENCY = 1,
  parameter int SLOT_LATENCY = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Ring read port
  output logic         ring_rd_en,
  output logic [8:0]   ring_rd_line,
  input  logic [255:0] ring_rd_data,

  // Prefix slot read port
  output logic         slot_rd_en,
  output logic [6:0]   slot_rd_slot,
  input  logic [27:0]  slot_rd_data,
  input  logic [1:0]   slot_rd_ready,

  // Record-end FIFO head
  input  logic         recend_valid,
  input  logic [14:0]  recend_end_pos,
  input  logic [14:0]  recend_restart_pos,
  input  logic         recend_cut,
  input  logic [7:0]   recend_slot_next,
  output logic         recend_pop,

  // Packer and scope stack state
  input  logic [14:0]  written_ptr,
  input  logic [127:0] closed,
  input  logic [127:0] slot_wrap_bits,
  input  logic [7:0]   alloc_ptr,
  input  logic         open_valid,
  input  logic [14:0]  open_pos,
  output logic [14:0]  free_ptr,
  output logic [7:0]   head_ptr,

  // Beat to the egress register
  output logic         o_valid,
  output logic [255:0] o_data,
  output logic [31:0]  o_keep,
  output logic [32:0]  o_user,
  output logic         o_last,
  input  logic         o_ready
);

  localparam int SLOT_STAGES = SLOT_LATENCY + 1;
  localparam int QUEUE_DEPTH = SLOT_STAGES + 3;
  localparam int RECEND_DEPTH = 3;
  localparam int CREDIT_STAGE = (RING_LATENCY > 1) ? RING_LATENCY - 2 : 0;

  // Difference from the read pointer after it moves on by count bytes, and that difference
  // saturated for the decision (0 for a position behind the pointer, 63 for 63 or more). The
  // upper bits are chosen by the borrow of the low six, so the count passes one 6-bit
  // subtractor and two multiplexers.
  function automatic logic [20:0] advance(input logic [14:0] difference, input logic [5:0] count);
    logic [6:0] low;
    logic [8:0] high_less;
    logic [8:0] high;
    logic       negative;
    logic       beyond;
    logic [5:0] saturated;

    low = {1'b0, difference[5:0]} - {1'b0, count};
    high_less = difference[14:6] - 9'd1;
    high = low[6] ? high_less : difference[14:6];
    beyond = low[6] ? (|high_less[7:0]) : (|difference[13:6]);

    // A full ring puts a position exactly 16,384 bytes ahead, which has bit 14 set and is still
    // ahead. Only a difference above 16,384 is a position behind the read pointer.
    negative = high[8] & (beyond | (|low[5:0]));
    if (negative) begin
      saturated = 6'd0;
    end else if (beyond | high[8]) begin
      saturated = 6'd63;
    end else begin
      saturated = low[5:0];
    end
    advance = {saturated, high, low[5:0]};
  endfunction

  function automatic logic [5:0] saturated_after(input logic [14:0] difference, input logic [5:0] count);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] moved;
    /* verilator lint_on UNUSEDSIGNAL */

    moved = advance(difference, count);
    saturated_after = moved[20:15];
  endfunction

  function automatic logic [5:0] minimum(input logic [5:0] a, input logic [5:0] b);
    minimum = (a < b) ? a : b;
  endfunction

  // Stage control
  logic out_blocked;
  logic zero_pending;
  logic zero_cut;
  logic cut_pending;
  logic s2_take;
  logic s1_adv;
  logic jump;
  logic jump_now;
  logic resync;
  logic [5:0] n;
  logic [5:0] step;
  logic [14:0] recend_restart_q0;
  logic [14:0] dec_rp;

  assign out_blocked = o_valid & ~o_ready;
  assign s2_take = ~out_blocked & ~zero_pending & ~cut_pending;
  assign s1_adv = s2_take;
  assign jump_now = s1_adv & jump;
  assign step = s1_adv ? n : 6'd0;

  // S1 state
  logic [14:0] read_ptr;
  logic [7:0]  head;
  logic [7:0]  read_slot;

  // Snapshot of the scope stack and packer exports, all taken in the same cycle
  // The written and open positions are kept as distances from the read pointer, saturated and
  // in full.
  logic [14:0] written_q;
  logic [5:0]  dist_written;
  logic [14:0] written_dist;
  logic [5:0]  dist_open;
  logic [14:0] open_dist;
  logic        slot_at_alloc;
  logic [7:0]  read_slot_after;
  logic        open_valid_q;
  logic        recend_seen_q;
  logic        closed_sel_q;
  logic        snap_ok;
  logic        slot_issue;
  logic [6:0]  read_slot_plus;
  logic        closed_sel_next;
  logic        snapshot_clk;

  assign read_slot_plus = read_slot[6:0] + 7'd1;
  assign read_slot_after = read_slot + {7'd0, slot_issue};
  assign closed_sel_next = slot_issue ? closed[read_slot_plus] : closed[read_slot[6:0]];

  ser_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (s1_adv | rst),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      written_q <= '0;
      {dist_written, written_dist} <= '0;
      {dist_open, open_dist} <= '0;
      slot_at_alloc <= 1'b1;
      open_valid_q <= 1'b0;
      recend_seen_q <= 1'b0;
      closed_sel_q <= 1'b0;
      snap_ok <= 1'b0;
    end else begin
      written_q <= written_ptr;
      {dist_written, written_dist} <= advance(written_ptr - read_ptr, step);
      {dist_open, open_dist} <= advance(open_pos - read_ptr, step);
      slot_at_alloc <= read_slot_after == alloc_ptr;
      open_valid_q <= open_valid;
      recend_seen_q <= recend_valid;
      closed_sel_q <= closed_sel_next;
      snap_ok <= ~jump;
    end
  end

  // Ring fetch
  // A line goes into window slot line[1:0]. A read is issued only while its line is at most
  // three lines ahead of the oldest line that S2 can still hold after this cycle (the S1
  // pointer when S2 takes the decision now, else the held decision), so it never lands on a
  // line in use. S1 counts a line one cycle before its data lands, because S2 uses it one
  // cycle after S1, which keeps full rate with four lines at a read latency of two.
  logic [14:0] fetched_end;
  logic [9:0]  fetch_line;
  logic [9:0]  oldest_line;
  logic [9:0]  fetch_ahead;
  logic [14:0] written_ahead;
  logic        fetch_want;
  logic        fetch_room;
  logic        fetch_same_line;
  logic        refetch_wait;
  logic [14:0] fetched_end_next;
  logic [RING_LATENCY-1:0]       ring_pending;
  logic [RING_LATENCY-1:0][1:0]  ring_pending_line;
  logic [RING_LATENCY-1:0][14:0] ring_pending_end;
  logic        ring_capture;
  logic [1:0]  capture_line;
  logic        credit;
  logic [14:0] credit_end;
  logic        fetch_clk;

  assign fetch_line = fetched_end[14:5];
  assign oldest_line = s2_take ? read_ptr[14:5] : dec_rp[14:5];
  assign fetch_ahead = fetch_line - oldest_line;
  assign written_ahead = written_q - fetched_end;
  assign fetch_want = (written_ahead != 15'd0) & ~(written_ahead[14] & (|written_ahead[13:0]));
  assign fetch_room = fetch_ahead < 10'd4;

  // A partial line is read again at most every other cycle. Reading one bank in back to back
  // cycles would hold the packer's write to that bank and drop the ring's wr_ready.
  assign ring_rd_en = fetch_want & fetch_room & ~refetch_wait;
  assign ring_rd_line = fetch_line[8:0];
  assign fetch_same_line = written_q[14:5] == fetch_line;
  assign fetched_end_next = fetch_same_line ? written_q : {fetch_line + 10'd1, 5'd0};

  assign ring_capture = ring_pending[RING_LATENCY-1];
  assign capture_line = ring_pending_line[RING_LATENCY-1];
  assign credit = ring_pending[CREDIT_STAGE];
  assign credit_end = ring_pending_end[CREDIT_STAGE];

  ser_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (ring_rd_en | refetch_wait | (|ring_pending) | jump_now | rst),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetched_end <= '0;
      refetch_wait <= 1'b0;
      ring_pending <= '0;
      ring_pending_line <= '0;
      ring_pending_end <= '0;
    end else begin
      if (jump_now) begin
        fetched_end <= recend_restart_q0;
      end else if (ring_rd_en) begin
        fetched_end <= fetched_end_next;
      end
      refetch_wait <= ring_rd_en & fetch_same_line & ~jump_now;
      ring_pending[0] <= ring_rd_en & ~jump_now;
      ring_pending_line[0] <= fetch_line[1:0];
      ring_pending_end[0] <= fetched_end_next;
      for (int stage = 1; stage < RING_LATENCY; stage++) begin
        ring_pending[stage] <= ring_pending[stage-1] & ~jump_now;
        ring_pending_line[stage] <= ring_pending_line[stage-1];
        ring_pending_end[stage] <= ring_pending_end[stage-1];
      end
    end
  end

  // Window lines
  logic [3:0][255:0] line_data;

  for (genvar s = 0; s < 4; s++) begin : g_line
    logic         line_clk;
    logic [255:0] stored;

    // Line data is qualified by the window distance and needs no reset
    ser_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (ring_capture & (capture_line == s)),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored <= ring_rd_data;
    end

    assign line_data[s] = stored;
  end

  // Prefix record queue
  // Entry 0 is the head slot once its record has been read. Reads go out in slot order for
  // closed slots only, so the queue never holds a slot behind an open one.
  logic [QUEUE_DEPTH-1:0][14:0] queue_pos;
  logic [QUEUE_DEPTH-1:0][13:0] queue_len;
  logic [QUEUE_DEPTH-1:0]       queue_two;
  logic [2:0]                   queue_count;
  logic [SLOT_STAGES-1:0]       slot_pending;
  logic [SLOT_STAGES-1:0]       slot_pending_wrap;
  logic                         slot_capture;
  logic [27:0]                  slot_held;
  logic                         slot_held_clk;
  logic [14:0]                  capture_pos;
  logic [2:0]                   queue_used;
  logic                         ins;
  logic                         queue_pop;
  logic [2:0]                   queue_write_index;
  logic                         queue_clk;

  always_comb begin
    queue_used = queue_count;
    for (int stage = 0; stage < SLOT_STAGES; stage++) begin
      queue_used = queue_used + {2'd0, slot_pending[stage]};
    end
  end

  assign slot_issue = s1_adv & snap_ok & closed_sel_q & ~slot_at_alloc
                    & (queue_used < 3'(QUEUE_DEPTH)) & slot_rd_ready[read_slot[0]];
  assign slot_rd_en = slot_issue;
  assign slot_rd_slot = read_slot[6:0];
  assign slot_capture = slot_pending[SLOT_STAGES-1];
  assign capture_pos = {slot_pending_wrap[SLOT_STAGES-1], slot_held[27:14]};

  // Slot records are registered once before the queue takes them, because the read data comes
  // late from the RAM and the queue computes each new entry's distance as it is written.
  ser_clock_gate u_slot_held_gate (
    .clk       (clk),
    .enable    (slot_pending[SLOT_LATENCY-1]),
    .scan_en   (scan_en),
    .gated_clk (slot_held_clk)
  );

  always_ff @(posedge slot_held_clk) begin
    slot_held <= slot_rd_data;
  end
  assign queue_pop = s1_adv & ins;
  assign queue_write_index = queue_count - {2'd0, queue_pop};

  ser_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (slot_capture | queue_pop | jump_now | rst),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      queue_pos <= '0;
      queue_len <= '0;
      queue_two <= '0;
      queue_count <= '0;
    end else if (jump_now) begin
      queue_count <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (slot_capture && (queue_write_index == 3'(i))) begin
          queue_pos[i] <= capture_pos;
          queue_len[i] <= slot_held[13:0];
          queue_two[i] <= |slot_held[13:7];
        end else if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
          queue_pos[i] <= queue_pos[i+1];
          queue_len[i] <= queue_len[i+1];
          queue_two[i] <= queue_two[i+1];
        end
      end
      queue_count <= queue_count - {2'd0, queue_pop} + {2'd0, slot_capture};
    end
  end

  // Record-end queue, filled from the FIFO head
  logic [RECEND_DEPTH-1:0][14:0] rec_end;
  logic [RECEND_DEPTH-1:0][14:0] rec_restart;
  logic [RECEND_DEPTH-1:0]       rec_cut;
  logic [RECEND_DEPTH-1:0][7:0]  rec_slot_next;
  logic [1:0]                    rec_count;
  logic                          proc;
  logic                          rec_pop;
  logic [1:0]                    rec_write_index;
  logic                          rec_clk;

  assign recend_pop = recend_valid & (rec_count != 2'd3);
  assign rec_pop = s1_adv & proc;
  assign rec_write_index = rec_count - {1'b0, rec_pop};
  assign recend_restart_q0 = rec_restart[0];

  ser_clock_gate u_rec_gate (
    .clk       (clk),
    .enable    (recend_pop | rec_pop | rst),
    .scan_en   (scan_en),
    .gated_clk (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    if (rst) begin
      rec_end <= '0;
      rec_restart <= '0;
      rec_cut <= '0;
      rec_slot_next <= '0;
      rec_count <= '0;
    end else begin
      for (int i = 0; i < RECEND_DEPTH; i++) begin
        if (recend_pop && (rec_write_index == 2'(i))) begin
          rec_end[i] <= recend_end_pos;
          rec_restart[i] <= recend_restart_pos;
          rec_cut[i] <= recend_cut;
          rec_slot_next[i] <= recend_slot_next;
        end else if (rec_pop && (i < RECEND_DEPTH - 1)) begin
          rec_end[i] <= rec_end[i+1];
          rec_restart[i] <= rec_restart[i+1];
          rec_cut[i] <= rec_cut[i+1];
          rec_slot_next[i] <= rec_slot_next[i+1];
        end
      end
      rec_count <= rec_count - {1'b0, rec_pop} + {1'b0, recend_pop};
    end
  end

  // S1 distances
  // Every position that S1 compares is kept as its difference from the read pointer and moves
  // down by the byte count each cycle, so the decision starts from flops. A new entry takes
  // its difference from the current pointer first. A jump moves the pointer elsewhere, so the
  // cycle after it makes no decision and reloads the record ends from their positions.
  logic [14:0] window_dist;
  logic [14:0] slot_dist0;
  logic [14:0] slot_dist1;
  logic [14:0] end_dist0;
  logic [14:0] end_dist1;
  logic [5:0]  dist_window;
  logic [5:0]  dist_slot0;
  logic [5:0]  dist_slot1;
  logic [5:0]  dist_end0;
  logic [5:0]  dist_end1;
  logic [14:0] fresh_capture;
  logic [14:0] fresh_third_slot;
  logic [14:0] fresh_incoming_end;
  logic [14:0] fresh_third_end;
  logic [14:0] fresh_first_end;
  logic [14:0] fresh_second_end;
  logic [14:0] slot_keep0;
  logic [14:0] slot_keep1;
  logic [14:0] slot_shift0;
  logic [14:0] slot_shift1;
  logic [14:0] end_held0;
  logic [14:0] end_held1;
  logic [14:0] end_keep0;
  logic [14:0] end_keep1;
  logic [14:0] end_shift0;
  logic [14:0] end_shift1;
  logic        distance_clk;

  assign fresh_capture = capture_pos - read_ptr;
  assign fresh_third_slot = queue_pos[2] - read_ptr;
  assign fresh_incoming_end = recend_end_pos - read_ptr;
  assign fresh_third_end = rec_end[2] - read_ptr;
  assign fresh_first_end = rec_end[0] - read_ptr;
  assign fresh_second_end = rec_end[1] - read_ptr;

  // Sources without and with a pop, so that the late pop only picks between two results
  assign slot_keep0 = (slot_capture && (queue_count == 3'd0)) ? fresh_capture : slot_dist0;
  assign slot_keep1 = (slot_capture && (queue_count == 3'd1)) ? fresh_capture : slot_dist1;
  assign slot_shift0 = (slot_capture && (queue_count == 3'd1)) ? fresh_capture : slot_dist1;
  assign slot_shift1 = (slot_capture && (queue_count == 3'd2)) ? fresh_capture : fresh_third_slot;
  assign end_held0 = resync ? fresh_first_end : end_dist0;
  assign end_held1 = resync ? fresh_second_end : end_dist1;
  assign end_keep0 = (recend_pop && (rec_count == 2'd0)) ? fresh_incoming_end : end_held0;
  assign end_keep1 = (recend_pop && (rec_count == 2'd1)) ? fresh_incoming_end : end_held1;
  assign end_shift0 = (recend_pop && (rec_count == 2'd1)) ? fresh_incoming_end : end_dist1;
  assign end_shift1 = (recend_pop && (rec_count == 2'd2)) ? fresh_incoming_end : fresh_third_end;

  logic [20:0] slot_next0;
  logic [20:0] slot_next1;
  logic [20:0] end_next0;
  logic [20:0] end_next1;

  assign slot_next0 = queue_pop ? advance(slot_shift0, step) : advance(slot_keep0, step);
  assign slot_next1 = queue_pop ? advance(slot_shift1, step) : advance(slot_keep1, step);
  assign end_next0 = rec_pop ? advance(end_shift0, step) : advance(end_keep0, step);
  assign end_next1 = rec_pop ? advance(end_shift1, step) : advance(end_keep1, step);

  ser_clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (s1_adv | resync | credit | slot_capture | recend_pop | rst),
    .scan_en   (scan_en),
    .gated_clk (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    if (rst) begin
      {dist_window, window_dist} <= '0;
      {dist_slot0, slot_dist0} <= '0;
      {dist_slot1, slot_dist1} <= '0;
      {dist_end0, end_dist0} <= '0;
      {dist_end1, end_dist1} <= '0;
    end else begin
      if (jump_now) begin
        {dist_window, window_dist} <= '0;
      end else if (credit) begin
        {dist_window, window_dist} <= advance(credit_end - read_ptr, step);
      end else begin
        {dist_window, window_dist} <= advance(window_dist, step);
      end
      {dist_slot0, slot_dist0} <= slot_next0;
      {dist_slot1, slot_dist1} <= slot_next1;
      {dist_end0, end_dist0} <= end_next0;
      {dist_end1, end_dist1} <= end_next1;
    end
  end

  logic       e0_valid;
  logic       e1_valid;

  assign e0_valid = (rec_count != 2'd0) & ~resync;
  assign e1_valid = rec_count[1];

  // First slot not in the queue
  logic f_free;
  logic f_open;
  logic f_unknown;
  logic cut0;

  assign cut0 = rec_cut[0];
  assign f_free = ~(|slot_pending) & snap_ok & slot_at_alloc;
  assign f_open = ~(|slot_pending) & snap_ok & ~slot_at_alloc & ~closed_sel_q;
  assign f_unknown = ~f_free & ~f_open;

  // Bound for the first slot not in the queue
  // While that slot's record is being read, or open_pos still shows an older slot, S1 goes on up
  // to a bound. Slots take ring positions in allocation order, so the bound is the slot's own
  // open position (exact), the written position seen before it was allocated or the newest
  // record taken into the queue. The last two lie strictly before it, because the packer trails
  // P1 and a prefix follows its own LEN tag. Between captures the bound only rises, so it is
  // never behind the newest queue entry.
  logic [14:0] bound_dist;
  logic [5:0]  dist_bound;
  logic        bound_exact;
  logic        open_exact;
  logic        open_beyond;
  logic        bound_behind;
  logic        written_beyond;
  logic [14:0] bound_source;

  // Both distances often read 63, so the written position is compared in full. An older open
  // position only helps after a cut, where the saturated compare will do.
  assign open_exact = f_open & open_valid_q;
  assign open_beyond = f_open & ~open_valid_q & (dist_open > dist_bound);
  assign bound_behind = bound_dist[14] & (|bound_dist[13:0]);
  assign written_beyond = f_free & (bound_behind | (written_dist > bound_dist));

  always_comb begin
    if (slot_capture) begin
      bound_source = fresh_capture;
    end else if (open_exact || open_beyond) begin
      bound_source = open_dist;
    end else if (written_beyond) begin
      bound_source = written_dist;
    end else begin
      bound_source = bound_dist;
    end
  end

  // A jump leaves the bound at the new read pointer, as exact, until the snapshot is valid again
  always_ff @(posedge distance_clk) begin
    if (rst) begin
      {dist_bound, bound_dist} <= '0;
      bound_exact <= 1'b1;
    end else if (jump_now) begin
      {dist_bound, bound_dist} <= '0;
      bound_exact <= 1'b1;
    end else begin
      {dist_bound, bound_dist} <= advance(bound_source, step);
      if (slot_capture || written_beyond) begin
        bound_exact <= 1'b0;
      end else if (open_exact || open_beyond) begin
        bound_exact <= 1'b1;
      end
    end
  end

  // Slot limits, with the head prefix taken (1) or not (0)
  logic       q_has1;
  logic       q_has2;
  logic [5:0] limit_f;
  logic [5:0] slot_limit1;
  logic [5:0] slot_limit0;
  logic       strict1;
  logic       strict0;
  logic       hold1;
  logic       hold0;

  assign q_has1 = queue_count != 3'd0;
  assign q_has2 = queue_count > 3'd1;

  // After a cut open_valid is low but open_pos still holds the cut position, which is where
  // the oldest skipped slot sits. The bound takes it over a cycle later.
  assign limit_f = f_free ? 6'd63 : (open_exact ? dist_open : dist_bound);
  assign slot_limit1 = q_has2 ? dist_slot1 : limit_f;
  assign slot_limit0 = q_has1 ? dist_slot0 : limit_f;

  // A prefix at a record's end position belongs to that record, since a later record's prefix
  // follows its own LEN tag. The end entry can arrive before the slot's closed bit, so an end
  // at a slot that is really open waits for the close. A skipped slot of a cut record never
  // closes, but open_valid is low for it, so the cut end is taken there. A slot whose record is
  // still being read can sit at an exact bound, so an end there waits too. With the queue empty
  // every bound counts, because a bound that S1 has already passed reads as 0.
  assign hold1 = ~q_has2 & f_open & open_valid_q;
  assign hold0 = ~q_has1 & f_open & open_valid_q;
  assign strict1 = q_has2 | hold1 | (f_unknown & bound_exact);
  assign strict0 = q_has1 | f_unknown | hold0;

  // Byte count and events for both choices
  // During the cycle after a jump the window counts as empty and no record end is seen.
  logic [5:0] common;
  logic [5:0] cap1;
  logic [5:0] base1;
  logic [5:0] base0;
  logic [5:0] dist_e;
  logic [5:0] limit_e1;
  logic       cross_ok;
  logic       proc1;
  logic       proc0;
  logic       cross_end1;
  logic       cross_end0;
  logic [5:0] n1;
  logic [5:0] n0;

  // The FIFO state comes from the snapshot. P1 pushes a record end before the packer writes
  // any byte behind it, so the snapshot always knows of every end inside the written bytes.
  // A pop of the last entry leaves the snapshot set, which only holds S1 back for a cycle.
  assign common = (resync | (~e0_valid & recend_seen_q)) ? 6'd0 : dist_window;
  assign cap1 = queue_two[0] ? 6'd30 : 6'd31;
  assign dist_e = e0_valid ? dist_end0 : 6'd63;
  assign limit_e1 = e1_valid ? (dist_end1 - 6'd1) : 6'd63;
  assign cross_ok = ~cut0 & (e1_valid ? (rec_end[1] != rec_end[0]) : (~recend_seen_q & (rec_count == 2'd1)));

  // The minimum and every test against it are taken from pairwise comparisons made side by
  // side, so the count is two multiplexers behind one comparator.
  logic common_le_cap1;
  logic common_le_slot1;
  logic slot1_le_cap1;
  logic common_le_slot0;
  logic slot0_le_32;
  logic common_le_32;
  logic end_le_cap1;
  logic end_le_common;
  logic end_le_slot1;
  logic end_le_slot0;
  logic end_le_32;
  logic next_end_seen;
  logic limit_lt_base1;
  logic limit_lt_base0;
  logic head_le_base1;
  logic head_le_limit;
  logic head_le_end;
  logic head_le_n1;
  logic [5:0] min1;
  logic [5:0] min0;

  assign next_end_seen = e1_valid & (dist_end1 != 6'd0);
  assign common_le_cap1 = common <= cap1;
  assign common_le_slot1 = common <= slot_limit1;
  assign slot1_le_cap1 = slot_limit1 <= cap1;
  assign common_le_slot0 = common <= slot_limit0;
  assign slot0_le_32 = slot_limit0 <= 6'd32;
  assign common_le_32 = common <= 6'd32;
  assign base1 = (common_le_cap1 & common_le_slot1) ? common : (slot1_le_cap1 ? slot_limit1 : cap1);
  assign base0 = (common_le_32 & common_le_slot0) ? common : (slot0_le_32 ? slot_limit0 : 6'd32);

  assign end_le_cap1 = dist_e <= cap1;
  assign end_le_common = dist_e <= common;
  assign end_le_slot1 = dist_e <= slot_limit1;
  assign end_le_slot0 = dist_e <= slot_limit0;
  assign end_le_32 = dist_e <= 6'd32;
  assign proc1 = e0_valid & end_le_cap1 & end_le_common & end_le_slot1 & ~(strict1 & (dist_e == slot_limit1));
  assign proc0 = e0_valid & end_le_32 & end_le_common & end_le_slot0 & ~(strict0 & (dist_e == slot_limit0));
  assign cross_end1 = proc1 & cross_ok;
  assign cross_end0 = proc0 & cross_ok & (dist_e != 6'd0);

  // limit_e1 < x is dist_end1 <= x, as dist_end1 is at least one wherever it matters
  assign limit_lt_base1 = next_end_seen & (dist_end1 <= cap1) & (dist_end1 <= common) & (dist_end1 <= slot_limit1);
  assign limit_lt_base0 = next_end_seen & (dist_end1 <= 6'd32) & (dist_end1 <= common) & (dist_end1 <= slot_limit0);
  assign min1 = limit_lt_base1 ? limit_e1 : base1;
  assign min0 = limit_lt_base0 ? limit_e1 : base0;
  assign n1 = proc1 ? (cross_end1 ? min1 : dist_e) : base1;
  assign n0 = proc0 ? (cross_end0 ? min0 : dist_e) : base0;

  // Head prefix against the count with it taken
  assign head_le_base1 = (dist_slot0 <= cap1) & (dist_slot0 <= common) & (dist_slot0 <= slot_limit1);
  assign head_le_limit = dist_slot0 < dist_end1;
  assign head_le_end = dist_slot0 <= dist_e;
  always_comb begin
    if (!proc1) begin
      head_le_n1 = head_le_base1;
    end else if (!cross_end1) begin
      head_le_n1 = head_le_end;
    end else if (limit_lt_base1) begin
      head_le_n1 = head_le_limit;
    end else begin
      head_le_n1 = head_le_base1;
    end
  end

  // Choice
  // A record end at the read pointer with a later prefix is marked alone first, because
  // its mark falls on a byte that is already held in S2.
  logic [5:0] plen;
  logic [5:0] chunk_count;
  logic [5:0] mark_rel;
  logic       mark_prev;
  logic       mark_end;
  logic       flush;

  assign ins = q_has1 & head_le_n1 & ~(e0_valid & (dist_e == 6'd0) & (dist_slot0 != 6'd0));
  assign n = ins ? n1 : n0;
  assign proc = ins ? proc1 : proc0;
  assign jump = proc & cut0;
  assign plen = queue_two[0] ? 6'd2 : 6'd1;
  assign chunk_count = n + (ins ? plen : 6'd0);
  assign mark_rel = dist_e - 6'd1 + ((ins && head_le_end) ? plen : 6'd0);
  assign mark_prev = ~ins & proc0 & (dist_e == 6'd0);
  assign mark_end = proc & ~mark_prev & (n == dist_e);
  assign flush = proc & (n == dist_e) & (dist_e == dist_written);

  // Next read pointer
  logic [14:0] read_ptr_next;

  assign read_ptr_next = jump ? rec_restart[0] : read_ptr + {9'd0, n};

  // S1 pointers
  logic [SLOT_STAGES-1:0]  slot_pending_next;
  logic                    pointer_clk;

  always_comb begin
    slot_pending_next[0] = slot_issue & ~jump_now;
    for (int stage = 1; stage < SLOT_STAGES; stage++) begin
      slot_pending_next[stage] = slot_pending[stage-1] & ~jump_now;
    end
  end

  ser_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (s1_adv | (|slot_pending) | rst),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      read_ptr <= '0;
      head <= '0;
      read_slot <= '0;
      resync <= 1'b0;
      slot_pending <= '0;
      slot_pending_wrap <= '0;
    end else begin
      if (s1_adv) begin
        read_ptr <= read_ptr_next;
        resync <= jump;
        if (jump) begin
          head <= rec_slot_next[0];
          read_slot <= rec_slot_next[0];
        end else begin
          head <= head + {7'd0, ins};
          read_slot <= read_slot + {7'd0, slot_issue};
        end
      end
      slot_pending <= slot_pending_next;
      slot_pending_wrap[0] <= slot_wrap_bits[read_slot[6:0]];
      for (int stage = 1; stage < SLOT_STAGES; stage++) begin
        slot_pending_wrap[stage] <= slot_pending_wrap[stage-1];
      end
    end
  end

  assign head_ptr = head;

  // Decision register between S1 and S2
  logic        dec_ins;
  logic [5:0]  dec_a;
  logic        dec_two;
  logic [13:0] dec_len;
  logic        dec_mark;
  logic [5:0]  dec_mark_rel;
  logic        dec_mark_end;
  logic        dec_mark_prev;
  logic        dec_cut;
  logic        dec_flush;
  logic [5:0]  dec_c;
  logic        decision_clk;

  ser_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (s1_adv | rst),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (rst) begin
      dec_rp <= '0;
      dec_ins <= 1'b0;
      dec_a <= '0;
      dec_two <= 1'b0;
      dec_len <= '0;
      dec_mark <= 1'b0;
      dec_mark_rel <= '0;
      dec_mark_end <= 1'b0;
      dec_mark_prev <= 1'b0;
      dec_cut <= 1'b0;
      dec_flush <= 1'b0;
      dec_c <= '0;
    end else begin
      dec_rp <= read_ptr;
      dec_ins <= ins;
      dec_a <= dist_slot0;
      dec_two <= queue_two[0];
      dec_len <= queue_len[0];
      dec_mark <= proc & ~mark_prev;
      dec_mark_rel <= mark_rel;
      dec_mark_end <= mark_end;
      dec_mark_prev <= mark_prev;
      dec_cut <= jump;
      dec_flush <= flush;
      dec_c <= chunk_count;
    end
  end

  assign free_ptr = dec_rp;

  // S2 window and rotation
  // Byte j of the joined stream (held bytes, then this chunk) comes from window byte
  // rp[5:0] - held + j, so one rotation by that amount lines the ring bytes up.
  logic [5:0]         acc_count;
  logic [31:0][7:0]   acc_data;
  logic [31:0]        acc_user;
  logic               acc_open;
  logic [1:0]         even_slot;
  logic [1:0]         odd_slot;
  logic [63:0][7:0]   window;
  logic [5:0]         rotate_amount;
  logic [6:0][511:0]  rotate_stage;
  logic [63:0][7:0]   rotated;

  assign even_slot = {dec_rp[6] ^ dec_rp[5], 1'b0};
  assign odd_slot = {dec_rp[6], 1'b1};
  assign window = {line_data[odd_slot], line_data[even_slot]};
  assign rotate_amount = dec_rp[5:0] - acc_count;
  assign rotate_stage[0] = window;

  for (genvar b = 0; b < 6; b++) begin : g_rotate
    localparam int SHIFT = 8 << b;
    assign rotate_stage[b+1] = rotate_amount[b]
                             ? {rotate_stage[b][SHIFT-1:0], rotate_stage[b][511:SHIFT]}
                             : rotate_stage[b];
  end

  assign rotated = rotate_stage[6];

  // S2 joined stream
  logic [6:0]        insert_pos;
  logic [5:0]        mark_index;
  logic              mark_apply;
  logic              prev_mark_ok;
  logic [7:0]        prefix0;
  logic [7:0]        prefix1;
  logic [63:0][7:0]  joined;
  logic [63:0]       joined_user;
  logic [31:0]       held_marks;

  assign insert_pos = {1'b0, acc_count} + {1'b0, dec_a};
  assign mark_index = acc_count + dec_mark_rel;
  assign prev_mark_ok = dec_mark_prev & (acc_count != 6'd0) & acc_open;
  assign mark_apply = s2_take & (dec_mark | prev_mark_ok);
  assign prefix0 = {dec_two, dec_len[6:0]};
  assign prefix1 = {1'b0, dec_len[13:7]};

  for (genvar j = 0; j < 64; j++) begin : g_join
    logic       below_insert;
    logic       at_insert;
    logic       at_second;
    logic [7:0] shifted_one;
    logic [7:0] shifted_two;
    logic       held_user;

    assign below_insert = ~dec_ins | (j < insert_pos);
    assign at_insert = j == insert_pos;
    assign at_second = dec_two & (j == insert_pos + 7'd1);
    assign shifted_one = rotated[(j + 63) % 64];
    assign shifted_two = rotated[(j + 62) % 64];

    if (j < 32) begin : g_held
      logic below_acc;

      assign below_acc = j < acc_count;
      assign held_user = below_acc & acc_user[j];
      assign held_marks[j] = held_user;

      always_comb begin
        if (below_acc) begin
          joined[j] = acc_data[j];
        end else if (below_insert) begin
          joined[j] = rotated[j];
        end else if (at_insert) begin
          joined[j] = prefix0;
        end else if (at_second) begin
          joined[j] = prefix1;
        end else if (dec_two) begin
          joined[j] = shifted_two;
        end else begin
          joined[j] = shifted_one;
        end
      end
    end else begin : g_fresh
      assign held_user = 1'b0;

      always_comb begin
        if (below_insert) begin
          joined[j] = rotated[j];
        end else if (at_insert) begin
          joined[j] = prefix0;
        end else if (at_second) begin
          joined[j] = prefix1;
        end else if (dec_two) begin
          joined[j] = shifted_two;
        end else begin
          joined[j] = shifted_one;
        end
      end
    end

    assign joined_user[j] = held_user | (mark_apply & (mark_index == j));
  end

  // S2 beat decision
  logic [6:0] total;
  logic       acc_has;
  logic       need_zero;
  logic       ends_here;
  logic       acc_marked;
  logic       idle_flush;
  logic       flush_req;
  logic       emit;
  logic [5:0] emit_count;
  logic       emit_last;
  logic       emit_cut;
  logic       take_high;
  logic [5:0] acc_count_next;
  logic       acc_open_next;
  logic       zero_pending_next;
  logic       zero_cut_next;
  logic       cut_pending_next;

  assign total = {1'b0, acc_count} + {1'b0, dec_c};
  assign acc_has = acc_count != 6'd0;
  assign need_zero = dec_mark_prev & ~prev_mark_ok;
  assign ends_here = dec_mark_end | prev_mark_ok;
  assign acc_marked = |held_marks;

  // Held bytes that contain a record end leave as soon as S1 brings nothing, even when they
  // run on into the next record. That record can stop at an open prefix slot or at the written
  // position for as long as its input stays open, and the end mark must not wait for it.
  assign idle_flush = (dec_c == 6'd0) & ~dec_mark_prev & acc_marked;
  assign flush_req = (ends_here & (dec_flush | dec_cut)) | idle_flush;

  always_comb begin
    emit = 1'b0;
    emit_count = 6'd0;
    emit_last = 1'b0;
    emit_cut = 1'b0;
    take_high = 1'b0;
    acc_count_next = acc_count;
    acc_open_next = acc_open;
    zero_pending_next = zero_pending;
    zero_cut_next = zero_cut;
    cut_pending_next = cut_pending;
    if (out_blocked) begin
      acc_count_next = acc_count;
    end else if (zero_pending) begin
      emit = 1'b1;
      emit_last = 1'b1;
      emit_cut = zero_cut;
      zero_pending_next = 1'b0;
    end else if (cut_pending) begin
      emit = 1'b1;
      emit_count = acc_count;
      emit_last = 1'b1;
      emit_cut = 1'b1;
      acc_count_next = 6'd0;
      cut_pending_next = 1'b0;
    end else if (need_zero) begin
      // The record has no byte left to mark: send what is held, then an empty beat
      emit = 1'b1;
      emit_last = 1'b1;
      if (acc_has) begin
        emit_count = acc_count;
        zero_pending_next = 1'b1;
        zero_cut_next = dec_cut;
      end else begin
        emit_cut = dec_cut;
      end
      acc_count_next = 6'd0;
    end else if (flush_req && (total <= 7'd32)) begin
      emit = 1'b1;
      emit_count = total[5:0];
      emit_last = 1'b1;
      emit_cut = dec_cut;
      acc_count_next = 6'd0;
    end else if (total >= 7'd32) begin
      emit = 1'b1;
      emit_count = 6'd32;
      take_high = 1'b1;
      acc_count_next = total[5:0] - 6'd32;
      cut_pending_next = flush_req & dec_cut;
    end else begin
      acc_count_next = total[5:0];
    end
    if (s2_take) begin
      if (dec_c != 6'd0) begin
        acc_open_next = ~dec_mark_end;
      end else begin
        acc_open_next = acc_open & ~prev_mark_ok;
      end
    end
  end

  // S2 held bytes
  logic acc_clk;
  logic acc_data_clk;

  ser_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (~out_blocked | rst),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (rst) begin
      acc_count <= '0;
      acc_user <= '0;
      acc_open <= 1'b0;
      zero_pending <= 1'b0;
      zero_cut <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      acc_count <= acc_count_next;
      acc_user <= take_high ? joined_user[63:32] : joined_user[31:0];
      acc_open <= acc_open_next;
      zero_pending <= zero_pending_next;
      zero_cut <= zero_cut_next;
      cut_pending <= cut_pending_next;
    end
  end

  // Held data is qualified by acc_count and needs no reset
  ser_clock_gate u_acc_data_gate (
    .clk       (clk),
    .enable    (s2_take),
    .scan_en   (scan_en),
    .gated_clk (acc_data_clk)
  );

  always_ff @(posedge acc_data_clk) begin
    acc_data <= take_high ? joined[63:32] : joined[31:0];
  end

  // Output beat register
  logic [31:0] keep_next;
  logic        out_clk;
  logic        out_data_clk;

  for (genvar j = 0; j < 32; j++) begin : g_keep
    assign keep_next[j] = j < emit_count;
  end

  ser_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (emit | o_ready | rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      o_keep <= '0;
      o_user <= '0;
      o_last <= 1'b0;
    end else begin
      o_valid <= emit;
      o_keep <= keep_next;
      o_user <= {emit_cut, joined_user[31:0] & keep_next};
      o_last <= emit_last;
    end
  end

  // Beat data is qualified by o_keep and needs no reset
  ser_clock_gate u_out_data_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    o_data <= joined[31:0];
  end

endmodule
