`timescale 1ns/1ps

// Reference model, record generator helpers and scoreboard types of the Gaeta-SER testbench
package gaeta_ser_tb_pkg;

  localparam int MAX_LANES = 8;

  // The design's default lane count; the bench never overrides it and drives MAX_LANES wide
  localparam int DUT_LANES = 6;
  localparam int LEVELS = 17;
  localparam int SIZE_LIMIT = 16384;

  // Error causes, also the STATUS bit numbers
  localparam int CAUSE_LEVEL = 0;
  localparam int CAUSE_WTYPE = 1;
  localparam int CAUSE_DEPTH = 2;
  localparam int CAUSE_SIZE = 3;
  localparam int CAUSE_RING = 4;
  localparam int CAUSE_SLOT = 5;

  // One expected output byte: a beat that may see either descriptor state carries both values
  typedef struct packed {
    logic [15:0] grp;
    logic [7:0]  alt;
    logic [7:0]  val;
  } exp_byte_t;

  typedef struct packed {
    logic [MAX_LANES*64-1:0] data;
    logic [MAX_LANES*16-1:0] user;
    logic                    last;
    logic [3:0]              force_cause;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [15:0] user;
  } lane_t;

  // xorshift generator, so runs repeat on any simulator
  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      longint unsigned x;
      if (n <= 0)
        return 0;
      x = next();
      return int'(x % longint'(n));
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class exp_record;
    exp_byte_t bytes[$];
    bit cut;
    int id;
  endclass

  function automatic void put_varint(ref logic [7:0] out[$], input logic [63:0] value);
    logic [63:0] x;
    logic [7:0] b;
    x = value;
    do begin
      b = {1'b0, x[6:0]};
      x = x >> 7;
      if (x != 0)
        b[7] = 1'b1;
      out.push_back(b);
    end while (x != 0);
  endfunction

  function automatic int varint_len(logic [63:0] value);
    int n;
    logic [63:0] x;
    n = 1;
    x = value >> 7;
    while (x != 0) begin
      n++;
      x = x >> 7;
    end
    return n;
  endfunction

  function automatic logic [13:0] desc_tag(logic [31:0] d);
    return {d[10:0], d[14:12]};
  endfunction

  function automatic int tag_len(logic [31:0] d);
    return (desc_tag(d) < 14'd128) ? 1 : 2;
  endfunction

  function automatic bit wtype_valid(logic [2:0] w);
    return (w == 3'd0) || (w == 3'd1) || (w == 3'd2) || (w == 3'd5);
  endfunction

  function automatic logic [63:0] zigzag(logic [63:0] x);
    return (x << 1) ^ {64{x[63]}};
  endfunction

  function automatic logic [63:0] unzigzag(logic [63:0] v);
    return (v >> 1) ^ {64{v[0]}};
  endfunction

  function automatic void encode_field(ref logic [7:0] out[$], input logic [31:0] d, input logic [63:0] x);
    put_varint(out, {50'd0, desc_tag(d)});
    case (d[14:12])
      3'd0: put_varint(out, d[15] ? zigzag(x) : x);
      3'd1: for (int i = 0; i < 8; i++) out.push_back(x[8*i +: 8]);
      3'd5: for (int i = 0; i < 4; i++) out.push_back(x[8*i +: 8]);
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] mkdesc(int field, int wtype, bit zz, int depth);
    logic [31:0] d;
    d = 32'd0;
    d[10:0] = field[10:0];
    d[14:12] = wtype[2:0];
    d[15] = zz;
    d[20:16] = depth[4:0];
    return d;
  endfunction

  localparam logic [31:0] DESC_MASK = 32'h001F_F7FF;
  localparam logic [31:0] DESC_RESET = 32'h0000_7000;

  // Stream model: takes accepted beats in order and predicts every output record
  class ser_model;
    int lanes;
    logic [31:0] desc[32];
    logic [31:0] desc_new[32];
    bit alt_active;
    int grp_next;
    int depth;
    // the open levels' bytes, outermost first; level k starts at level_start[k]
    exp_byte_t stack_bytes[$];
    int level_start[LEVELS + 1];
    bit dropping;
    exp_record out_q[$];
    longint beats_in;
    longint records;
    longint cuts;
    logic [5:0] status;
    int rec_id;
    // ring write position; unknown after a forced cause, whose writes the bench does not predict
    longint ring_pos;
    bit ring_pos_known;
    int last_cause;
    bit setup_error;
    // Ring and slot rules, taken with an output that always runs again: the outermost open prefix's
    // ring position and slot, the slots allocated so far, and where the current step's bytes begin
    longint outer_pos;
    longint outer_slot;
    longint slot_alloc;
    longint step_from;
    longint last_step_from;
    bit ring_unsure;

    // coverage of the random runs
    bit len_seen[71];
    int max_depth;
    int prefix2;
    int replaces;
    int nulls;
    int cause_seen[6];

    function new(int lanes_in);
      lanes = lanes_in;
      rec_id = 0;
      grp_next = 0;
      setup_error = 0;
      for (int i = 0; i <= 70; i++)
        len_seen[i] = 0;
      max_depth = 0;
      prefix2 = 0;
      replaces = 0;
      nulls = 0;
      for (int i = 0; i < 6; i++)
        cause_seen[i] = 0;
      reset();
      ring_unsure = 0;
    endfunction

    function void reset();
      for (int n = 0; n < 32; n++) begin
        desc[n] = DESC_RESET;
        desc_new[n] = DESC_RESET;
      end
      alt_active = 0;
      depth = 0;
      stack_bytes.delete();
      level_start[0] = 0;
      dropping = 0;
      out_q.delete();
      beats_in = 0;
      records = 0;
      cuts = 0;
      status = 6'd0;
      ring_pos = 0;
      ring_pos_known = 1;
      last_cause = -1;
      outer_pos = 0;
      outer_slot = 0;
      slot_alloc = 0;
      step_from = 0;
      last_step_from = 0;
    endfunction

    function void end_record(bit cut_flag);
      exp_record r;
      r = new();
      for (int i = 0; i < ((depth > 0) ? level_start[1] : stack_bytes.size()); i++)
        r.bytes.push_back(stack_bytes[i]);
      r.cut = cut_flag;
      r.id = rec_id;
      rec_id++;
      out_q.push_back(r);
      records++;
      if (cut_flag)
        cuts++;
      if (r.bytes.size() <= 70 && (!cut_flag || r.bytes.size() == 1))
        len_seen[r.bytes.size()] = 1;
      depth = 0;
      stack_bytes.delete();
    endfunction

    function void cut(int cause, bit last);
      status[cause] = 1'b1;
      last_cause = cause;
      cause_seen[cause]++;
      end_record(1);
      dropping = !last;
    endfunction

    // Bytes of the record still being received that can no longer change: everything ahead
    // of the oldest open prefix position
    function int open_final_len();
      return (depth > 0) ? level_start[1] : stack_bytes.size();
    endfunction

    function int level_size(int k);
      return (k < depth) ? level_start[k + 1] - level_start[k] : stack_bytes.size() - level_start[k];
    endfunction

    function bit close_scope();
      int n;
      logic [7:0] pfx[$];
      pfx.delete();
      n = level_size(depth);
      put_varint(pfx, 64'(n));
      if (pfx.size() == 2)
        prefix2++;
      for (int i = pfx.size() - 1; i >= 0; i--)
        stack_bytes.insert(level_start[depth], {16'd0, pfx[i], pfx[i]});
      depth--;
      return 1;
    endfunction

    // An error step writes nothing: with no scope open, the bytes since the beat's previous
    // event are dropped along with it
    function void cut_step(int cause, bit last, int event_mark);
      ring_pos -= stack_bytes.size() - event_mark;
      if (depth == 0)
        while (stack_bytes.size() > event_mark)
          void'(stack_bytes.pop_back());
      cut(cause, last);
    endfunction

    // A step of bytes overflows the ring when its newest byte lies 512 or more lines past the line
    // of the outermost open prefix. Called with the scope state from before the step's event, so
    // bytes behind the close of the outermost submessage are never counted.
    function bit ring_overflows();
      if (depth == 0 || ring_pos == step_from)
        return 0;
      if (!ring_pos_known && ring_pos - outer_pos > 16353)
        ring_unsure = 1;
      return ((ring_pos - 1) >> 5) - (outer_pos >> 5) >= 512;
    endfunction

    // Ends the current step at an event
    function void end_step();
      last_step_from = step_from;
      step_from = ring_pos;
    endfunction

    function void ring_cut(bit last, longint restart);
      ring_pos = restart;
      cut(CAUSE_RING, last);
    endfunction

    function void process_beat(beat_t b);
      int grp;
      int event_mark;
      beats_in++;
      if (dropping) begin
        if (b.last)
          dropping = 0;
        return;
      end
      if (b.force_cause != 4'd0) begin
        ring_pos_known = 0;
        cut(int'(b.force_cause) - 1, b.last);
        return;
      end
      grp = 0;
      if (alt_active) begin
        grp_next++;
        grp = grp_next;
      end
      event_mark = stack_bytes.size();
      step_from = ring_pos;
      last_step_from = ring_pos;
      for (int k = 0; k < lanes; k++) begin
        logic [15:0] u;
        logic [4:0] col;
        logic [4:0] rep;
        logic [4:0] def;
        logic [4:0] c;
        logic [2:0] wt;
        logic [31:0] d;
        logic [63:0] x;
        logic [7:0] va[$];
        logic [7:0] vb[$];
        int closes;
        va.delete();
        vb.delete();
        u = b.user[16*k +: 16];
        if (!u[15])
          continue;
        col = u[4:0];
        rep = u[9:5];
        def = u[14:10];
        if (rep > 5'd16 || def > 5'd17) begin
          cut_step(CAUSE_LEVEL, b.last, event_mark);
          return;
        end
        d = desc[col];
        c = d[20:16];
        wt = d[14:12];
        closes = 0;
        while (depth > int'(rep)) begin
          bit replace;
          closes++;
          if (ring_overflows()) begin
            ring_cut(b.last, step_from);
            return;
          end
          if (level_size(depth) >= SIZE_LIMIT) begin
            cut(CAUSE_SIZE, b.last);
            return;
          end
          void'(close_scope());
          event_mark = stack_bytes.size();
          // the parent is the innermost scope after a close step, unless the lane opens again
          replace = (depth == int'(rep)) && def > c && depth == int'(c) && wt == 3'd2 && c != 5'd16;
          // a replace is one step with the open that follows, unless the slots are full and the
          // close goes alone
          if (!replace || (depth > 0 && slot_alloc - outer_slot >= 128))
            end_step();
          if (!replace && depth > 0 && level_size(depth) >= SIZE_LIMIT) begin
            cut(CAUSE_SIZE, b.last);
            return;
          end
        end
        if (def <= c) begin
          nulls++;
          continue;
        end
        if (depth != int'(c)) begin
          cut_step(CAUSE_LEVEL, b.last, event_mark);
          return;
        end
        if (!wtype_valid(wt)) begin
          cut_step(CAUSE_WTYPE, b.last, event_mark);
          return;
        end
        if (wt == 3'd2 && c == 5'd16) begin
          cut_step(CAUSE_DEPTH, b.last, event_mark);
          return;
        end
        x = b.data[64*k +: 64];
        encode_field(va, d, x);
        if (grp != 0)
          encode_field(vb, desc_new[col], x);
        else
          vb = va;
        if (va.size() != vb.size())
          setup_error = 1;
        foreach (va[i])
          stack_bytes.push_back({(va[i] != vb[i]) ? grp[15:0] : 16'd0, vb[i], va[i]});
        ring_pos += va.size();
        if (wt == 3'd2) begin
          if (ring_overflows()) begin
            ring_cut(b.last, step_from);
            return;
          end
          // 128 slots in use with the outermost one open
          if (depth > 0 && slot_alloc - outer_slot >= 128) begin
            ring_pos = step_from;
            cut(CAUSE_SLOT, b.last);
            return;
          end
          if (depth == 0) begin
            outer_pos = ring_pos;
            outer_slot = slot_alloc;
          end
          slot_alloc++;
          end_step();
          depth++;
          level_start[depth] = stack_bytes.size();
          event_mark = stack_bytes.size();
          if (closes > 0)
            replaces++;
          if (depth > max_depth)
            max_depth = depth;
        end
      end
      // the last step of the beat holds the bytes after its event; with TLAST they are the first
      // close's step instead
      if (ring_overflows()) begin
        ring_cut(b.last, b.last ? step_from : last_step_from);
        return;
      end
      if (depth > 0 && level_size(depth) >= SIZE_LIMIT) begin
        cut(CAUSE_SIZE, b.last);
        return;
      end
      if (b.last) begin
        while (depth > 0) begin
          if (ring_overflows()) begin
            ring_cut(1'b1, step_from);
            return;
          end
          if (level_size(depth) >= SIZE_LIMIT) begin
            cut(CAUSE_SIZE, 1'b1);
            return;
          end
          void'(close_scope());
          end_step();
          if (depth > 0 && level_size(depth) >= SIZE_LIMIT) begin
            cut(CAUSE_SIZE, 1'b1);
            return;
          end
        end
        end_record(0);
      end
    endfunction
  endclass

endpackage

module gaeta_ser_tb;
  import gaeta_ser_tb_pkg::*;

  // Clocks, resets and ports

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [MAX_LANES*64-1:0] s_axis_tdata = '0;
  logic [MAX_LANES*16-1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;

  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [32:0] m_axis_tuser;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = 12'd0;
  logic [1:0] ahb_trans = 2'd0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = 3'd0;
  logic [3:0] ahb_prot = 4'b0011;
  logic ahb_mastlock = 1'b0;
  wire ahb_ready;
  logic [31:0] ahb_wdata = 32'd0;
  wire ahb_readyout;
  wire ahb_resp;
  wire [31:0] ahb_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  gaeta_ser dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_mastlock  (ahb_mastlock),
    .ahb_ready     (ahb_ready),
    .ahb_wdata     (ahb_wdata),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Register map

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_SCRATCH = 12'h008;
  localparam logic [11:0] A_STATE = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_DESC = 12'h100;
  localparam logic [11:0] A_COUNT = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h4753_4552;
  localparam real HCLK_PERIOD = 2.5;

  // Bench state

  int lanes = MAX_LANES;
  string test_name = "directed";
  int seed = 1;
  real clk_period = 0.909;
  real rst_min_ns = 14.6;
  bit bench_ready = 1'b0;
  bit checks_on = 1'b0;
  int err_count = 0;
  longint cycle = 0;

  ser_model model;
  rng gen_rng;
  rng drv_rng;
  rng sink_rng;
  rng misc_rng;

  // At most 40 errors are printed for each case (see case_start)
  int err_printed = 0;

  function automatic void fail(string msg);
    err_count++;
    err_printed++;
    if (err_printed <= 40)
      $display("[%0.3f ns cyc %0d] ERROR: %s", $realtime, cycle, msg);
    if (err_printed == 40)
      $display("further errors of this case are not printed");
  endfunction

  function automatic void case_start(string msg);
    err_printed = 0;
    $display("[%0.3f ns cyc %0d] %s", $realtime, cycle, msg);
  endfunction

  function automatic void note(string msg);
    $display("[%0.3f ns cyc %0d] %s", $realtime, cycle, msg);
  endfunction

  // Clocks: clk from +period_ns, hclk at 2.5 ns with an unrelated phase

  int clk_period_ps = 909;
  int clk_high_ps = 455;
  int clk_low_ps = 454;

  initial begin : clk_gen
    real half_high;
    real half_low;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    clk_high_ps = (clk_period_ps + 1) / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    half_high = real'(clk_high_ps) / 1000.0;
    half_low = real'(clk_low_ps) / 1000.0;
    clk = 1'b0;
    forever begin
      #(half_low);
      clk = 1'b1;
      #(half_high);
      clk = 1'b0;
    end
  end

  initial begin : hclk_gen
    hclk = 1'b0;
    #(0.777);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stream input driver

  beat_t in_q[$];
  beat_t cur_beat;
  bit cur_valid = 1'b0;
  int valid_pct = 100;
  longint last_accept_cycle = 0;
  longint last_tlast_cycle = 0;
  int tready_low_while_valid = 0;

  // +trace_record=N prints every beat taken for record N, with the model's depth after it
  int trace_record = -1;

  function automatic void trace_beat(beat_t b);
    string t;
    t = "";
    for (int k = 0; k < lanes; k++) begin
      logic [15:0] u;
      u = b.user[16*k +: 16];
      if (u[15])
        t = {t, $sformatf(" [col %0d r %0d d %0d x %0h]", u[4:0], u[9:5], u[14:10], b.data[64*k +: 64])};
      else
        t = {t, " [-]"};
    end
    $display("[%0.3f ns cyc %0d] trace: record %0d depth %0d last %0d force %0d:%s", $realtime, cycle, model.rec_id,
             model.depth, b.last, b.force_cause, t);
  endfunction

  always @(posedge clk) begin : stream_driver
    if (bench_ready) begin
      if (rst_n && s_axis_tvalid && s_axis_tready && cur_valid) begin
        if (trace_record == model.rec_id)
          trace_beat(cur_beat);
        model.process_beat(cur_beat);
        last_accept_cycle = cycle;
        if (cur_beat.last)
          last_tlast_cycle = cycle;
        cur_valid = 1'b0;
      end
      if (rst_n && s_axis_tvalid && !s_axis_tready)
        tready_low_while_valid++;
      if (!cur_valid && in_q.size() > 0 && drv_rng.chance(valid_pct)) begin
        cur_beat = in_q.pop_front();
        cur_valid = 1'b1;
      end
      s_axis_tvalid <= cur_valid;
      if (cur_valid) begin
        s_axis_tdata <= cur_beat.data;
        s_axis_tuser <= cur_beat.user;
        s_axis_tlast <= cur_beat.last;
      end else begin
        s_axis_tdata <= {drv_rng.next(), drv_rng.next(), drv_rng.next(), drv_rng.next(),
                         drv_rng.next(), drv_rng.next(), drv_rng.next(), drv_rng.next()};
        s_axis_tuser <= {drv_rng.next(), drv_rng.next()};
        s_axis_tlast <= drv_rng.chance(50);
      end
    end
  end

  function automatic bit input_idle();
    return in_q.size() == 0 && !cur_valid;
  endfunction

  // Stream output sink

  int ready_pct = 100;

  always @(posedge clk) begin : stream_sink
    if (bench_ready)
      m_axis_tready <= sink_rng.chance(ready_pct);
  end

  // Scoreboard

  int sb_pos = 0;
  longint sb_bytes = 0;
  longint sb_records = 0;
  longint sb_cuts = 0;
  longint sb_beats = 0;
  longint sb_zero_beats = 0;
  longint sb_end_cycle = 0;
  int sb_choice[int];
  bit sb_new_seen = 1'b0;
  longint window_bytes = 0;
  bit window_on = 1'b0;
  int window_short = 0;

  function automatic void sb_reset();
    sb_pos = 0;
    sb_bytes = 0;
    sb_records = 0;
    sb_cuts = 0;
    sb_choice.delete();
    sb_new_seen = 1'b0;
  endfunction

  function automatic int outstanding_bytes();
    int n;
    n = 0;
    foreach (model.out_q[i])
      n += model.out_q[i].bytes.size();
    return n - sb_pos;
  endfunction

  function automatic string rec_text(exp_record r, int from, int count);
    string s;
    s = "";
    for (int i = from; i < r.bytes.size() && i < from + count; i++)
      s = {s, $sformatf(" %02x", r.bytes[i].val)};
    return s;
  endfunction

  function automatic void sb_end_record(bit cut_seen);
    exp_record r;
    r = model.out_q.pop_front();
    if (cut_seen != r.cut)
      fail($sformatf("record %0d: cut flag %0d, expected %0d", r.id, cut_seen, r.cut));
    sb_records++;
    if (cut_seen)
      sb_cuts++;
    sb_pos = 0;
    sb_end_cycle = cycle;
  endfunction

  function automatic void sb_check_byte(logic [7:0] got, int lane_index);
    exp_record r;
    exp_byte_t e;
    int choice;
    int from;
    if (model.out_q.size() > 0) begin
      r = model.out_q[0];
      e = r.bytes[sb_pos];
      from = sb_pos;
    end else begin
      // a record still arriving: only bytes ahead of its oldest open prefix are final
      r = new();
      r.id = model.rec_id;
      for (int i = sb_pos; i < model.open_final_len() && i < sb_pos + 12; i++)
        r.bytes.push_back(model.stack_bytes[i]);
      e = model.stack_bytes[sb_pos];
      from = 0;
    end
    if (e.grp == 16'd0) begin
      if (got != e.val)
        fail($sformatf("record %0d byte %0d (beat byte %0d): got %02x, expected %02x; expected from there:%s",
                       r.id, sb_pos, lane_index, got, e.val, rec_text(r, from, 12)));
    end else begin
      if (got == e.val)
        choice = 0;
      else if (got == e.alt)
        choice = 1;
      else begin
        choice = -1;
        fail($sformatf("record %0d byte %0d: got %02x, expected %02x (old entry) or %02x (new entry)",
                       r.id, sb_pos, got, e.val, e.alt));
      end
      if (choice >= 0) begin
        if (sb_choice.exists(int'(e.grp))) begin
          if (sb_choice[int'(e.grp)] != choice)
            fail($sformatf("record %0d byte %0d: one beat mixes the old and the new descriptor", r.id, sb_pos));
        end else begin
          if (choice == 0 && sb_new_seen)
            fail($sformatf("record %0d byte %0d: a later beat went back to the old descriptor", r.id, sb_pos));
          sb_choice[int'(e.grp)] = choice;
          if (choice == 1)
            sb_new_seen = 1'b1;
        end
      end
    end
  endfunction

  task automatic sb_beat(logic [255:0] data, logic [31:0] keep, logic last, logic [32:0] user);
    int n;
    int last_mark;
    logic [31:0] marks;
    n = 0;
    while (n < 32 && keep[n])
      n++;
    sb_beats++;
    if (n < 32 && (keep >> n) != 32'd0)
      fail($sformatf("TKEEP %08x is not contiguous from byte 0", keep));
    if (n < 32 && !last)
      fail($sformatf("partial TKEEP %08x without TLAST", keep));
    marks = user[31:0];
    if ((marks & ~keep) != 32'd0)
      fail($sformatf("TUSER end mark %08x on a byte that TKEEP %08x drops", marks, keep));
    if (user[32] && !last)
      fail("TUSER[32] without TLAST");
    if (last && n > 0 && marks == 32'd0)
      fail("TLAST on a beat that ends no record");
    last_mark = -1;
    for (int i = 0; i < 32; i++)
      if (marks[i] && keep[i])
        last_mark = i;
    if (user[32] && n > 0 && last_mark != n - 1)
      fail($sformatf("cut flag set, but the beat's last byte %0d is not a record end", n - 1));
    for (int i = 0; i < n; i++) begin
      if (model.out_q.size() == 0) begin
        if (sb_pos >= model.open_final_len()) begin
          fail($sformatf("output byte %02x ahead of the input: record %0d has %0d final bytes so far",
                         data[8*i +: 8], model.rec_id, model.open_final_len()));
          continue;
        end
        if (marks[i])
          fail($sformatf("record %0d: end mark after byte %0d while the record is still arriving (%0d final bytes so far, depth %0d)",
                         model.rec_id, sb_pos, model.open_final_len(), model.depth));
        sb_check_byte(data[8*i +: 8], i);
        sb_pos++;
        sb_bytes++;
        if (window_on)
          window_bytes++;
        continue;
      end
      if (sb_pos >= model.out_q[0].bytes.size()) begin
        fail($sformatf("record %0d: byte %02x past its last byte, but no end mark yet",
                       model.out_q[0].id, data[8*i +: 8]));
        continue;
      end
      sb_check_byte(data[8*i +: 8], i);
      sb_pos++;
      sb_bytes++;
      if (window_on)
        window_bytes++;
      if (marks[i]) begin
        if (sb_pos != model.out_q[0].bytes.size()) begin
          fail($sformatf("record %0d: end mark after byte %0d, the record has %0d bytes",
                         model.out_q[0].id, sb_pos, model.out_q[0].bytes.size()));
          sb_pos = model.out_q[0].bytes.size();
        end
        sb_end_record((i == last_mark) ? user[32] : 1'b0);
      end
    end
    if (n == 0) begin
      sb_zero_beats++;
      if (!last)
        fail("zero TKEEP beat without TLAST");
      else if (model.out_q.size() == 0)
        fail("zero TKEEP end indication with no record outstanding");
      else if (sb_pos != model.out_q[0].bytes.size())
        fail($sformatf("record %0d: zero TKEEP end indication after %0d of %0d bytes",
                       model.out_q[0].id, sb_pos, model.out_q[0].bytes.size()));
      else
        sb_end_record(user[32]);
    end
  endtask

  // Output monitor, stability and reset checks

  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit prev_stall = 1'b0;
  logic [255:0] prev_data;
  logic [31:0] prev_keep;
  logic prev_last;
  logic [32:0] prev_user;

  function automatic logic [255:0] kept_data(logic [255:0] data, logic [31:0] keep);
    logic [255:0] out;
    for (int i = 0; i < 32; i++)
      out[8*i +: 8] = keep[i] ? data[8*i +: 8] : 8'd0;
    return out;
  endfunction

  // The clk domain enters reset at the second rising edge of clk after rst_n falls, so the
  // handshake outputs are checked from the third edge on, which samples their values after the
  // second
  always @(posedge clk) begin : output_monitor
    if (bench_ready) begin
      if (!rst_n) begin
        rst_low_edges++;
        if (checks_on && rst_low_edges >= 3) begin
          if (s_axis_tready)
            fail("s_axis_tready high while the clk domain is in reset");
          if (m_axis_tvalid)
            fail("m_axis_tvalid high while the clk domain is in reset");
        end
        rst_high_edges = 0;
        prev_stall = 1'b0;
      end else begin
        rst_high_edges++;
        if (checks_on && rst_high_edges == 1 && rst_low_edges >= 2) begin
          if (s_axis_tready)
            fail("s_axis_tready high in the first cycle after rst_n rises");
          if (m_axis_tvalid)
            fail("m_axis_tvalid high in the first cycle after rst_n rises");
        end
        if (rst_high_edges > 1)
          rst_low_edges = 0;
        if (checks_on) begin
          if (prev_stall) begin
            if (!m_axis_tvalid)
              fail("m_axis_tvalid fell before the beat was taken");
            else if (m_axis_tkeep != prev_keep || m_axis_tlast != prev_last || m_axis_tuser != prev_user ||
                     kept_data(m_axis_tdata, m_axis_tkeep) != kept_data(prev_data, prev_keep))
              fail("m_axis beat changed while m_axis_tready was low");
          end
          if (m_axis_tvalid && m_axis_tready)
            sb_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser);
          if (window_on && !(m_axis_tvalid && m_axis_tready && m_axis_tkeep == 32'hFFFF_FFFF)) begin
            window_short++;
            if (window_short <= 8)
              note($sformatf("short output cycle in the measured window: tvalid %0d tready %0d tkeep %08x, s_axis_tready %0d, %0d beats taken, %0d records out",
                             m_axis_tvalid, m_axis_tready, m_axis_tkeep, s_axis_tready, model.beats_in, sb_records));
          end
          prev_stall = m_axis_tvalid && !m_axis_tready;
          prev_data = m_axis_tdata;
          prev_keep = m_axis_tkeep;
          prev_last = m_axis_tlast;
          prev_user = m_axis_tuser;
        end
      end
    end
  end

  // Handshake outputs change only at rising edges of clk, also when rst_n falls (test mode takes
  // the reset straight from the pin and is left out)

  bit edge_watch = 1'b0;

  // The cast rounds to the nearest ps
  function automatic longint sim_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint since_clk_rise(longint t);
    longint phase;
    phase = (t - longint'(clk_low_ps)) % longint'(clk_period_ps);
    if (phase < 0)
      phase += clk_period_ps;
    return phase;
  endfunction

  always @(s_axis_tready or m_axis_tvalid) begin : handshake_edges
    if (edge_watch && checks_on && !test_mode && since_clk_rise(sim_ps()) != 0)
      fail($sformatf("s_axis_tready %0d, m_axis_tvalid %0d changed %0d ps after a rising clk edge, rst_n %0d",
                     s_axis_tready, m_axis_tvalid, since_clk_rise(sim_ps()), rst_n));
  end

  // AHB-Lite master with a second, idle slave behind the same HREADY

  typedef struct {
    int id;
    logic [11:0] addr;
    bit write;
    logic [2:0] size;
    logic [1:0] trans;
    bit sel;
    logic [31:0] wdata;
    int foreign_waits;
  } ahb_req_t;

  ahb_req_t ahb_pending[$];
  bit ap_valid = 1'b0;
  ahb_req_t ap_req;
  bit dp_valid = 1'b0;
  ahb_req_t dp_req;
  bit dp_err_first = 1'b0;
  int dp_waits = 0;
  int foreign_left = 0;
  logic foreign_phase = 1'b0;
  logic foreign_ready = 1'b1;
  int ahb_next_id = 1;
  bit ahb_done[int];
  logic [31:0] ahb_res_rdata[int];
  bit ahb_res_err[int];
  bit ahb_res_abort[int];
  int ahb_res_waits[int];
  longint hclk_count = 0;
  bit ahb_last_write = 1'b0;

  assign ahb_ready = foreign_phase ? foreign_ready : ahb_readyout;

  function automatic void ahb_finish(ahb_req_t r, logic [31:0] rdata, bit err, bit aborted, int waits);
    ahb_done[r.id] = 1'b1;
    ahb_res_rdata[r.id] = rdata;
    ahb_res_err[r.id] = err;
    ahb_res_abort[r.id] = aborted;
    ahb_res_waits[r.id] = waits;
  endfunction

  always @(posedge hclk) begin : ahb_master
    logic ready_now;
    hclk_count++;
    ready_now = ahb_ready;
    if (bench_ready) begin
      if (!hresetn) begin
        if (dp_valid)
          ahb_finish(dp_req, 32'd0, 1'b0, 1'b1, dp_waits);
        if (ap_valid)
          ahb_finish(ap_req, 32'd0, 1'b0, 1'b1, 0);
        while (ahb_pending.size() > 0)
          ahb_finish(ahb_pending.pop_front(), 32'd0, 1'b0, 1'b1, 0);
        dp_valid = 1'b0;
        ap_valid = 1'b0;
        ahb_sel <= 1'b0;
        ahb_trans <= 2'd0;
        foreign_phase <= 1'b0;
        foreign_ready <= 1'b1;
      end else begin
        if (dp_valid) begin
          if (ready_now) begin
            if (dp_req.sel && dp_req.trans[1]) begin
              if (checks_on && ahb_resp && !dp_err_first)
                fail($sformatf("AHB %s %03x: ERROR response without its first cycle",
                               dp_req.write ? "write" : "read", dp_req.addr));
              if (checks_on && !ahb_resp && dp_err_first)
                fail("AHB ERROR first cycle followed by an OKAY completion");
              ahb_finish(dp_req, ahb_rdata, ahb_resp, 1'b0, dp_waits);
            end else if (dp_req.sel) begin
              if (checks_on && ahb_resp)
                fail("AHB IDLE transfer got an ERROR response");
              ahb_finish(dp_req, 32'd0, ahb_resp, 1'b0, dp_waits);
            end else begin
              ahb_finish(dp_req, 32'd0, 1'b0, 1'b0, dp_waits);
            end
            dp_valid = 1'b0;
          end else begin
            dp_waits++;
            if (dp_req.sel) begin
              if (checks_on && dp_err_first && !ahb_resp)
                fail("AHB ERROR first cycle not followed by the second");
              if (checks_on && !dp_req.trans[1])
                fail("AHB wait state on an IDLE transfer");
              dp_err_first = ahb_resp;
            end else begin
              foreign_left--;
              if (foreign_left <= 0)
                foreign_ready <= 1'b1;
            end
          end
        end
        if (ready_now) begin
          if (ap_valid) begin
            dp_req = ap_req;
            dp_valid = 1'b1;
            dp_err_first = 1'b0;
            dp_waits = 0;
            ap_valid = 1'b0;
            ahb_wdata <= dp_req.write ? dp_req.wdata : misc_rng.next();
            foreign_phase <= !dp_req.sel;
            foreign_left = dp_req.foreign_waits;
            foreign_ready <= dp_req.sel || dp_req.foreign_waits == 0;
          end else begin
            foreign_phase <= 1'b0;
            foreign_ready <= 1'b1;
          end
          if (ahb_pending.size() > 0) begin
            ap_req = ahb_pending.pop_front();
            ap_valid = 1'b1;
            ahb_sel <= ap_req.sel;
            ahb_addr <= ap_req.addr;
            ahb_trans <= ap_req.trans;
            ahb_write <= ap_req.write;
            ahb_size <= ap_req.size;
          end else begin
            ahb_sel <= 1'b0;
            ahb_trans <= 2'd0;
            ahb_addr <= misc_rng.next();
            ahb_write <= misc_rng.chance(50);
          end
        end
      end
    end
  end

  logic [31:0] tbl[32];
  logic [31:0] tbl_saved[32];
  int val_cols[LEVELS][32];
  int len_cols[LEVELS][32];
  int val_n[LEVELS];
  int len_n[LEVELS];
  bit has_var1[LEVELS];
  bit has_var2[LEVELS];
  logic [31:0] exp_scratch = 32'd0;
  logic [31:0] exp_ctrl = 32'd1;
  int gen_depth = 0;
  lane_t gen_q[$];
  int p_sub_pct[LEVELS];
  int gen_null_pct = 10;
  int gen_close_null_pct = 25;
  int invalid_pct = 15;
  bit gen_deep = 1'b0;
  int gen_opens = 0;

  // Directed case plan: beats and the idle input cycles ahead of each
  beat_t plan_q[$];
  int plan_gap[$];

  // Stimulus sequences, kept in a class so that each is compiled once
  class tb_seq;

    static function int ahb_push(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size,
                                    logic [1:0] trans, bit sel, int foreign_waits);
      ahb_req_t r;
      r.id = ahb_next_id;
      ahb_next_id++;
      r.addr = addr;
      r.write = write;
      r.wdata = wdata;
      r.size = size;
      r.trans = trans;
      r.sel = sel;
      r.foreign_waits = foreign_waits;
      ahb_pending.push_back(r);
      return r.id;
    endfunction

    static task ahb_wait(int id);
      int guard;
      guard = 0;
      while (!ahb_done.exists(id)) begin
        @(posedge hclk);
        guard++;
        if (guard == 4000) begin
          fail($sformatf("AHB transfer %0d never completed (HREADYOUT stuck low?)", id));
          ahb_finish(ap_req, 32'd0, 1'b1, 1'b1, 0);
          ahb_done[id] = 1'b1;
          ahb_res_err[id] = 1'b1;
          ahb_res_abort[id] = 1'b1;
          ahb_res_rdata[id] = 32'd0;
          ahb_res_waits[id] = 0;
        end
      end
    endtask

    static task ahb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit err,
                              output bit aborted);
      int id;
      id = ahb_push(addr, write, wdata, size, 2'b10, 1'b1, 0);
      ahb_last_write = write;
      ahb_wait(id);
      rdata = ahb_res_rdata[id];
      err = ahb_res_err[id];
      aborted = ahb_res_abort[id];
      if (checks_on && !aborted)
        check_waits(addr, size, err, rdata, ahb_res_waits[id]);
    endtask

    static function bit clk_domain_addr(logic [11:0] addr);
      return addr == A_STATUS || (addr >= A_DESC && addr < A_DESC + 12'h080) || (addr >= A_COUNT && addr < A_COUNT + 12'h020);
    endfunction

    // Wait states: none for the hclk registers and unmapped offsets, 4 to 10 across the clocks
    static function void check_waits(logic [11:0] addr, logic [2:0] size, bit err, logic [31:0] rdata, int waits);
      if (err) begin
        if (rdata != 32'd0 && !ahb_last_write)
          fail($sformatf("read %03x ended in ERROR but returned %08x, not 0", addr, rdata));
        return;
      end
      if (clk_domain_addr(addr)) begin
        if (waits < 4 || waits > 10)
          fail($sformatf("access %03x took %0d wait states, the interface allows 4 to 10", addr, waits));
      end else if (waits != 0) begin
        fail($sformatf("access %03x took %0d wait states, expected none", addr, waits));
      end
    endfunction

    static task ahb_wr(logic [11:0] addr, logic [31:0] wdata);
      logic [31:0] rdata;
      bit err;
      bit aborted;
      ahb_access(addr, 1'b1, wdata, 3'd2, rdata, err, aborted);
      if (err || aborted)
        fail($sformatf("AHB write %03x = %08x: %s", addr, wdata, aborted ? "aborted" : "ERROR response"));
    endtask

    static task ahb_rd(input logic [11:0] addr, output logic [31:0] rdata);
      bit err;
      bit aborted;
      ahb_access(addr, 1'b0, 32'd0, 3'd2, rdata, err, aborted);
      if (err || aborted)
        fail($sformatf("AHB read %03x: %s", addr, aborted ? "aborted" : "ERROR response"));
    endtask

    static task ahb_check(logic [11:0] addr, logic [31:0] expected, string what);
      logic [31:0] rdata;
      ahb_rd(addr, rdata);
      if (rdata !== expected)
        fail($sformatf("%s: read %03x = %08x, expected %08x", what, addr, rdata, expected));
    endtask

    static task ahb_expect_error(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size, string what);
      logic [31:0] rdata;
      bit err;
      bit aborted;
      ahb_access(addr, write, wdata, size, rdata, err, aborted);
      if (!err || aborted)
        fail($sformatf("%s: %s %03x size %0d got %s, expected ERROR", what, write ? "write" : "read", addr, size,
                       aborted ? "no response" : "OKAY"));
    endtask

    // Descriptor table: the bench copy drives the record generator


    static function void tbl_index();
      for (int k = 0; k < LEVELS; k++) begin
        val_n[k] = 0;
        len_n[k] = 0;
        has_var1[k] = 1'b0;
        has_var2[k] = 1'b0;
      end
      for (int n = 0; n < 32; n++) begin
        int c;
        logic [2:0] w;
        c = int'(tbl[n][20:16]);
        w = tbl[n][14:12];
        if (c > 16)
          continue;
        if (w == 3'd2) begin
          len_cols[c][len_n[c]] = n;
          len_n[c]++;
        end else if (wtype_valid(w)) begin
          val_cols[c][val_n[c]] = n;
          val_n[c]++;
        end
        if (w == 3'd0 && tag_len(tbl[n]) == 1)
          has_var1[c] = 1'b1;
        if (w == 3'd0 && tag_len(tbl[n]) == 2)
          has_var2[c] = 1'b1;
      end
    endfunction

    static task desc_write(int n, logic [31:0] value);
      ahb_wr(A_DESC + 12'(4 * n), value);
      model.desc[n] = value & DESC_MASK;
      tbl[n] = value & DESC_MASK;
    endtask

    static task program_table(logic [31:0] t[32], bit skip_reset_valued);
      for (int n = 0; n < 32; n++)
        if (!(skip_reset_valued && t[n] == DESC_RESET))
          desc_write(n, t[n]);
      tbl_index();
    endtask

    static function void tbl_after_clk_reset();
      for (int n = 0; n < 32; n++)
        tbl[n] = DESC_RESET;
      tbl_index();
    endfunction

    // Resets

    // Moves off any clock edge, so an asynchronous reset change never races a flop
    static task off_edge();
      for (int i = 0; i < 50; i++) begin
        longint t;
        longint clk_phase;
        longint h_phase;
        t = longint'($realtime * 1000.0 + 0.5);
        clk_phase = (t - longint'(clk_low_ps)) % longint'(clk_period_ps);
        if (clk_phase < 0)
          clk_phase += clk_period_ps;
        h_phase = (t - 777) % 1250;
        if (h_phase < 0)
          h_phase += 1250;
        if (clk_phase >= 60 && clk_phase <= clk_period_ps - 60 && (clk_phase - clk_high_ps > 60 || clk_high_ps - clk_phase > 60) &&
            h_phase >= 60 && h_phase <= 1190)
          return;
        #(0.07);
      end
    endtask

    static function void clk_domain_reset_seen();
      model.reset();
      sb_reset();
      in_q.delete();
      cur_valid = 1'b0;
      tbl_after_clk_reset();
    endfunction


    static task reset_pulse(bit do_clk, bit do_h, real length_ns);
      off_edge();
      if (do_clk) begin
        rst_n = 1'b0;
        clk_domain_reset_seen();
      end
      if (do_h) begin
        hresetn = 1'b0;
        exp_scratch = 32'd0;
        exp_ctrl = 32'd1;
      end
      #(length_ns);
      off_edge();
      if (do_clk)
        rst_n = 1'b1;
      if (do_h)
        hresetn = 1'b1;
    endtask

    // Waits

    static task clk_wait(int n);
      repeat (n) @(posedge clk);
    endtask

    static task hclk_wait(int n);
      repeat (n) @(posedge hclk);
    endtask

    // AHB transfers are taken from the fourth hclk edge after hresetn rises
    static task wait_ahb_ready_after_reset();
      hclk_wait(5);
    endtask

    static task wait_state_clear();
      logic [31:0] v;
      int guard;
      guard = 0;
      do begin
        ahb_rd(A_STATE, v);
        guard++;
      end while (v[0] && guard < 200);
      if (v[0])
        fail("STATE bit 0 stays set after rst_n rose");
    endtask

    static task start_from_reset();
      rst_n = 1'b0;
      hresetn = 1'b0;
      clk_domain_reset_seen();
      exp_scratch = 32'd0;
      exp_ctrl = 32'd1;
      #(3.3);
      checks_on = 1'b1;
      #(rst_min_ns + 5.0);
      off_edge();
      rst_n = 1'b1;
      #(1.1);
      off_edge();
      hresetn = 1'b1;
      wait_ahb_ready_after_reset();
      wait_state_clear();
    endtask

    // Flush: every byte of every accepted record leaves within a bounded time once the input is idle

    static task wait_quiet(string what);
      int guard;
      int bound;
      int saved_ready;
      saved_ready = ready_pct;
      ready_pct = 100;
      guard = 0;
      while (!input_idle()) begin
        @(posedge clk);
        guard++;
        if (guard > 400000) begin
          fail($sformatf("%s: the input never drained (%0d beats left)", what, in_q.size()));
          in_q.delete();
          cur_valid = 1'b0;
        end
      end
      // the interface bound: 1,024 cycles from the last beat taken with m_axis_tready high
      bound = 1024;
      guard = 0;
      while (model.out_q.size() > 0) begin
        @(posedge clk);
        guard++;
        if (guard > bound && cycle - last_accept_cycle > bound) begin
          fail($sformatf("%s: %0d records (%0d bytes) still not out %0d cycles after the input went idle; record %0d has %0d of %0d bytes out",
                         what, model.out_q.size(), outstanding_bytes(), guard, model.out_q[0].id, sb_pos,
                         model.out_q[0].bytes.size()));
          model.out_q.delete();
          sb_pos = 0;
          break;
        end
      end
      clk_wait(16);
      ready_pct = saved_ready;
    endtask

    // Counters and status at a quiet point

    static task read_counter(int n, output longint value);
      logic [31:0] lo;
      logic [31:0] hi;
      ahb_rd(A_COUNT + 12'(8 * n), lo);
      ahb_rd(A_COUNT + 12'(8 * n + 4), hi);
      if (hi[31:16] != 16'd0)
        fail($sformatf("COUNT_HI[%0d] = %08x has upper bits set", n, hi));
      value = {16'd0, hi[15:0], lo};
    endtask

    static task check_counters(string what);
      longint v;
      longint expected[4];
      expected[0] = model.beats_in;
      expected[1] = model.records;
      expected[2] = model.cuts;
      expected[3] = sb_bytes;
      for (int n = 0; n < 4; n++) begin
        read_counter(n, v);
        if (v != expected[n])
          fail($sformatf("%s: counter %0d = %0d, expected %0d", what, n, v, expected[n]));
      end
    endtask

    static task check_status(string what);
      logic [31:0] v;
      ahb_rd(A_STATUS, v);
      if (v != {26'd0, model.status})
        fail($sformatf("%s: STATUS = %08x, expected %08x", what, v, {26'd0, model.status}));
    endtask

    static task clear_status();
      ahb_wr(A_STATUS, 32'h3F);
      model.status = 6'd0;
    endtask

    // Record building


    static function logic [15:0] lane_user(int col, int rep, int def);
      logic [15:0] u;
      u[4:0] = col[4:0];
      u[9:5] = rep[4:0];
      u[14:10] = def[4:0];
      u[15] = 1'b1;
      return u;
    endfunction

    static function lane_t mk_lane(int col, int rep, int def, logic [63:0] data);
      lane_t l;
      l.data = data;
      l.user = lane_user(col, rep, def);
      return l;
    endfunction

    static function lane_t invalid_lane();
      lane_t l;
      l.data = gen_rng.next();
      l.user = gen_rng.next();
      l.user[15] = 1'b0;
      return l;
    endfunction

    static function void gen_null_lane(int rep);
      int col;
      int c;
      col = gen_rng.below(32);
      c = int'(tbl[col][20:16]);
      if (c > 17)
        c = 17;
      gen_q.push_back(mk_lane(col, rep, gen_rng.range(0, c), gen_rng.next()));
      if (rep < gen_depth)
        gen_depth = rep;
    endfunction

    static function void gen_field_lane(int col, logic [63:0] data);
      int c;
      int rep;
      c = int'(tbl[col][20:16]);
      if (gen_depth < c)
        $display("bench generator fault: depth %0d below column %0d depth %0d", gen_depth, col, c);
      if (gen_depth > c && gen_rng.chance(gen_close_null_pct))
        gen_null_lane(gen_rng.range(c, gen_depth - 1));
      if (gen_depth > c)
        rep = c;
      else
        rep = gen_rng.chance(70) ? c : gen_rng.range(c, 16);
      gen_q.push_back(mk_lane(col, rep, gen_rng.range(c + 1, 17), data));
      gen_depth = c;
      if (tbl[col][14:12] == 3'd2)
        gen_depth = c + 1;
    endfunction

    static function logic [63:0] varint_value(int k);
      logic [63:0] v;
      v = gen_rng.next();
      if (k >= 10)
        return v | 64'h8000_0000_0000_0000;
      v = v & ((64'd1 << (7 * k)) - 64'd1);
      if (k > 1)
        v = v | (64'd1 << (7 * (k - 1)));
      return v;
    endfunction

    static function logic [63:0] value_for(int col, int k);
      logic [63:0] v;
      v = varint_value(k);
      return tbl[col][15] ? unzigzag(v) : v;
    endfunction

    static function bit fillable(int depth, int budget);
      if (budget == 0)
        return 1;
      if (depth > 16)
        return 0;
      if (budget >= 2 && has_var1[depth])
        return 1;
      if (budget >= 3 && has_var2[depth])
        return 1;
      return 0;
    endfunction

    // Appends lanes for about budget bytes of fields at the given depth (exactly, when exact is set)
    static function int fill(int depth, int budget, bit exact);
      int produced;
      int guard;
      produced = 0;
      guard = 0;
      while (produced < budget && guard < 400) begin
        int remaining;
        int col;
        int t;
        int s;
        int k;
        int body;
        int got;
        logic [31:0] d;
        guard++;
        remaining = budget - produced;
        if (gen_rng.chance(gen_null_pct))
          gen_null_lane(gen_rng.range(gen_depth, 16));
        // stay well below 128 prefix slots in one record, which would be a slot overflow
      if (depth < 16 && len_n[depth] > 0 && gen_opens < 100 && gen_rng.chance(p_sub_pct[depth])) begin
          col = len_cols[depth][gen_rng.below(len_n[depth])];
          t = tag_len(tbl[col]);
          body = -1;
          if (remaining >= t + 1) begin
            if (exact) begin
              s = gen_rng.range(t + 1, remaining);
              if (remaining - s == 1)
                s = remaining;
              if (s - t - 1 < 128)
                body = s - t - 1;
              else if (s - t - 2 >= 128)
                body = s - t - 2;
              if (body >= 0 && !fillable(depth + 1, body))
                body = -1;
            end else begin
              if (gen_deep)
                body = (remaining > t + 2) ? remaining - t - 2 : 0;
              else
                body = gen_rng.chance(50) ? gen_rng.range(0, remaining / 4) : gen_rng.range(0, remaining);
            end
          end
          if (body >= 0) begin
            gen_opens++;
            gen_field_lane(col, gen_rng.next());
            got = fill(depth + 1, body, exact);
            produced += t + varint_len(64'(got)) + got;
            continue;
          end
        end
        if (val_n[depth] == 0)
          break;
        col = val_cols[depth][gen_rng.below(val_n[depth])];
        d = tbl[col];
        t = tag_len(d);
        k = 1;
        case (d[14:12])
          3'd0: begin
            if (exact) begin
              if (remaining - t < 1)
                continue;
              k = gen_rng.range(1, (remaining - t > 10) ? 10 : remaining - t);
              if (remaining - t - k == 1) begin
                if (k > 1)
                  k--;
                else if (remaining - t >= 2)
                  k++;
              end
            end else begin
              k = gen_rng.chance(60) ? gen_rng.range(1, 3) : gen_rng.range(1, 10);
            end
            s = t + k;
          end
          3'd1: s = t + 8;
          default: s = t + 4;
        endcase
        if (exact && (s > remaining || remaining - s == 1))
          continue;
        gen_field_lane(col, (d[14:12] == 3'd0) ? value_for(col, k) : gen_rng.next());
        produced += s;
      end
      return produced;
    endfunction

    // Beat of null and invalid lanes, with closes in its null lanes
    static function beat_t null_beat(bit last);
      beat_t b;
      b = '0;
      for (int k = 0; k < lanes; k++) begin
        int col;
        int c;
        lane_t l;
        col = gen_rng.below(32);
        c = int'(tbl[col][20:16]);
        if (c > 17)
          c = 17;
        if (gen_rng.chance(30))
          l = invalid_lane();
        else
          l = mk_lane(col, gen_rng.range(0, 16), gen_rng.range(0, c), gen_rng.next());
        b.data[64*k +: 64] = l.data;
        b.user[16*k +: 16] = l.user;
      end
      b.last = last;
      return b;
    endfunction

    // Packs lanes into beats; the record's last beat carries s_axis_tlast
    static function void pack_record(lane_t lq[$], int inval_pct, bit null_tail, int force_at_beat, int force_cause);
      int idx;
      int beat_no;
      beat_t b;
      idx = 0;
      beat_no = 0;
      if (inval_pct > 90)
        inval_pct = 90;
      do begin
        b = '0;
        for (int k = 0; k < lanes; k++) begin
          lane_t l;
          if (idx < lq.size() && !gen_rng.chance(inval_pct)) begin
            l = lq[idx];
            idx++;
          end else begin
            l = invalid_lane();
          end
          b.data[64*k +: 64] = l.data;
          b.user[16*k +: 16] = l.user;
        end
        b.last = (idx >= lq.size()) && !null_tail;
        if (force_at_beat == beat_no)
          b.force_cause = 4'(force_cause + 1);
        in_q.push_back(b);
        beat_no++;
      end while (idx < lq.size());
      if (null_tail) begin
        b = null_beat(1'b1);
        if (force_at_beat == beat_no)
          b.force_cause = 4'(force_cause + 1);
        in_q.push_back(b);
      end
    endfunction

    static function void send_lanes(lane_t lq[$]);
      pack_record(lq, 0, 1'b0, -1, 0);
    endfunction

    // Checks a literal against the model for one record, then queues its beats
    static task send_literal(lane_t lq[$], logic [7:0] expected[$], string what);
      ser_model scratch;
      int first;
      first = in_q.size();
      pack_record(lq, 0, 1'b0, -1, 0);
      scratch = new(lanes);
      scratch.desc = model.desc;
      for (int i = first; i < in_q.size(); i++)
        scratch.process_beat(in_q[i]);
      if (scratch.out_q.size() != 1) begin
        fail($sformatf("%s: the model made %0d records", what, scratch.out_q.size()));
      end else begin
        exp_record r;
        bit same;
        r = scratch.out_q[0];
        same = r.bytes.size() == expected.size();
        for (int i = 0; same && i < expected.size(); i++)
          if (r.bytes[i].val != expected[i])
            same = 0;
        if (!same) begin
          string s;
          s = "";
          foreach (expected[i])
            s = {s, $sformatf(" %02x", expected[i])};
          fail($sformatf("%s: the model gives%s, the literal is%s", what, rec_text(r, 0, 64), s));
        end
      end
    endtask

    static function void gen_begin();
      gen_q.delete();
      gen_depth = 0;
      gen_opens = 0;
    endfunction

    static function void set_p_sub(int shallow, int deep);
      for (int k = 0; k < LEVELS; k++)
        p_sub_pct[k] = (k < 2) ? shallow : deep;
    endfunction

    // Random record with a free structure, optionally cut by a level error inside a submessage
    static function void gen_random_record(int budget, int cut_pct);
      gen_begin();
      void'(fill(0, budget, 1'b0));
      if (gen_depth > 0 && gen_rng.chance(cut_pct)) begin
        int tries;
        tries = 0;
        while (tries < 20) begin
          int c;
          c = gen_rng.below(17);
          tries++;
          if (c != gen_depth && val_n[c] > 0) begin
            int col;
            col = val_cols[c][gen_rng.below(val_n[c])];
            gen_q.push_back(mk_lane(col, gen_rng.range(gen_depth, 16), gen_rng.range(c + 1, 17), gen_rng.next()));
            for (int j = gen_rng.range(0, 12); j > 0; j--)
              gen_q.push_back(mk_lane(gen_rng.below(32), gen_rng.below(32), gen_rng.below(32), gen_rng.next()));
            break;
          end
        end
      end
      pack_record(gen_q, invalid_pct, gen_rng.chance(15), -1, 0);
    endfunction

    static function int gen_exact_record(int length);
      int got;
      for (int attempt = 0; attempt < 40; attempt++) begin
        gen_begin();
        got = fill(0, length, 1'b1);
        if (got == length) begin
          pack_record(gen_q, invalid_pct, gen_rng.chance(15), -1, 0);
          return 1;
        end
      end
      return 0;
    endfunction

    // Record of one byte: an open submessage cut by a level error
    static function void gen_one_byte_cut(int len_col, int value_col);
      gen_begin();
      gen_q.push_back(mk_lane(len_col, 0, 1, gen_rng.next()));
      gen_q.push_back(mk_lane(value_col, gen_rng.range(1, 16), gen_rng.range(1, 17), gen_rng.next()));
      for (int j = gen_rng.range(0, 20); j > 0; j--)
        gen_q.push_back(mk_lane(gen_rng.below(32), gen_rng.below(32), gen_rng.below(32), gen_rng.next()));
      pack_record(gen_q, invalid_pct, 1'b0, -1, 0);
    endfunction

    static task wait_input_below(int n);
      while (in_q.size() > n)
        @(posedge clk);
    endtask

    // Random descriptor table: LEN columns at every depth 0 to 15, fixed columns for the exact lengths
    static function void random_table(ref logic [31:0] t[32]);
      for (int k = 0; k < 16; k++) begin
        int f;
        f = (k == 0 || gen_rng.chance(50)) ? gen_rng.range(1, 15) : gen_rng.range(16, 2047);
        t[k] = mkdesc(f, 2, gen_rng.chance(50), k);
      end
      t[16] = mkdesc(gen_rng.range(16, 2047), 0, 1'b0, 0);
      t[17] = mkdesc(gen_rng.range(1, 15), 1, 1'b0, 0);
      t[18] = mkdesc(gen_rng.range(1, 15), 0, gen_rng.chance(50), 0);
      t[19] = mkdesc(gen_rng.range(1, 15), 0, gen_rng.chance(50), 1);
      for (int n = 20; n < 32; n++) begin
        int w;
        int r;
        r = gen_rng.below(4);
        w = (r == 0) ? 1 : (r == 1) ? 5 : 0;
        t[n] = mkdesc(gen_rng.chance(50) ? gen_rng.range(1, 15) : gen_rng.range(16, 2047), w, gen_rng.chance(50),
                      gen_rng.chance(50) ? gen_rng.range(0, 5) : gen_rng.range(0, 16));
        if (gen_rng.chance(20))
          t[n][11] = 1'b1;
        if (gen_rng.chance(20))
          t[n][31:21] = gen_rng.next();
      end
    endfunction

    // Tests

    // Common traffic helpers

    static function void push_flat_beat(int col_a, int col_b, int k_a, int k_b, bit last);
      beat_t b;
      b = '0;
      for (int k = 0; k < lanes; k++) begin
        int col;
        int kk;
        col = (k % 2 == 0) ? col_a : col_b;
        kk = (k % 2 == 0) ? k_a : k_b;
        b.data[64*k +: 64] = (tbl[col][14:12] == 3'd0) ? value_for(col, kk) : gen_rng.next();
        b.user[16*k +: 16] = lane_user(col, gen_rng.range(0, 16), gen_rng.range(1, 17));
      end
      b.last = last;
      in_q.push_back(b);
    endfunction

    static task wait_accepted(longint n);
      longint target;
      int guard;
      target = model.beats_in + n;
      guard = 0;
      while (model.beats_in < target && guard < 100000) begin
        @(posedge clk);
        guard++;
      end
    endtask

    static task wait_record_out(int bound, string what);
      longint start;
      while (!input_idle())
        @(posedge clk);
      start = cycle;
      while (model.out_q.size() > 0 && cycle - start < bound)
        @(posedge clk);
      if (model.out_q.size() > 0)
        fail($sformatf("%s: not out %0d cycles after the input went idle", what, bound));
      else
        note($sformatf("%s: out %0d cycles after the last beat was taken", what, cycle - last_accept_cycle));
    endtask

    // Directed records

    static task test_directed();
      logic [31:0] t[32];
      lane_t lq[$];
      logic [7:0] e[$];
      logic [7:0] big[$];
      int errors_before;
      note("directed: reset and table");
      start_from_reset();
      for (int n = 0; n < 32; n++)
        t[n] = DESC_RESET;
      t[0] = mkdesc(1, 0, 1'b0, 0);
      t[1] = mkdesc(3, 2, 1'b0, 0);
      t[2] = mkdesc(1, 0, 1'b0, 1);
      t[3] = mkdesc(2, 0, 1'b0, 1);
      t[4] = mkdesc(4, 0, 1'b0, 0);
      t[5] = mkdesc(1, 0, 1'b1, 0);
      t[6] = mkdesc(2, 5, 1'b0, 0);
      t[7] = mkdesc(3, 1, 1'b0, 0);
      t[8] = mkdesc(16, 0, 1'b0, 0);
      t[9] = mkdesc(2047, 2, 1'b0, 0);
      t[10] = mkdesc(1, 0, 1'b0, 1);
      t[11] = mkdesc(1, 1, 1'b0, 1);
      t[12] = mkdesc(5, 2, 1'b0, 1);
      t[13] = mkdesc(6, 0, 1'b0, 2);
      t[14] = mkdesc(7, 2, 1'b0, 2);
      program_table(t, 1'b1);
      tbl_saved = t;
      ready_pct = 100;
      valid_pct = 100;

      note("directed: 1A 05 08 96 01 10 01 20 05");
      lq.delete();
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(2, 1, 2, 64'd150));
      lq.push_back(mk_lane(3, 1, 2, 64'd1));
      lq.push_back(mk_lane(4, 0, 1, 64'd5));
      e = '{8'h1A, 8'h05, 8'h08, 8'h96, 8'h01, 8'h10, 8'h01, 8'h20, 8'h05};
      send_literal(lq, e, "nested record");
      wait_record_out(1024, "nested record");

      note("directed: empty records");
      in_q.push_back(null_beat(1'b1));
      begin
        beat_t b;
        b = '0;
        for (int k = 0; k < lanes; k++)
          b.user[16*k +: 16] = invalid_lane().user;
        b.last = 1'b1;
        in_q.push_back(b);
      end
      wait_record_out(1024, "empty records");

      note("directed: 40-byte record, then idle");
      lq.delete();
      e.delete();
      for (int k = 0; k < 8; k++) begin
        lq.push_back(mk_lane(0, 0, 1, 64'h20_0000));
        e.push_back(8'h08);
        e.push_back(8'h80);
        e.push_back(8'h80);
        e.push_back(8'h80);
        e.push_back(8'h01);
      end
      send_literal(lq, e, "40-byte record");
      wait_record_out(1024, "40-byte record");

      note("directed: last beat holds only nulls");
      begin
        beat_t b;
        lq.delete();
        lq.push_back(mk_lane(1, 0, 1, 64'd0));
        lq.push_back(mk_lane(2, 1, 2, 64'd150));
        lq.push_back(mk_lane(3, 1, 2, 64'd1));
        pack_record(lq, 0, 1'b0, -1, 0);
        b = in_q.pop_back();
        b.last = 1'b0;
        in_q.push_back(b);
        b = '0;
        for (int k = 0; k < lanes; k++)
          b.user[16*k +: 16] = invalid_lane().user;
        b.user[15:0] = lane_user(4, 0, 0);
        b.user[31:16] = lane_user(2, 1, 1);
        b.last = 1'b1;
        in_q.push_back(b);
        e = '{8'h1A, 8'h05, 8'h08, 8'h96, 8'h01, 8'h10, 8'h01};
        wait_record_out(1024, "null last beat");
        if (sb_records != model.records)
          fail("null last beat: record count mismatch");
      end
      // the record above is checked by the model; its literal is checked here
      lq.delete();
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(2, 1, 2, 64'd150));
      lq.push_back(mk_lane(3, 1, 2, 64'd1));
      lq.push_back(mk_lane(4, 0, 0, 64'd9));
      lq.push_back(mk_lane(2, 1, 1, 64'd9));
      send_literal(lq, e, "closing null lanes");

      note("directed: zigzag values");
      lq.delete();
      lq.push_back(mk_lane(5, 0, 1, 64'd0));
      lq.push_back(mk_lane(5, 0, 1, 64'hFFFF_FFFF_FFFF_FFFF));
      lq.push_back(mk_lane(5, 0, 1, 64'd1));
      lq.push_back(mk_lane(5, 0, 1, 64'hFFFF_FFFF_FFFF_FFFE));
      lq.push_back(mk_lane(5, 0, 1, 64'h0000_0000_7FFF_FFFF));
      lq.push_back(mk_lane(5, 0, 1, 64'hFFFF_FFFF_8000_0000));
      lq.push_back(mk_lane(5, 0, 1, 64'h7FFF_FFFF_FFFF_FFFF));
      lq.push_back(mk_lane(5, 0, 1, 64'h8000_0000_0000_0000));
      e = '{8'h08, 8'h00, 8'h08, 8'h01, 8'h08, 8'h02, 8'h08, 8'h03,
            8'h08, 8'hFE, 8'hFF, 8'hFF, 8'hFF, 8'h0F,
            8'h08, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h0F,
            8'h08, 8'hFE, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h01,
            8'h08, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h01};
      send_literal(lq, e, "zigzag values");

      note("directed: fixed-width values, two-byte tags, varint edges");
      lq.delete();
      lq.push_back(mk_lane(6, 0, 1, 64'hDEAD_BEEF_1234_5678));
      lq.push_back(mk_lane(7, 0, 1, 64'h0123_4567_89AB_CDEF));
      lq.push_back(mk_lane(8, 0, 1, 64'd300));
      lq.push_back(mk_lane(8, 0, 1, 64'd0));
      lq.push_back(mk_lane(8, 0, 1, 64'hFFFF_FFFF_FFFF_FFFF));
      lq.push_back(mk_lane(4, 16, 17, 64'd127));
      lq.push_back(mk_lane(4, 0, 1, 64'd128));
      e = '{8'h15, 8'h78, 8'h56, 8'h34, 8'h12,
            8'h19, 8'hEF, 8'hCD, 8'hAB, 8'h89, 8'h67, 8'h45, 8'h23, 8'h01,
            8'h80, 8'h01, 8'hAC, 8'h02,
            8'h80, 8'h01, 8'h00,
            8'h80, 8'h01, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h01,
            8'h20, 8'h7F,
            8'h20, 8'h80, 8'h01};
      send_literal(lq, e, "fixed-width values");

      note("directed: two-byte prefix and two-byte LEN tag");
      lq.delete();
      big = '{8'hFA, 8'h7F, 8'hCF, 8'h01};
      lq.push_back(mk_lane(9, 0, 1, 64'd0));
      for (int i = 0; i < 23; i++) begin
        logic [63:0] v;
        v = 64'h1122_3344_5566_7700 + 64'(i);
        lq.push_back(mk_lane(11, 1, 2, v));
        big.push_back(8'h09);
        for (int j = 0; j < 8; j++)
          big.push_back(v[8*j +: 8]);
      end
      send_literal(lq, big, "two-byte prefix");

      note("directed: bodies of 0, 127 and 128 bytes, repeated submessage");
      for (int body = 127; body <= 128; body++) begin
        lq.delete();
        e.delete();
        e.push_back(8'h1A);
        if (body == 127) begin
          e.push_back(8'h7F);
        end else begin
          e.push_back(8'h80);
          e.push_back(8'h01);
        end
        lq.push_back(mk_lane(1, 0, 1, 64'd0));
        for (int i = 0; i < 11; i++) begin
          lq.push_back(mk_lane(10, 1, 2, 64'h8000_0000_0000_0000));
          e.push_back(8'h08);
          for (int j = 0; j < 9; j++)
            e.push_back(8'h80);
          e.push_back(8'h01);
        end
        lq.push_back(mk_lane(10, 1, 2, (body == 127) ? 64'h1000_0000 : 64'h8_0000_0000));
        e.push_back(8'h08);
        for (int j = 0; j < ((body == 127) ? 4 : 5); j++)
          e.push_back(8'h80);
        e.push_back(8'h01);
        send_literal(lq, e, $sformatf("body of %0d bytes", body));
      end
      lq.delete();
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(2, 1, 2, 64'd1));
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(2, 1, 2, 64'd2));
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      e = '{8'h1A, 8'h00, 8'h1A, 8'h02, 8'h08, 8'h01, 8'h1A, 8'h02, 8'h08, 8'h02, 8'h1A, 8'h00};
      send_literal(lq, e, "repeated submessage");
      wait_quiet("literals");

      // The splice has taken the LEN tag long before the record ends, so the end and the close of
      // the empty submessage reach it at the same ring position.
      note("directed: empty submessage as the last field, TLAST beat 20 cycles later");
      errors_before = err_count;
      lq.delete();
      lq.push_back(mk_lane(4, 0, 1, 64'd5));
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      queue_open(lq);
      while (!input_idle())
        @(posedge clk);
      clk_wait(20);
      lq.delete();
      in_q.push_back(lanes_beat(lq, 1'b1));
      lq.delete();
      lq.push_back(mk_lane(4, 0, 1, 64'd6));
      pack_record(lq, 0, 1'b0, -1, 0);
      drain_or_recover(2000, errors_before, "empty submessage last");

      next_record_opens();
      empty_last_then_open();
      nested_empty_last();
      empty_last_then_cut();
      next_record_waits();

      review_s4();
      review_s1();
      review_s3();
      review_s5();

      note("directed: short records back to back");
      for (int i = 0; i < 80; i++) begin
        lq.delete();
        lq.push_back(mk_lane(4, 0, 1, 64'(i)));
        pack_record(lq, 40, i % 7 == 3, -1, 0);
      end
      wait_quiet("short records");

      note("directed: scattered lanes and nulls");
      tbl_index();
      set_p_sub(30, 30);
      gen_null_pct = 20;
      invalid_pct = 40;
      for (int i = 0; i < 40; i++)
        gen_random_record(gen_rng.range(0, 120), 0);
      wait_quiet("scattered lanes");
      check_counters("directed");
      check_status("directed");

      large_record_windows();
      check_counters("directed windows");
      check_status("directed windows");
    endtask

    // Output bytes per 1,000 cycles from the cycle in which the given number of records have ended
    // at the output until the input's last beat is taken. The output must be the bottleneck all
    // along, so every cycle of the window must take a full beat.
    static task steady_window(longint from_records, string what, output longint figure);
      longint start;
      longint cycles;
      int shorts;
      start = cycle;
      while (sb_records < from_records && cycle - start < 20000)
        @(posedge clk);
      window_bytes = 0;
      shorts = window_short;
      window_on = 1'b1;
      start = cycle;
      while (!input_idle() && cycle - start < 40000)
        @(posedge clk);
      window_on = 1'b0;
      cycles = cycle - start;
      if (!input_idle() || cycles < 1000) begin
        fail($sformatf("%s: bench setup: a window of %0d cycles, %0d beats still to take", what, cycles, in_q.size()));
        figure = 0;
        return;
      end
      figure = (window_bytes * 1000) / cycles;
      note($sformatf("%s: %0d output bytes in %0d cycles, %0d bytes per 1,000 cycles, %0d cycles without a full beat",
                     what, window_bytes, cycles, figure, window_short - shorts));
      if (figure < 32000)
        fail($sformatf("%s: %0d output bytes per 1,000 cycles, below 32,000: %0d cycles of the window took no full beat",
                       what, figure, window_short - shorts));
    endtask

    // Sustained output with large records. First 64 records of 74 beats, each one top-level
    // submessage opened by lane 0 of its first beat and closed by its TLAST, with I64 fields of
    // depth 1 in every other lane, so no beat has more than one level change. Then 60 flat records of
    // about 2,000 bytes, each ending in a small submessage that TLAST closes.
    static task large_record_windows();
      longint figure;
      int flat_beats;
      note("directed: large-record windows");
      wait_quiet("large-record windows");
      desc_write(0, mkdesc(3, 2, 1'b0, 0));
      for (int n = 1; n <= 8; n++)
        desc_write(n, mkdesc(n, 1, 1'b0, 1));
      desc_write(9, mkdesc(9, 1, 1'b0, 0));
      tbl_index();
      tbl_saved = tbl;
      ready_pct = 100;
      valid_pct = 100;

      for (int r = 0; r < 64; r++) begin
        for (int i = 0; i < 74; i++) begin
          beat_t b;
          b = '0;
          for (int k = 0; k < lanes; k++) begin
            b.data[64*k +: 64] = gen_rng.next();
            if (i == 0 && k == 0)
              b.user[15:0] = lane_user(0, 0, 1);
            else
              b.user[16*k +: 16] = lane_user(1 + (i + k) % 8, 1, 2);
          end
          b.last = (i == 73);
          in_q.push_back(b);
        end
      end
      steady_window(sb_records + 4, "large-submessage window", figure);
      $display("FIGURE large_out_bytes_per_kcycle %0d", figure);
      wait_quiet("large-submessage window");

      flat_beats = 1944 / (9 * lanes);
      for (int r = 0; r < 60; r++) begin
        for (int i = 0; i <= flat_beats; i++) begin
          beat_t b;
          b = '0;
          for (int k = 0; k < lanes; k++) begin
            b.data[64*k +: 64] = gen_rng.next();
            if (i < flat_beats)
              b.user[16*k +: 16] = lane_user(9, 0, 1);
            else if (k == 0)
              b.user[15:0] = lane_user(0, 0, 1);
            else
              b.user[16*k +: 16] = lane_user(k, 1, 2);
          end
          b.last = (i == flat_beats);
          in_q.push_back(b);
        end
      end
      steady_window(sb_records + 4, "flat-record window", figure);
      $display("FIGURE flat_out_bytes_per_kcycle %0d", figure);
      wait_quiet("flat-record window");
    endtask

    // Sustained workload at full input rate

    static task test_workload();
      logic [31:0] t[32];
      longint w_start;
      longint w_end;
      longint w_cycles;
      longint t_start;
      real w_start_ns;
      real w_end_ns;
      longint figure;
      int base;
      int extra;
      int kmin;
      note("workload: reset and table");
      start_from_reset();
      for (int n = 0; n < 32; n++)
        t[n] = DESC_RESET;
      t[0] = mkdesc(1, 2, 1'b0, 0);
      for (int n = 1; n < 8; n++)
        t[n] = mkdesc(n + 1, 0, n % 2, 1);
      for (int n = 8; n < 16; n++)
        t[n] = mkdesc(n - 7, 0, n % 3 == 0, 0);
      program_table(t, 1'b1);
      ready_pct = 100;
      valid_pct = 100;
      t_start = cycle;

      // 40-byte records, one beat each
      base = (40 - lanes) / lanes;
      extra = (40 - lanes) % lanes;
      for (int i = 0; i < 1500; i++) begin
        beat_t b;
        int k_len[MAX_LANES];
        for (int k = 0; k < lanes; k++)
          k_len[k] = base + ((k < extra) ? 1 : 0);
        for (int j = 0; j < 3; j++) begin
          int a;
          int c;
          a = gen_rng.below(lanes);
          c = gen_rng.below(lanes);
          if (k_len[a] > 1 && k_len[c] < 10) begin
            k_len[a]--;
            k_len[c]++;
          end
        end
        b = '0;
        for (int k = 0; k < lanes; k++) begin
          b.data[64*k +: 64] = value_for(8 + k, k_len[k]);
          b.user[16*k +: 16] = lane_user(8 + k, gen_rng.range(0, 3), gen_rng.range(1, 3));
        end
        b.last = 1'b1;
        in_q.push_back(b);
      end

      // repeated submessage, one item per beat
      kmin = (31 + lanes - 2) / (lanes - 1) - 1;
      for (int r = 0; r < 6; r++) begin
        for (int i = 0; i < 250; i++) begin
          beat_t b;
          b = '0;
          b.user[15:0] = lane_user(0, 0, 1);
          b.data[63:0] = gen_rng.next();
          for (int k = 1; k < lanes; k++) begin
            int col;
            col = 1 + (k - 1) % 7;
            b.data[64*k +: 64] = value_for(col, gen_rng.range(kmin, 10));
            b.user[16*k +: 16] = lane_user(col, 1, 2);
          end
          b.last = (i == 249);
          in_q.push_back(b);
        end
      end

      // Two steady windows, one in each phase: from 64 cycles after the first output beat until
      // the last flat record is taken, and from 200 cycles into the repeated items until the
      // last beat is taken. The change between the phases is left out, because the first item
      // of a new record waits for its own close before it can leave.
      while (sb_beats == 0)
        @(posedge clk);
      clk_wait(64);
      window_bytes = 0;
      window_on = 1'b1;
      w_start = cycle;
      w_start_ns = $realtime;
      while (model.beats_in < 1500)
        @(posedge clk);
      window_on = 1'b0;
      w_cycles = cycle - w_start;
      clk_wait(200);
      window_on = 1'b1;
      w_start = cycle;
      while (in_q.size() > 0)
        @(posedge clk);
      window_on = 1'b0;
      w_end = cycle;
      w_end_ns = $realtime;
      w_cycles += w_end - w_start;
      figure = (window_bytes * 1000) / w_cycles;
      wait_quiet("workload");
      $display("FIGURE out_bytes_per_kcycle %0d", figure);
      $display("FIGURE window_start_ns %0d", $rtoi(w_start_ns));
      $display("FIGURE window_end_ns %0d", $rtoi(w_end_ns));
      $display("FIGURE cycles %0d", cycle - t_start);
      note($sformatf("workload: %0d bytes in %0d cycles of steady window", window_bytes, w_cycles));
      if (figure < 32000)
        fail($sformatf("throughput %0d output bytes per 1,000 cycles, below 32,000", figure));
      check_counters("workload");
      check_status("workload");
    endtask

    // Where full output rate ends with one large outermost submessage in every record. A
    // measurement, not one of sign-off's tests: make rate-edge runs it for each body size. Records
    // go back to back, each of +rate_beats=L beats of exactly 32 bytes with one-byte tags: lane 0 of
    // beat 0 opens a submessage of field 3 (column 0, LEN, depth 0), every other lane is a varint
    // field of depth 1 (columns 1 to 8, fields 1 to 8), and TLAST closes the submessage. Each beat
    // so has at most one level change, the input brings 32 bytes a cycle and the body is 32L - 1
    // bytes. The output is measured over +rate_records=N records (8 by default) that end at the
    // output after the first four have; the input must still offer beats when the last of them ends.
    // The scoreboard checks every byte as in every other test.
    static function int rate_field_bytes(int index, int fields, int total);
      // fields share total bytes, the last (total % fields) of them one byte longer
      return total / fields + ((index >= fields - total % fields) ? 1 : 0);
    endfunction

    static task test_rate_edge();
      int body_beats;
      int measured;
      int records;
      longint base;
      longint c0;
      longint b0;
      longint short0;
      longint hold0;
      longint prev;
      longint cycles;
      longint figure;
      string per_record;
      body_beats = 495;
      measured = 8;
      void'($value$plusargs("rate_beats=%d", body_beats));
      void'($value$plusargs("rate_records=%d", measured));
      if (body_beats < 2 || 32 * body_beats - 1 > 16353 || measured < 1 || 32 / lanes > 9) begin
        fail($sformatf("bench setup: rate_beats %0d, rate_records %0d on %0d lanes", body_beats, measured, lanes));
        return;
      end
      note($sformatf("rate edge: records of %0d beats, body %0d bytes, %0d measured", body_beats,
                     32 * body_beats - 1, measured));
      start_from_reset();
      desc_write(0, mkdesc(3, 2, 1'b0, 0));
      for (int n = 1; n <= 8; n++)
        desc_write(n, mkdesc(n, 0, 1'b0, 1));
      tbl_index();
      ready_pct = 100;
      valid_pct = 100;
      base = sb_records;
      records = 4 + measured + 3;
      for (int r = 0; r < records; r++) begin
        for (int i = 0; i < body_beats; i++) begin
          beat_t b;
          b = '0;
          for (int k = 0; k < lanes; k++) begin
            int col;
            int bytes;
            if (i == 0 && k == 0) begin
              b.data[63:0] = gen_rng.next();
              b.user[15:0] = lane_user(0, 0, 1);
            end else begin
              col = 1 + (i + k) % 8;
              bytes = (i == 0) ? rate_field_bytes(k - 1, lanes - 1, 31) : rate_field_bytes(k, lanes, 32);
              b.data[64*k +: 64] = value_for(col, bytes - 1);
              b.user[16*k +: 16] = lane_user(col, 1, 2);
            end
          end
          b.last = (i == body_beats - 1);
          in_q.push_back(b);
        end
      end

      while (sb_records < base + 4)
        @(posedge clk);
      c0 = cycle;
      b0 = sb_bytes;
      short0 = window_short;
      hold0 = tready_low_while_valid;
      window_on = 1'b1;
      prev = c0;
      per_record = "";
      for (int m = 1; m <= measured; m++) begin
        while (sb_records < base + 4 + m) begin
          if (input_idle()) begin
            window_on = 1'b0;
            fail($sformatf("bench setup: the input ran dry before record %0d of the window ended", m));
            return;
          end
          @(posedge clk);
        end
        per_record = {per_record, $sformatf(" %0d", cycle - prev)};
        prev = cycle;
      end
      window_on = 1'b0;
      cycles = cycle - c0;
      figure = ((sb_bytes - b0) * 1000) / cycles;
      $display("FIGURE rate_body_bytes %0d", 32 * body_beats - 1);
      $display("FIGURE rate_out_bytes_per_kcycle %0d", figure);
      $display("FIGURE rate_cycles_per_record_x10 %0d", (cycles * 10) / measured);
      $display("FIGURE rate_output_short_cycles_per_record_x10 %0d", ((window_short - short0) * 10) / measured);
      $display("FIGURE rate_input_held_cycles_per_record_x10 %0d", ((tready_low_while_valid - hold0) * 10) / measured);
      note($sformatf("rate edge: %0d bytes in %0d cycles; cycles of each record:%s", sb_bytes - b0, cycles,
                     per_record));
      wait_quiet("rate edge");
      check_counters("rate edge");
      check_status("rate edge");
    endtask

    // Random records, nesting, lane valids and handshakes

    static task shake(int phase);
      int r;
      r = gen_rng.below(6);
      case (r)
        0: begin ready_pct = 100; valid_pct = 100; end
        1: begin ready_pct = 30; valid_pct = 90; end
        2: begin ready_pct = 70; valid_pct = 50; end
        3: begin ready_pct = 95; valid_pct = 80; end
        4: begin ready_pct = 5; valid_pct = 100; end
        default: begin ready_pct = 60; valid_pct = 100; end
      endcase
    endtask

    static task random_nest_round(int count);
      for (int i = 0; i < count; i++) begin
        int kind;
        int budget;
        kind = gen_rng.below(100);
        if (kind < 10) begin
          set_p_sub(97, 97);
          gen_deep = 1'b1;
          budget = gen_rng.range(60, 400);
        end else if (kind < 35) begin
          set_p_sub(35, 20);
          gen_deep = 1'b0;
          budget = gen_rng.range(150, 1500);
        end else if (kind < 42) begin
          gen_deep = 1'b0;
          budget = 0;
        end else begin
          set_p_sub(25, 20);
          gen_deep = 1'b0;
          budget = gen_rng.range(2, 100);
        end
        gen_null_pct = gen_rng.range(0, 25);
        invalid_pct = gen_rng.range(0, 50);
        gen_random_record(budget, 4);
        gen_deep = 1'b0;
        if (i % 20 == 19)
          shake(i);
        wait_input_below(24);
      end
    endtask

    static task test_random();
      logic [31:0] t[32];
      int order[70];
      note($sformatf("random: seed %0d, reset and table", seed));
      start_from_reset();
      random_table(t);
      program_table(t, 1'b0);

      note("random: records of every length from 1 to 70 bytes");
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 70; i++)
          order[i] = i + 1;
        for (int i = 69; i > 0; i--) begin
          int j;
          int x;
          j = gen_rng.below(i + 1);
          x = order[i];
          order[i] = order[j];
          order[j] = x;
        end
        for (int i = 0; i < 70; i++) begin
          set_p_sub(25, 15);
          gen_null_pct = 10;
          invalid_pct = gen_rng.range(0, 40);
          if (order[i] == 1)
            gen_one_byte_cut(0, 18);
          else if (gen_exact_record(order[i]) == 0)
            fail($sformatf("bench could not build a record of %0d bytes", order[i]));
          if (i % 10 == 9)
            shake(i);
          wait_input_below(16);
        end
      end
      wait_quiet("lengths");
      for (int n = 1; n <= 70; n++)
        if (!model.len_seen[n])
          fail($sformatf("no record of %0d bytes was sent", n));

      note("random: 72- and 96-byte beats back to back");
      valid_pct = 100;
      ready_pct = 90;
      for (int r = 0; r < 8; r++) begin
        for (int i = 0; i < 12; i++) begin
          if (gen_rng.chance(50))
            push_flat_beat(16, 16, 10, 10, i == 11);
          else
            push_flat_beat(17, 17, 1, 1, i == 11);
        end
      end
      wait_quiet("wide beats");

      note("random: nesting up to 16 levels");
      random_nest_round(160);
      wait_quiet("nesting");
      check_counters("random, first table");
      check_status("random, first table");

      note("random: second table");
      random_table(t);
      program_table(t, 1'b0);
      random_nest_round(100);
      wait_quiet("second table");
      check_counters("random, second table");
      check_status("random, second table");
      note($sformatf("random: coverage: depth %0d, two-byte prefixes %0d, replace steps %0d, null lanes %0d, cut records %0d",
                     model.max_depth, model.prefix2, model.replaces, model.nulls, model.cuts));
      if (model.max_depth < 16)
        fail($sformatf("nesting reached only depth %0d", model.max_depth));
      if (model.prefix2 == 0 || model.replaces == 0 || model.nulls == 0)
        fail("random traffic missed two-byte prefixes, replace steps or null lanes");
    endtask

    // Error classes, cuts and stalls

    static task errors_table(ref logic [31:0] t[32]);
      for (int k = 0; k < 16; k++)
        t[k] = mkdesc(k + 1, 2, 1'b0, k);
      t[16] = mkdesc(17, 0, 1'b0, 16);
      t[17] = mkdesc(18, 2, 1'b0, 16);
      t[18] = mkdesc(19, 3, 1'b0, 0);
      t[19] = mkdesc(20, 4, 1'b0, 1);
      t[20] = mkdesc(21, 6, 1'b0, 0);
      t[21] = mkdesc(22, 7, 1'b0, 1);
      t[22] = mkdesc(1, 0, 1'b0, 0);
      t[23] = mkdesc(2, 1, 1'b0, 1);
      t[24] = mkdesc(3, 1, 1'b0, 2);
      t[25] = mkdesc(4, 0, 1'b0, 1);
      t[26] = mkdesc(5, 5, 1'b0, 0);
      t[27] = mkdesc(6, 0, 1'b0, 2);
      t[28] = mkdesc(7, 3, 1'b0, 1);
      t[29] = mkdesc(8, 1, 1'b0, 0);
      t[30] = mkdesc(9, 0, 1'b1, 0);
      t[31] = DESC_RESET;
    endtask

    // A good record after every error: the next record must start clean
    static task good_record();
      lane_t lq[$];
      lq.push_back(mk_lane(22, 0, 1, gen_rng.next()));
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(25, 1, 2, gen_rng.next()));
      lq.push_back(mk_lane(30, 0, 1, gen_rng.next()));
      pack_record(lq, 20, 1'b0, -1, 0);
    endtask

    static task error_case(lane_t lq[$], int expect_cause, int garbage_beats, string what);
      int cuts_before;
      cuts_before = model.cuts;
      pack_record(lq, 0, 1'b0, -1, 0);
      if (garbage_beats > 0) begin
        beat_t b;
        b = in_q.pop_back();
        b.last = 1'b0;
        in_q.push_back(b);
        for (int i = 0; i < garbage_beats; i++) begin
          b = '0;
          for (int k = 0; k < lanes; k++) begin
            b.data[64*k +: 64] = gen_rng.next();
            b.user[16*k +: 16] = gen_rng.next();
          end
          b.last = (i == garbage_beats - 1);
          in_q.push_back(b);
        end
      end
      good_record();
      wait_quiet(what);
      if (model.cuts != cuts_before + 1 || model.last_cause != expect_cause)
        fail($sformatf("%s: bench model gives cause %0d, the case wants %0d", what, model.last_cause, expect_cause));
      check_status(what);
      clear_status();
    endtask

    static task stall_case(string what, int low_cycles);
      int low_before;
      longint cuts_before;
      cuts_before = model.cuts;
      ready_pct = 0;
      low_before = tready_low_while_valid;
      clk_wait(low_cycles);
      if (tready_low_while_valid == low_before)
        fail($sformatf("%s: s_axis_tready never went low while m_axis_tready was low", what));
      if (model.cuts != cuts_before)
        fail($sformatf("%s: a record was cut by a stall case", what));
      ready_pct = 100;
      wait_quiet(what);
      check_status(what);
    endtask

    static task test_errors();
      logic [31:0] t[32];
      lane_t lq[$];
      int fill_lanes;
      note("errors: reset and table");
      start_from_reset();
      errors_table(t);
      program_table(t, 1'b1);
      tbl_saved = t;
      ready_pct = 100;
      valid_pct = 100;
      good_record();
      wait_quiet("first record");

      review_s2(1'b1);
      review_s2(1'b0);
      review_s2_repeated();
      for (int variant = 0; variant < 3; variant++)
        review_s6(variant);
      slot_rotation();

      note("errors: ring overflow with a huge open submessage");
      lq.delete();
      for (int i = 0; i < 3; i++)
        lq.push_back(mk_lane(22, 0, 1, gen_rng.next()));
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      for (int i = 0; i < 1900; i++)
        lq.push_back(mk_lane(23, 1, 2, gen_rng.next()));
      pack_record(lq, 0, 1'b0, 1, CAUSE_RING);
      wait_accepted(8);
      clk_wait(60);
      ready_pct = 0;
      wait_input_below(0);
      clk_wait(40);
      ready_pct = 100;
      good_record();
      wait_quiet("ring overflow");
      check_status("ring overflow");
      clear_status();

      note("errors: level");
      lq.delete();
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(25, 17, 2, 64'd3));
      error_case(lq, CAUSE_LEVEL, 2, "repetition level 17");
      lq.delete();
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(25, 1, 18, 64'd3));
      error_case(lq, CAUSE_LEVEL, 0, "definition level 18");
      lq.delete();
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(1, 1, 2, 64'd0));
      lq.push_back(mk_lane(25, 2, 2, 64'd3));
      error_case(lq, CAUSE_LEVEL, 1, "open depth above the column depth");
      lq.delete();
      lq.push_back(mk_lane(23, 0, 2, 64'd3));
      error_case(lq, CAUSE_LEVEL, 3, "first lane deeper than the record");
      lq.delete();
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(25, 1, 2, 64'd300));
      lq.push_back(mk_lane(24, 0, 3, 64'd3));
      error_case(lq, CAUSE_LEVEL, 0, "level error after a close to depth 0");
      lq.delete();
      lq.push_back(mk_lane(28, 0, 2, 64'd3));
      error_case(lq, CAUSE_LEVEL, 0, "level error ahead of an invalid wire type");

      note("errors: wire type");
      lq.delete();
      lq.push_back(mk_lane(22, 0, 1, 64'd5));
      lq.push_back(mk_lane(31, 0, 1, 64'd3));
      error_case(lq, CAUSE_WTYPE, 0, "error step drops the lanes ahead of it");
      lq.delete();
      lq.push_back(mk_lane(22, 0, 1, 64'd5));
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(25, 1, 2, 64'd6));
      lq.push_back(mk_lane(22, 0, 1, 64'd7));
      lq.push_back(mk_lane(26, 0, 1, 64'd8));
      lq.push_back(mk_lane(18, 0, 1, 64'd3));
      error_case(lq, CAUSE_WTYPE, 1, "error step after a close");
      lq.delete();
      lq.push_back(mk_lane(18, 0, 1, 64'd3));
      error_case(lq, CAUSE_WTYPE, 1, "wire type 3");
      lq.delete();
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(19, 1, 2, 64'd3));
      error_case(lq, CAUSE_WTYPE, 0, "wire type 4");
      lq.delete();
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(25, 1, 2, 64'd5));
      lq.push_back(mk_lane(20, 0, 1, 64'd3));
      error_case(lq, CAUSE_WTYPE, 2, "wire type 6 after a close");
      lq.delete();
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(21, 1, 2, 64'd3));
      error_case(lq, CAUSE_WTYPE, 0, "wire type 7");
      lq.delete();
      lq.push_back(mk_lane(31, 0, 1, 64'd3));
      error_case(lq, CAUSE_WTYPE, 0, "unprogrammed column");
      lq.delete();
      lq.push_back(mk_lane(18, 0, 0, 64'd3));
      lq.push_back(mk_lane(31, 0, 0, 64'd3));
      lq.push_back(mk_lane(22, 0, 1, 64'd3));
      pack_record(lq, 0, 1'b0, -1, 0);
      wait_quiet("nulls of invalid columns");
      check_status("nulls of invalid columns");

      note("errors: sixteen levels, and an open at depth 16");
      lq.delete();
      for (int k = 0; k < 16; k++)
        lq.push_back(mk_lane(k, k, k + 1, gen_rng.next()));
      lq.push_back(mk_lane(16, 16, 17, 64'd1));
      begin
        logic [7:0] e[$];
        e = '{8'h0A, 8'h22, 8'h12, 8'h20, 8'h1A, 8'h1E, 8'h22, 8'h1C, 8'h2A, 8'h1A, 8'h32, 8'h18, 8'h3A,
              8'h16, 8'h42, 8'h14, 8'h4A, 8'h12, 8'h52, 8'h10, 8'h5A, 8'h0E, 8'h62, 8'h0C, 8'h6A, 8'h0A,
              8'h72, 8'h08, 8'h7A, 8'h06, 8'h82, 8'h01, 8'h03, 8'h88, 8'h01, 8'h01};
        send_literal(lq, e, "sixteen-deep record");
      end
      wait_quiet("sixteen-deep record");
      check_status("sixteen-deep record");
      case_start("S4: null with definition level 16 under sixteen present submessages");
      lq.delete();
      for (int k = 0; k < 16; k++)
        lq.push_back(mk_lane(k, k, k + 1, gen_rng.next()));
      lq.push_back(mk_lane(16, 16, 16, 64'd1));
      begin
        logic [7:0] e[$];
        e = '{8'h0A, 8'h1F, 8'h12, 8'h1D, 8'h1A, 8'h1B, 8'h22, 8'h19, 8'h2A, 8'h17, 8'h32, 8'h15, 8'h3A,
              8'h13, 8'h42, 8'h11, 8'h4A, 8'h0F, 8'h52, 8'h0D, 8'h5A, 8'h0B, 8'h62, 8'h09, 8'h6A, 8'h07,
              8'h72, 8'h05, 8'h7A, 8'h03, 8'h82, 8'h01, 8'h00};
        send_literal(lq, e, "S4 null at depth 16");
      end
      wait_quiet("S4 null at depth 16");
      lq.delete();
      for (int k = 0; k < 16; k++)
        lq.push_back(mk_lane(k, k, k + 1, gen_rng.next()));
      lq.push_back(mk_lane(17, 16, 17, 64'd1));
      error_case(lq, CAUSE_DEPTH, 1, "open at depth 16");
      lq.delete();
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      lq.push_back(mk_lane(17, 1, 17, 64'd1));
      error_case(lq, CAUSE_LEVEL, 0, "depth-16 column at depth 1");

      note("errors: size of 16,384 or more");
      lq.delete();
      lq.push_back(mk_lane(22, 0, 1, 64'd7));
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      for (int q = 0; q < 100; q++) begin
        lq.push_back(mk_lane(1, 1, 2, 64'd0));
        for (int i = 0; i < 18; i++)
          lq.push_back(mk_lane(24, 2, 3, gen_rng.next()));
      end
      // a null lane closes the hundredth element alone, so the parent is the innermost scope
      lq.push_back(mk_lane(25, 1, 0, 64'd0));
      error_case(lq, CAUSE_SIZE, 2, "size 16,500");

      note("errors: slot overflow with 128 open and unsent slots");
      begin
        beat_t b;
        lq.delete();
        lq.push_back(mk_lane(22, 0, 1, 64'd7));
        lq.push_back(mk_lane(0, 0, 1, 64'd0));
        pack_record(lq, 0, 1'b0, -1, 0);
        b = in_q.pop_back();
        b.last = 1'b0;
        in_q.push_back(b);
        for (int q = 0; q < 140; q++) begin
          b = '0;
          for (int k = 0; k < lanes; k++)
            b.user[16*k +: 16] = invalid_lane().user;
          b.user[15:0] = lane_user(1, 1, 2);
          b.user[31:16] = lane_user(27, 2, 3);
          b.data[127:64] = 64'(q);
          b.last = (q == 139);
          if (q == 0)
            b.force_cause = 4'(CAUSE_SLOT + 1);
          in_q.push_back(b);
        end
        good_record();
        wait_quiet("slot overflow");
        check_status("slot overflow");
        clear_status();
      end

      note("errors: stall, ring full while the splice can drain");
      for (int r = 0; r < 4; r++)
        for (int i = 0; i < 60; i++)
          push_flat_beat(29, 29, 1, 1, i == 59);
      stall_case("ring full", 500);

      note("errors: stall, ring full ahead of an open submessage");
      for (int i = 0; i < 140; i++)
        push_flat_beat(29, 29, 1, 1, i == 139);
      lq.delete();
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      for (int i = 0; i < 900; i++)
        lq.push_back(mk_lane(23, 1, 2, gen_rng.next()));
      pack_record(lq, 0, 1'b0, -1, 0);
      stall_case("ring full behind the splice", 500);

      note("errors: stall, slots full with the head closed");
      begin
        beat_t b;
        for (int q = 0; q < 300; q++) begin
          b = '0;
          for (int k = 0; k < lanes; k++)
            b.user[16*k +: 16] = invalid_lane().user;
          b.user[15:0] = lane_user(0, 0, 1);
          b.user[31:16] = lane_user(25, 1, 2);
          b.data[127:64] = 64'(q);
          b.last = (q == 299);
          in_q.push_back(b);
        end
      end
      stall_case("slots full", 500);

      note("errors: stall, record-end FIFO full");
      for (int i = 0; i < 100; i++) begin
        lq.delete();
        if (i % 5 != 4)
          lq.push_back(mk_lane(22, 0, 1, 64'(i)));
        pack_record(lq, 0, 1'b0, -1, 0);
      end
      stall_case("record ends", 400);

      check_counters("errors");
      check_status("errors");

      ring_close_cases();
      slot_head_cases();
      check_counters("ring and slot cases");
      check_status("ring and slot cases");
    endtask

    // Review cases S1 to S6

    // Lanes of fields of one depth that add up to exactly n bytes (n >= 2): fixed-width lanes of
    // fixed_len bytes, topped up by one varint lane of 2 to 11 bytes whose column has a one-byte tag
    static function void exact_lanes(ref lane_t lq[$], input int n, input int fixed_col, input int fixed_len,
                                     input int var_col, input int rep, input int def);
      int count;
      int rest;
      count = n / fixed_len;
      rest = n % fixed_len;
      if (rest == 1) begin
        count--;
        rest += fixed_len;
      end
      for (int i = 0; i < count; i++)
        lq.push_back(mk_lane(fixed_col, rep, def, gen_rng.next()));
      if (rest > 0)
        lq.push_back(mk_lane(var_col, rep, def, value_for(var_col, rest - 1)));
    endfunction

    // Queues lanes as beats of one record that goes on in later beats
    static function void queue_open(lane_t lq[$]);
      beat_t b;
      pack_record(lq, 0, 1'b0, -1, 0);
      b = in_q.pop_back();
      b.last = 1'b0;
      in_q.push_back(b);
    endfunction

    static function beat_t lanes_beat(lane_t lq[$], bit last);
      beat_t b;
      b = '0;
      for (int k = 0; k < lanes; k++) begin
        lane_t l;
        l = (k < lq.size()) ? lq[k] : invalid_lane();
        b.data[64*k +: 64] = l.data;
        b.user[16*k +: 16] = l.user;
      end
      b.last = last;
      return b;
    endfunction

    // Waits until the bytes of the record still arriving have left up to byte n
    static task wait_sent(int n, int bound, string what);
      longint start;
      start = cycle;
      while (sb_pos < n && cycle - start < bound)
        @(posedge clk);
      if (sb_pos < n)
        fail($sformatf("%s: only %0d of %0d final bytes left within %0d cycles", what, sb_pos, n, bound));
    endtask

    static task expect_zero_beats(longint zero_before, int expected, string what);
      if (sb_zero_beats - zero_before != expected)
        fail($sformatf("%s: %0d zero-TKEEP end beats, expected %0d", what, sb_zero_beats - zero_before, expected));
      else
        note($sformatf("%s: %0d zero-TKEEP TLAST beat(s), as expected", what, expected));
    endtask

    // Pads the ring with a flat record so that the next record starts on a line boundary
    // (directed table: column 7 is I64 and column 0 a varint, both at depth 0)
    static task align_ring(int offset, string what);
      lane_t lq[$];
      int pad;
      wait_quiet(what);
      if (!model.ring_pos_known)
        fail($sformatf("%s: bench setup: the ring position is not known", what));
      pad = (offset - int'(model.ring_pos % 32) + 64) % 32;
      if (pad == 1)
        pad = 33;
      if (pad > 0) begin
        exact_lanes(lq, pad, 7, 9, 0, 0, 1);
        pack_record(lq, 0, 1'b0, -1, 0);
        wait_quiet(what);
      end
    endtask

    // S1: records with no unsent byte left end with one zero-TKEEP TLAST beat
    static task review_s1();
      lane_t lq[$];
      longint zb;
      int recs;

      case_start("S1: all-null last beat after exactly 32 bytes that already left as a full beat");
      align_ring(0, "S1 align");
      lq.delete();
      lq.push_back(mk_lane(7, 0, 1, gen_rng.next()));
      lq.push_back(mk_lane(7, 0, 1, gen_rng.next()));
      lq.push_back(mk_lane(7, 0, 1, gen_rng.next()));
      lq.push_back(mk_lane(6, 0, 1, gen_rng.next()));
      queue_open(lq);
      wait_sent(32, 300, "S1 32 bytes");
      zb = sb_zero_beats;
      recs = sb_records;
      note($sformatf("S1: %0d bytes of the open record left before its last beat", sb_pos));
      lq.delete();
      lq.push_back(mk_lane(4, 0, 0, 64'd5));
      lq.push_back(mk_lane(7, 0, 0, gen_rng.next()));
      lq.push_back(mk_lane(2, 0, 1, 64'd7));
      in_q.push_back(lanes_beat(lq, 1'b1));
      wait_record_out(1024, "S1 null last beat");
      expect_zero_beats(zb, 1, "S1 null last beat");
      if (sb_records != recs + 1)
        fail($sformatf("S1 null last beat: %0d records ended, expected 1", sb_records - recs));

      case_start("S1: cut on the first lane after 32 bytes that already left");
      lq.delete();
      lq.push_back(mk_lane(6, 0, 1, gen_rng.next()));
      lq.push_back(mk_lane(7, 0, 1, gen_rng.next()));
      lq.push_back(mk_lane(7, 0, 1, gen_rng.next()));
      lq.push_back(mk_lane(7, 0, 1, gen_rng.next()));
      queue_open(lq);
      wait_sent(32, 300, "S1 cut after 32 bytes");
      zb = sb_zero_beats;
      lq.delete();
      lq.push_back(mk_lane(31, 0, 1, 64'd3));
      lq.push_back(mk_lane(7, 0, 1, gen_rng.next()));
      in_q.push_back(lanes_beat(lq, 1'b1));
      wait_record_out(1024, "S1 cut with nothing unsent");
      expect_zero_beats(zb, 1, "S1 cut with nothing unsent");

      case_start("S1: good record ending at byte 9 of a beat, then a record cut on its first lane");
      for (int variant = 0; variant < 3; variant++) begin
        align_ring(0, "S1 align");
        zb = sb_zero_beats;
        lq.delete();
        if (variant == 1) begin
          lq.push_back(mk_lane(6, 0, 1, gen_rng.next()));
          lq.push_back(mk_lane(6, 0, 1, gen_rng.next()));
        end else begin
          lq.push_back(mk_lane(7, 0, 1, gen_rng.next()));
        end
        in_q.push_back(lanes_beat(lq, 1'b1));
        lq.delete();
        // variant 2 fails on a level error (a depth-1 column present at depth 0), the others on a
        // wire type error
        if (variant == 2)
          lq.push_back(mk_lane(2, 0, 2, 64'd3));
        else
          lq.push_back(mk_lane(31, 0, 1, 64'd3));
        lq.push_back(mk_lane(7, 0, 1, gen_rng.next()));
        in_q.push_back(lanes_beat(lq, 1'b1));
        if (variant == 2) begin
          lq.delete();
          lq.push_back(mk_lane(31, 0, 1, 64'd3));
          in_q.push_back(lanes_beat(lq, 1'b1));
        end
        wait_record_out(1024, $sformatf("S1 %0d-byte record and an empty cut", (variant == 1) ? 10 : 9));
        expect_zero_beats(zb, (variant == 2) ? 2 : 1, $sformatf("S1 %0d-byte record and %0d empty cut(s)",
                          (variant == 1) ? 10 : 9, (variant == 2) ? 2 : 1));
      end
    endtask

    // S3: a cut whose prefix position lies in a line already written, behind good bytes of that line
    static task review_s3();
      lane_t lq[$];
      logic [7:0] e[$];
      int first;
      longint cuts_before;
      string body_text;
      string output_text;
      for (int variant = 0; variant < 3; variant++) begin
        // 0: body into the next line, output held; 1: body inside the cut line, output held;
        // 2: as 0 with the output running
        body_text = (variant == 1) ? "body in the same line" : "body into the next line";
        output_text = (variant == 2) ? "running" : "held";
        case_start($sformatf("S3: cut at record byte 101 in a written line, %s, output %s", body_text, output_text));
        align_ring(0, "S3 align");
        cuts_before = model.cuts;
        ready_pct = (variant == 2) ? 100 : 0;
        lq.delete();
        exact_lanes(lq, 100, 7, 9, 0, 0, 1);
        lq.push_back(mk_lane(1, 0, 1, 64'd0));
        for (int i = 0; i < ((variant == 1) ? 2 : 6); i++)
          lq.push_back(mk_lane(11, 1, 2, gen_rng.next()));
        queue_open(lq);
        while (!input_idle())
          @(posedge clk);
        clk_wait(80);
        lq.delete();
        lq.push_back(mk_lane(4, 1, 1, 64'd9));
        lq.push_back(mk_lane(11, 1, 2, gen_rng.next()));
        in_q.push_back(lanes_beat(lq, 1'b1));
        // the next record shares the cut line or the line after it with dropped bytes
        lq.delete();
        lq.push_back(mk_lane(1, 0, 1, 64'd0));
        lq.push_back(mk_lane(2, 1, 2, 64'd150));
        lq.push_back(mk_lane(3, 1, 2, 64'd1));
        lq.push_back(mk_lane(4, 0, 1, 64'd5));
        e = '{8'h1A, 8'h05, 8'h08, 8'h96, 8'h01, 8'h10, 8'h01, 8'h20, 8'h05};
        send_literal(lq, e, "S3 next record");
        while (!input_idle())
          @(posedge clk);
        clk_wait(60);
        first = model.out_q.size();
        if (model.cuts != cuts_before + 1 || (variant != 2 && (first != 2 || model.out_q[0].bytes.size() != 101 || !model.out_q[0].cut)))
          fail("S3: bench setup: the model does not give a 101-byte cut record");
        ready_pct = 100;
        wait_quiet("S3");
        clear_status();
      end
    endtask

    // S4: a definition level equal to the column depth is a null, under a present parent and at the top
    static task review_s4();
      lane_t lq[$];
      logic [7:0] e[$];
      case_start("S4: nulls with definition level = depth, at top level and under a present parent");
      lq.delete();
      lq.push_back(mk_lane(4, 0, 0, 64'd5));
      lq.push_back(mk_lane(4, 0, 1, 64'd7));
      lq.push_back(mk_lane(1, 0, 0, 64'd0));
      lq.push_back(mk_lane(6, 0, 0, 64'd1));
      e = '{8'h20, 8'h07};
      send_literal(lq, e, "S4 top-level nulls");
      lq.delete();
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(2, 1, 1, 64'd150));
      lq.push_back(mk_lane(3, 1, 2, 64'd1));
      lq.push_back(mk_lane(12, 1, 1, 64'd0));
      e = '{8'h1A, 8'h02, 8'h10, 8'h01};
      send_literal(lq, e, "S4 nulls under a present parent");
      lq.delete();
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(2, 1, 1, 64'd9));
      lq.push_back(mk_lane(4, 0, 1, 64'd5));
      e = '{8'h1A, 8'h00, 8'h20, 8'h05};
      send_literal(lq, e, "S4 present parent holding only a null");
      lq.delete();
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(12, 1, 2, 64'd0));
      lq.push_back(mk_lane(13, 2, 2, 64'd3));
      lq.push_back(mk_lane(12, 1, 2, 64'd0));
      lq.push_back(mk_lane(13, 2, 3, 64'd3));
      lq.push_back(mk_lane(13, 2, 2, 64'd4));
      lq.push_back(mk_lane(2, 1, 1, 64'd4));
      e = '{8'h1A, 8'h06, 8'h2A, 8'h00, 8'h2A, 8'h02, 8'h30, 8'h03};
      send_literal(lq, e, "S4 nulls at depth 2 under present parents");
      wait_quiet("S4");
    endtask

    // S5: beats of alternating sizes with no level changes must keep one full output beat a cycle
    static task review_s5();
      for (int variant = 0; variant < 3; variant++) begin
        int size_a;
        int size_b;
        longint w_start;
        longint w_cycles;
        longint figure;
        int shorts;
        longint bytes_before;
        longint beats_before;
        size_a = (variant == 0) ? 24 : (variant == 1) ? 16 : 46;
        size_b = (variant == 0) ? 40 : (variant == 1) ? 72 : 54;
        if (variant < 2)
          case_start($sformatf("S5: beats of %0d and %0d bytes alternating, no level changes", size_a, size_b));
        else
          case_start("S5: two-beat records of 46 and 54 bytes, one submessage each, one level change a beat");
        wait_quiet("S5 start");
        bytes_before = sb_bytes;
        beats_before = model.beats_in;
        ready_pct = 100;
        valid_pct = 100;
        for (int i = 0; i < 600; i++) begin
          beat_t b;
          int size;
          size = (i % 2 == 0) ? size_a : size_b;
          b = '0;
          for (int k = 0; k < lanes; k++) begin
            int col;
            int len;
            // 24 = 6 x 4, 40 = 4 x 7 + 2 x 6, 16 = 4 x 3 + 2 x 2, 72 = 6 x 12 (two-byte tags)
            col = (size == 72) ? 8 : 0;
            case (size)
              24: len = 3;
              40: len = (k < 4) ? 6 : 5;
              16: len = (k < 4) ? 2 : 1;
              default: len = 10;
            endcase
            b.data[64*k +: 64] = value_for(col, len);
            b.user[16*k +: 16] = lane_user(col, 0, 1);
          end
          b.last = (i % 10 == 9);
          // variant 2: flat fields and a LEN tag opening a submessage, then its body closed by TLAST
          if (variant == 2) begin
            for (int k = 0; k < lanes; k++) begin
              b.data[64*k +: 64] = gen_rng.next();
              if (i % 2 == 0)
                b.user[16*k +: 16] = (k == lanes - 1) ? lane_user(1, 0, 1) : lane_user(7, 0, 1);
              else
                b.user[16*k +: 16] = lane_user(11, 1, 2);
            end
            b.last = (i % 2 == 1);
          end
          in_q.push_back(b);
        end
        while (sb_bytes == bytes_before || model.beats_in < beats_before + 40)
          @(posedge clk);
        clk_wait(40);
        window_bytes = 0;
        shorts = window_short;
        window_on = 1'b1;
        w_start = cycle;
        while (in_q.size() > 0)
          @(posedge clk);
        window_on = 1'b0;
        w_cycles = cycle - w_start;
        figure = (window_bytes * 1000) / w_cycles;
        note($sformatf("S5: %0d/%0d bytes: %0d output bytes in %0d cycles, %0d bytes per 1,000 cycles, %0d short cycles",
                       size_a, size_b, window_bytes, w_cycles, figure, window_short - shorts));
        if (w_cycles < 200)
          fail($sformatf("S5: window of only %0d cycles", w_cycles));
        if (figure < 32000)
          fail($sformatf("S5: %0d/%0d-byte beats give %0d output bytes per 1,000 cycles, below 32,000",
                         size_a, size_b, figure));
        wait_quiet("S5");
      end
    endtask

    // Record ends at prefix positions
    // Directed table: column 4 is field 4 (tag 20) and column 1 field 3 LEN (tag 1A) at depth 0,
    // column 9 field 2047 LEN (tag FA 7F) at depth 0, column 2 a varint (tag 08), column 11 I64
    // (tag 09) and column 12 LEN (tag 2A) at depth 1, and column 14 LEN (tag 3A) at depth 2.

    static function string hex_text(logic [7:0] q[$]);
      string s;
      s = "";
      foreach (q[i])
        s = {s, (i == 0) ? "" : " ", $sformatf("%02x", q[i])};
      return s.toupper();
    endfunction

    static function string record_text(exp_record r);
      logic [7:0] q[$];
      string s;
      foreach (r.bytes[i])
        q.push_back(r.bytes[i].val);
      s = (q.size() == 0) ? "(empty)" : hex_text(q);
      if (r.cut)
        s = {s, " (cut)"};
      return s;
    endfunction

    static function void plan_beat(lane_t lq[$], bit last, int gap);
      plan_q.push_back(lanes_beat(lq, last));
      plan_gap.push_back(gap);
    endfunction

    // Record 20 vv
    static function void plan_flat(int value, int gap);
      lane_t lq[$];
      lq.push_back(mk_lane(4, 0, 1, 64'(value)));
      plan_beat(lq, 1'b1, gap);
    endfunction

    // Record 20 05 1A 00, with its TLAST on the open beat or on an empty beat late cycles later
    static function void plan_empty_last(int late);
      lane_t lq[$];
      lq.push_back(mk_lane(4, 0, 1, 64'd5));
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      plan_beat(lq, late == 0, 0);
      if (late > 0) begin
        lq.delete();
        plan_beat(lq, 1'b1, late);
      end
    endfunction

    // Record 1A 02 08 07, a submessage from its first field on
    static function void plan_short_open();
      lane_t lq[$];
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(2, 1, 2, 64'd7));
      plan_beat(lq, 1'b1, 0);
    endfunction

    // Record of one submessage of count I64 fields, in beats of all lanes with gap idle cycles
    // between them; returns the record's bytes as text
    static function string plan_long_open(int count, int gap);
      lane_t lq[$];
      lane_t part[$];
      logic [7:0] body[$];
      logic [7:0] whole[$];
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      for (int i = 0; i < count; i++) begin
        logic [63:0] v;
        v = gen_rng.next();
        lq.push_back(mk_lane(11, 1, 2, v));
        body.push_back(8'h09);
        for (int j = 0; j < 8; j++)
          body.push_back(v[8*j +: 8]);
      end
      for (int first = 0; first < lq.size(); first += lanes) begin
        part.delete();
        for (int k = first; k < first + lanes && k < lq.size(); k++)
          part.push_back(lq[k]);
        plan_beat(part, first + lanes >= lq.size(), (first == 0) ? 0 : gap);
      end
      whole.push_back(8'h1A);
      put_varint(whole, 64'(body.size()));
      foreach (body[i])
        whole.push_back(body[i]);
      return hex_text(whole);
    endfunction

    // The bench model must give exactly the expected records for the plan (split by " / ")
    static function void plan_expect(string expected, string what);
      ser_model scratch;
      string got;
      scratch = new(lanes);
      scratch.desc = model.desc;
      foreach (plan_q[i])
        scratch.process_beat(plan_q[i]);
      got = "";
      foreach (scratch.out_q[i])
        got = {got, (i == 0) ? "" : " / ", record_text(scratch.out_q[i])};
      if (scratch.depth != 0 || scratch.stack_bytes.size() != 0)
        got = {got, " / (still open)"};
      if (got != expected)
        fail($sformatf("%s: bench setup: the model gives \"%s\", the case expects \"%s\"", what, got, expected));
    endfunction

    static task plan_send(int count);
      for (int i = 0; i < count && plan_q.size() > 0; i++) begin
        if (plan_gap[0] > 0) begin
          while (!input_idle())
            @(posedge clk);
          clk_wait(plan_gap[0]);
        end
        in_q.push_back(plan_q.pop_front());
        void'(plan_gap.pop_front());
      end
    endtask

    // Holds m_axis_tready low behind a 300-byte flat record, so that the splice stops well ahead of
    // the case's records and reaches them only after the release
    static task hold_output();
      lane_t lq[$];
      ready_pct = 0;
      exact_lanes(lq, 300, 7, 9, 0, 0, 1);
      pack_record(lq, 0, 1'b0, -1, 0);
    endtask

    static task release_output(int idle);
      while (!input_idle())
        @(posedge clk);
      clk_wait(idle);
      ready_pct = 100;
    endtask

    // The first count records of the case must be out within the interface bound, while the
    // record behind them is still open
    static task wait_ended(longint count, string what);
      longint start;
      while (!input_idle())
        @(posedge clk);
      start = cycle;
      while (sb_records < count && cycle - start < 1024)
        @(posedge clk);
      if (sb_records < count && model.out_q.size() > 0)
        fail($sformatf("%s: record %0d has not ended within 1,024 cycles while the record behind it is open; %0d of its %0d bytes are out",
                       what, model.out_q[0].id, sb_pos, model.out_q[0].bytes.size()));
      else if (sb_records < count)
        fail($sformatf("%s: bench setup: %0d records ended, %0d expected, and none is outstanding", what, sb_records, count));
      else if (model.depth == 0)
        fail($sformatf("%s: bench setup: the next record is no longer open", what));
    endtask

    // E1: a record end followed at once by a record whose first field opens a submessage, so its
    // tag starts at the end position and its prefix position is just behind it
    static task next_record_opens();
      lane_t lq[$];
      string body;
      string what;
      int errors_before;
      longint ended;

      // variant 3 closes by a TLAST beat sent only once the record ahead is out
      for (int variant = 0; variant < 4; variant++) begin
        what = (variant == 0) ? "E1: short body, output running" :
               (variant == 1) ? "E1: short body, output held until after the close" :
               (variant == 2) ? "E1: short body, next record at a line boundary" :
                                "E1: short body, output held and released before the close";
        case_start($sformatf("%s (20 05 / 1A 02 08 07)", what));
        errors_before = err_count;
        ended = sb_records + 2;
        if (variant == 2)
          align_ring(30, "E1 align");
        plan_flat(5, 0);
        if (variant == 3) begin
          lq.delete();
          lq.push_back(mk_lane(1, 0, 1, 64'd0));
          lq.push_back(mk_lane(2, 1, 2, 64'd7));
          plan_beat(lq, 1'b0, 0);
          lq.delete();
          plan_beat(lq, 1'b1, 20);
        end else begin
          plan_short_open();
        end
        plan_expect("20 05 / 1A 02 08 07", what);
        if (variant == 1 || variant == 3)
          hold_output();
        if (variant == 3) begin
          plan_send(2);
          release_output(60);
          wait_ended(ended, what);
        end
        plan_send(plan_q.size());
        if (variant == 1)
          release_output(40);
        drain_or_recover(2000, errors_before, what);
      end

      // 35 fields make a body of 315 bytes in six beats, with a two-byte prefix
      for (int variant = 0; variant < 3; variant++) begin
        what = (variant == 0) ? "E1: long body over six beats, output running" :
               (variant == 1) ? "E1: long body over six beats, output held until after the close" :
                                "E1: long body over six beats, output held and released before the close";
        case_start($sformatf("%s (20 05 / 1A BB 02 ...)", what));
        errors_before = err_count;
        ended = sb_records + 1;
        plan_flat(5, 0);
        body = plan_long_open(35, 25);
        plan_expect({"20 05 / ", body}, what);
        if (variant != 0)
          hold_output();
        plan_send(2);
        if (variant == 2)
          release_output(60);
        if (variant != 1)
          wait_ended(ended + ((variant == 2) ? 1 : 0), what);
        plan_send(plan_q.size());
        if (variant == 1)
          release_output(40);
        drain_or_recover(2000, errors_before, what);
      end

      what = "E1: next record holds only an empty submessage with a two-byte tag, TLAST 20 cycles later";
      case_start($sformatf("%s (20 05 / FA 7F 00)", what));
      errors_before = err_count;
      plan_flat(5, 0);
      lq.push_back(mk_lane(9, 0, 1, 64'd0));
      plan_beat(lq, 1'b0, 0);
      lq.delete();
      plan_beat(lq, 1'b1, 20);
      plan_flat(6, 0);
      plan_expect("20 05 / FA 7F 00 / 20 06", what);
      plan_send(plan_q.size());
      drain_or_recover(2000, errors_before, what);
    endtask

    // E2: an empty submessage as a record's last field, whose prefix position is the record end,
    // followed at once by a record whose first field opens a submessage
    static task empty_last_then_open();
      lane_t lq[$];
      string body;
      string what;
      int errors_before;
      longint ended;

      for (int variant = 0; variant < 4; variant++) begin
        what = (variant == 0) ? "E2: TLAST 20 cycles later, short body, output running" :
               (variant == 1) ? "E2: TLAST 20 cycles later, short body, prefix position at a line boundary" :
               (variant == 2) ? "E2: TLAST on the open beat, short body, output running" :
                                "E2: TLAST 20 cycles later, short body, output held until after both closes";
        case_start($sformatf("%s (20 05 1A 00 / 1A 02 08 07)", what));
        errors_before = err_count;
        if (variant == 1)
          align_ring(29, "E2 align");
        plan_empty_last((variant == 2) ? 0 : 20);
        plan_short_open();
        plan_expect("20 05 1A 00 / 1A 02 08 07", what);
        if (variant == 3)
          hold_output();
        plan_send(plan_q.size());
        if (variant == 3)
          release_output(40);
        drain_or_recover(2000, errors_before, what);
      end

      what = "E2: TLAST 20 cycles later, long body over six beats, output running";
      case_start($sformatf("%s (20 05 1A 00 / 1A BB 02 ...)", what));
      errors_before = err_count;
      ended = sb_records + 1;
      plan_empty_last(20);
      body = plan_long_open(35, 25);
      plan_expect({"20 05 1A 00 / ", body}, what);
      plan_send(3);
      wait_ended(ended, what);
      plan_send(plan_q.size());
      drain_or_recover(2000, errors_before, what);

      what = "E2: TLAST on the open beat, next record an empty submessage with a two-byte tag";
      case_start($sformatf("%s (20 05 1A 00 / FA 7F 00)", what));
      errors_before = err_count;
      plan_empty_last(0);
      lq.push_back(mk_lane(9, 0, 1, 64'd0));
      plan_beat(lq, 1'b1, 0);
      plan_expect("20 05 1A 00 / FA 7F 00", what);
      plan_send(plan_q.size());
      drain_or_recover(2000, errors_before, what);

      what = "E2: three records of one empty submessage, each TLAST 20 cycles later";
      case_start($sformatf("%s (1A 00 / 1A 00 / 1A 00)", what));
      errors_before = err_count;
      for (int r = 0; r < 3; r++) begin
        lq.delete();
        lq.push_back(mk_lane(1, 0, 1, 64'd0));
        plan_beat(lq, 1'b0, 0);
        lq.delete();
        plan_beat(lq, 1'b1, 20);
      end
      plan_expect("1A 00 / 1A 00 / 1A 00", what);
      plan_send(plan_q.size());
      drain_or_recover(2000, errors_before, what);
    endtask

    // E3: nested empty submessages that all close at the record end, TLAST 20 cycles later
    static task nested_empty_last();
      lane_t lq[$];
      string what;
      int errors_before;

      what = "E3: depth 2";
      case_start($sformatf("%s (20 05 1A 02 2A 00 / 20 06)", what));
      errors_before = err_count;
      lq.push_back(mk_lane(4, 0, 1, 64'd5));
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(12, 1, 2, 64'd0));
      plan_beat(lq, 1'b0, 0);
      lq.delete();
      plan_beat(lq, 1'b1, 20);
      plan_flat(6, 0);
      plan_expect("20 05 1A 02 2A 00 / 20 06", what);
      plan_send(plan_q.size());
      drain_or_recover(2000, errors_before, what);

      what = "E3: depth 3";
      case_start($sformatf("%s (20 05 1A 04 2A 02 3A 00 / 20 06)", what));
      errors_before = err_count;
      lq.delete();
      lq.push_back(mk_lane(4, 0, 1, 64'd5));
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(12, 1, 2, 64'd0));
      lq.push_back(mk_lane(14, 2, 3, 64'd0));
      plan_beat(lq, 1'b0, 0);
      lq.delete();
      plan_beat(lq, 1'b1, 20);
      plan_flat(6, 0);
      plan_expect("20 05 1A 04 2A 02 3A 00 / 20 06", what);
      plan_send(plan_q.size());
      drain_or_recover(2000, errors_before, what);

      what = "E3: depth 3, one open a beat 10 cycles apart, then a record that opens a submessage";
      case_start($sformatf("%s (20 05 1A 04 2A 02 3A 00 / 1A 02 08 07)", what));
      errors_before = err_count;
      lq.delete();
      lq.push_back(mk_lane(4, 0, 1, 64'd5));
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      plan_beat(lq, 1'b0, 0);
      lq.delete();
      lq.push_back(mk_lane(12, 1, 2, 64'd0));
      plan_beat(lq, 1'b0, 10);
      lq.delete();
      lq.push_back(mk_lane(14, 2, 3, 64'd0));
      plan_beat(lq, 1'b0, 10);
      lq.delete();
      plan_beat(lq, 1'b1, 20);
      plan_short_open();
      plan_expect("20 05 1A 04 2A 02 3A 00 / 1A 02 08 07", what);
      plan_send(plan_q.size());
      drain_or_recover(2000, errors_before, what);

      what = "E3: depth 2, the inner one empty after a field of the outer";
      case_start($sformatf("%s (1A 04 08 07 2A 00 / 20 06)", what));
      errors_before = err_count;
      lq.delete();
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      lq.push_back(mk_lane(2, 1, 2, 64'd7));
      lq.push_back(mk_lane(12, 1, 2, 64'd0));
      plan_beat(lq, 1'b0, 0);
      lq.delete();
      plan_beat(lq, 1'b1, 20);
      plan_flat(6, 0);
      plan_expect("1A 04 08 07 2A 00 / 20 06", what);
      plan_send(plan_q.size());
      drain_or_recover(2000, errors_before, what);
    endtask

    // E4: an empty submessage as a record's last field, then a cut record or an empty record whose
    // end lies at the same position
    static task empty_last_then_cut();
      lane_t lq[$];
      string what;
      int errors_before;
      longint zero_before;

      // column 31 is unprogrammed, so its lane is a wire type error
      what = "E4: TLAST 20 cycles later, then a record cut on its first lane";
      case_start($sformatf("%s (20 05 1A 00 / (empty) (cut) / 20 06)", what));
      errors_before = err_count;
      zero_before = sb_zero_beats;
      plan_empty_last(20);
      lq.push_back(mk_lane(31, 0, 1, 64'd3));
      plan_beat(lq, 1'b1, 0);
      plan_flat(6, 0);
      plan_expect("20 05 1A 00 / (empty) (cut) / 20 06", what);
      plan_send(plan_q.size());
      wait_quiet(what);
      expect_zero_beats(zero_before, 1, what);
      check_status(what);
      clear_status();
      drain_or_recover(2000, errors_before, what);

      // column 13 sits at depth 2, so its lane inside one open submessage is a level error
      what = "E4: TLAST 20 cycles later, then a record that opens a submessage and is cut 20 cycles later";
      case_start($sformatf("%s (20 05 1A 00 / 1A (cut) / 20 06)", what));
      errors_before = err_count;
      plan_empty_last(20);
      lq.delete();
      lq.push_back(mk_lane(1, 0, 1, 64'd0));
      plan_beat(lq, 1'b0, 0);
      lq.delete();
      lq.push_back(mk_lane(13, 1, 3, 64'd3));
      plan_beat(lq, 1'b1, 20);
      plan_flat(6, 0);
      plan_expect("20 05 1A 00 / 1A (cut) / 20 06", what);
      plan_send(plan_q.size());
      wait_quiet(what);
      check_status(what);
      clear_status();
      drain_or_recover(2000, errors_before, what);

      for (int variant = 0; variant < 2; variant++) begin
        what = (variant == 0) ? "E4: TLAST 20 cycles later, then an empty record" :
                                "E4: TLAST on the open beat, then an empty record";
        case_start($sformatf("%s (20 05 1A 00 / (empty) / 20 06)", what));
        errors_before = err_count;
        zero_before = sb_zero_beats;
        plan_empty_last((variant == 0) ? 20 : 0);
        lq.delete();
        plan_beat(lq, 1'b1, 0);
        plan_flat(6, 0);
        plan_expect("20 05 1A 00 / (empty) / 20 06", what);
        plan_send(plan_q.size());
        wait_quiet(what);
        expect_zero_beats(zero_before, 1, what);
        drain_or_recover(2000, errors_before, what);
      end
    endtask

    // E5: a complete 300-byte flat record, then the first beat of the next record without TLAST,
    // and the input idle. The next record stops at the written position, or at its open prefix
    // slot when the beat ends with a LEN tag. Directed table: column 6 is I32 field 2 (tag 15) and
    // column 7 I64 field 3 (tag 19), both at depth 0.
    static task next_record_waits();
      lane_t lq[$];
      string what;
      string expected;
      string since;
      int errors_before;
      longint ended;
      longint records_before;
      longint bytes_before;
      longint released;
      longint start;
      bit held;
      bit opens;

      for (int variant = 0; variant < 4; variant++) begin
        held = variant < 2;
        opens = variant % 2;
        if (opens) begin
          what = "E5: 300-byte record, next record has flat fields and opens a submessage";
          expected = "20 05 15 78 56 34 12 19 EF CD AB 89 67 45 23 01 1A 02 08 07";
        end else begin
          what = "E5: 300-byte record, next record has flat fields only";
          expected = "20 05 15 78 56 34 12 19 EF CD AB 89 67 45 23 01 20 06";
        end
        if (held) begin
          what = {what, ", output held and released"};
          since = "the release";
        end else begin
          what = {what, ", output running"};
          since = "its TLAST beat";
        end
        case_start($sformatf("%s (300 bytes / %s)", what, expected));
        errors_before = err_count;
        ended = sb_records + 1;
        records_before = model.records;
        bytes_before = sb_bytes;

        // the next record: a first beat without TLAST, and its TLAST beat sent later
        lq.delete();
        lq.push_back(mk_lane(4, 0, 1, 64'd5));
        lq.push_back(mk_lane(6, 0, 1, 64'hDEAD_BEEF_1234_5678));
        lq.push_back(mk_lane(7, 0, 1, 64'h0123_4567_89AB_CDEF));
        if (opens)
          lq.push_back(mk_lane(1, 0, 1, 64'd0));
        plan_beat(lq, 1'b0, 0);
        lq.delete();
        if (opens)
          lq.push_back(mk_lane(2, 1, 2, 64'd7));
        else
          lq.push_back(mk_lane(4, 0, 1, 64'd6));
        plan_beat(lq, 1'b1, 0);
        plan_expect(expected, what);

        // the 300-byte record, then the first beat at once
        if (held) begin
          hold_output();
        end else begin
          lq.delete();
          exact_lanes(lq, 300, 7, 9, 0, 0, 1);
          pack_record(lq, 0, 1'b0, -1, 0);
        end
        plan_send(1);
        while (!input_idle())
          @(posedge clk);
        released = 0;
        if (held) begin
          release_output(60);
          released = cycle;
        end
        if (model.records != records_before + 1 || model.stack_bytes.size() != (opens ? 17 : 16))
          fail($sformatf("%s: bench setup: the model holds %0d records ended and %0d bytes of the open one",
                         what, model.records - records_before, model.stack_bytes.size()));

        // the bound runs from the TLAST beat, or from the release when the output was held
        start = (released > last_tlast_cycle) ? released : last_tlast_cycle;
        while (sb_records < ended && cycle - start < 1100)
          @(posedge clk);
        if (sb_records < ended)
          fail($sformatf("%s: the 300-byte record has not ended %0d cycles after %s while the next record is open; %0d of its 300 bytes are out",
                         what, cycle - start, since, sb_pos));
        else if (sb_end_cycle - start > 1024)
          fail($sformatf("%s: the 300-byte record ended %0d cycles after %s, over the 1,024-cycle bound",
                         what, sb_end_cycle - start, since));
        else
          note($sformatf("%s: the 300-byte record ended %0d cycles after %s, with %0d bytes of the open record out",
                         what, sb_end_cycle - start, since, sb_pos));
        if (sb_records >= ended && sb_bytes - bytes_before - sb_pos != 300)
          fail($sformatf("%s: bench setup: %0d bytes ended the first record, expected 300",
                         what, sb_bytes - bytes_before - sb_pos));
        if (model.records != records_before + 1)
          fail($sformatf("%s: bench setup: the next record is no longer open", what));

        plan_send(plan_q.size());
        drain_or_recover(2000, errors_before, what);
      end
    endtask

    // Lets the output run and waits for the input to drain; on a hang the failure is reported and
    // the tile is reset and programmed again, so the later cases still run
    static task drain_or_recover(int bound, int errors_before, string what);
      longint start;
      ready_pct = 100;
      start = cycle;
      while (!input_idle() && cycle - start < bound)
        @(posedge clk);
      if (!input_idle()) begin
        fail($sformatf("%s: the input hangs: %0d beats still wait %0d cycles after m_axis_tready rose; %0d beats taken, %0d records ended, %0d bytes of record %0d out",
                       what, in_q.size() + (cur_valid ? 1 : 0), bound, model.beats_in, sb_records, sb_pos,
                       (model.out_q.size() > 0) ? model.out_q[0].id : model.rec_id));
        note($sformatf("%s: resetting the tile to go on with the next cases", what));
        start_from_reset();
        program_table(tbl_saved, 1'b1);
        return;
      end
      wait_quiet(what);
      if (err_count != errors_before) begin
        note($sformatf("%s: resetting the tile after the failure to go on with the next cases", what));
        start_from_reset();
        program_table(tbl_saved, 1'b1);
      end
    endtask

    // S2: the ring exactly full (16,384 bytes) with the splice held at ring position 0 and the last
    // byte a LEN tag. The outermost submessage A of a record is opened with its prefix at position
    // 16,384 (0 of the ring, with the wrap bit set), which holds the splice there, and its body of
    // 16,383 bytes runs to position 32,766. The tag of the next A at 32,767 is the ring's last byte,
    // and its prefix position 32,768 wraps to 0. With m_axis_tready low the next step with bytes must
    // stall, with no overflow. Errors table: column 0 LEN at depth 0, 22 a varint at depth 0, 29 I64
    // at depth 0, 23 I64 at depth 1, 25 a varint at depth 1.
    static task review_s2(bit open_case);
      lane_t lq[$];
      longint start;
      int pad;
      int waiting;
      int low_before;
      longint cuts_before;
      int errors_before;
      string kind_text;
      errors_before = err_count;
      kind_text = open_case ? "open" : "closed";
      case_start($sformatf("S2: ring full at 16,384 bytes, splice at position 0, last byte a LEN tag, %s submessage",
                           kind_text));
      wait_quiet("S2 start");
      if (!model.ring_pos_known)
        fail("S2: bench setup: the ring position is not known");
      // pad up to position 16,352, so that 31 bytes and the tag of A end at 16,383
      pad = int'((longint'(16352) - model.ring_pos % 32768 + 32768) % 32768);
      while (pad > 0) begin
        int part;
        part = (pad > 900) ? 864 : pad;
        if (pad - part == 1)
          part -= 9;
        lq.delete();
        exact_lanes(lq, part, 29, 9, 22, 0, 1);
        pack_record(lq, 0, 1'b0, -1, 0);
        pad -= part;
        wait_input_below(8);
      end
      wait_quiet("S2 pad");
      if (model.ring_pos % 32768 != 16352)
        fail($sformatf("S2: bench setup: ring position %0d, expected 16,352", model.ring_pos % 32768));
      cuts_before = model.cuts;
      ready_pct = 0;
      lq.delete();
      exact_lanes(lq, 31, 29, 9, 22, 0, 1);
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      exact_lanes(lq, 16383, 23, 9, 25, 1, 2);
      // the next A: a replace, closing A and opening at 32,768
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      queue_open(lq);
      if (open_case) begin
        lq.delete();
        for (int i = 0; i < 60; i++)
          lq.push_back(mk_lane(23, 1, 2, gen_rng.next()));
        pack_record(lq, 0, 1'b0, -1, 0);
      end else begin
        beat_t b;
        b = in_q.pop_back();
        b.last = 1'b1;
        in_q.push_back(b);
        for (int r = 0; r < 3; r++) begin
          lq.delete();
          exact_lanes(lq, 200, 29, 9, 22, 0, 1);
          pack_record(lq, 0, 1'b0, -1, 0);
        end
      end
      low_before = tready_low_while_valid;
      start = cycle;
      while (in_q.size() > 30 && cycle - start < 5000)
        @(posedge clk);
      clk_wait(400);
      waiting = in_q.size() + (cur_valid ? 1 : 0);
      note($sformatf("S2: %0d beats still wait after 400 cycles with m_axis_tready low; ring position %0d",
                     waiting, model.ring_pos % 32768));
      if (waiting == 0 || tready_low_while_valid == low_before)
        fail("S2: the input did not stall behind the full ring");
      drain_or_recover(4000, errors_before, open_case ? "S2 open submessage" : "S2 closed submessage");
      if (model.cuts != cuts_before)
        fail("S2: bench setup: the model cut a record");
      check_status(open_case ? "S2 open submessage" : "S2 closed submessage");
    endtask

    // S2 with the output running: two elements of a repeated outermost submessage of 10,000 bytes
    // each. Together they exceed the ring, so the first must leave while the second is open.
    static task review_s2_repeated();
      lane_t lq[$];
      longint cuts_before;
      int errors_before;
      errors_before = err_count;
      case_start("S2: repeated outermost submessage, two elements of 10,000 bytes, output running");
      wait_quiet("S2 repeated start");
      cuts_before = model.cuts;
      lq.delete();
      exact_lanes(lq, 20, 29, 9, 22, 0, 1);
      for (int element = 0; element < 2; element++) begin
        lq.push_back(mk_lane(0, 0, 1, 64'd0));
        exact_lanes(lq, 10000, 23, 9, 25, 1, 2);
      end
      exact_lanes(lq, 20, 29, 9, 22, 0, 1);
      pack_record(lq, 0, 1'b0, -1, 0);
      drain_or_recover(4000, errors_before, "S2 repeated submessage");
      if (model.cuts != cuts_before)
        fail("S2: bench setup: the model cut a record");
      check_status("S2 repeated submessage");
    endtask

    // An outermost submessage with 120 children and then 120 fields of its own, in every slot
    // position. Each record takes 121 slots, so over 128 records the outermost slot lands on every
    // index, and the outermost stays open for a while after the children 112 and more allocations
    // newer than it, whose slot indices wrap past its own, have closed.
    static task slot_rotation();
      lane_t lq[$];
      case_start("slots: an outermost submessage with 120 children, at every slot index");
      for (int r = 0; r < 128; r++) begin
        lq.delete();
        lq.push_back(mk_lane(0, 0, 1, 64'd0));
        for (int c = 0; c < 120; c++) begin
          lq.push_back(mk_lane(1, 1, 2, 64'd0));
          lq.push_back(mk_lane(27, 2, 3, 64'(c)));
        end
        for (int i = 0; i < 120; i++)
          lq.push_back(mk_lane(25, 1, 2, 64'(i)));
        pack_record(lq, 0, 1'b0, -1, 0);
        wait_input_below(40);
      end
      wait_quiet("slot rotation");
      check_status("slot rotation");
    endtask

    // S6: a replace of the outermost submessage A with all 128 slots in use (A and 127 closed
    // children). The close must go alone, and the open must stall until the splice frees a slot.
    // Errors table: column 0 LEN at depth 0, 1 LEN at depth 1, 27 a varint at depth 2, 25 a varint
    // at depth 1, 29 I64 at depth 0.
    static task review_s6(int variant);
      lane_t lq[$];
      longint start;
      int waiting;
      int low_before;
      longint cuts_before;
      string open_text;
      string output_text;
      int errors_before;
      errors_before = err_count;
      // 0: the replace closes a child and A, output held; 1: the child is closed by a null first, so
      // the replace closes A alone, output held; 2: as 0 with the output running
      open_text = (variant == 1) ? "A alone open" : "a child open too";
      output_text = (variant == 2) ? "running" : "held";
      case_start($sformatf("S6: replace of the outermost submessage with 128 slots in use, %s, output %s", open_text,
                     output_text));
      wait_quiet("S6 start");
      cuts_before = model.cuts;
      ready_pct = (variant == 2) ? 100 : 0;
      lq.delete();
      // enough bytes ahead of A for the held output to stop the splice before A's prefix
      exact_lanes(lq, 300, 29, 9, 22, 0, 1);
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      for (int c = 0; c < 127; c++) begin
        lq.push_back(mk_lane(1, 1, 2, 64'd0));
        lq.push_back(mk_lane(27, 2, 3, 64'(c)));
      end
      if (variant == 1)
        lq.push_back(mk_lane(25, 1, 1, 64'd0));
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      for (int i = 0; i < 4; i++)
        lq.push_back(mk_lane(25, 1, 2, 64'(i + 300)));
      pack_record(lq, 0, 1'b0, -1, 0);
      for (int r = 0; r < 2; r++) begin
        lq.delete();
        exact_lanes(lq, 100, 29, 9, 22, 0, 1);
        pack_record(lq, 0, 1'b0, -1, 0);
      end
      low_before = tready_low_while_valid;
      start = cycle;
      while (!input_idle() && cycle - start < 600)
        @(posedge clk);
      waiting = in_q.size() + (cur_valid ? 1 : 0);
      note($sformatf("S6: %0d beats wait after %0d cycles, %0d records still to leave", waiting, cycle - start,
                     model.out_q.size()));
      // The open waits only until the splice has read the head slot record, which it may do
      // before the prefix leaves, so the stall need not reach the input pins
      note($sformatf("S6: s_axis_tready was low with a beat offered in %0d cycles", tready_low_while_valid - low_before));
      drain_or_recover(4000, errors_before, "S6");
      if (model.cuts != cuts_before)
        fail("S6: bench setup: the model cut a record");
      check_status("S6");
    endtask

    // Table of the ring and slot cases: column 0 is field 3 LEN (tag 1A), column 3 field 4 VARINT
    // (tag 20) and column 7 field 6 I64 (tag 31), all at depth 0; column 2 is field 2 VARINT (tag 10),
    // column 8 field 7 I64 (tag 39) and column 5 field 9 LEN (tag 4A), all at depth 1
    static task program_ring_slot_table();
      logic [31:0] t[32];
      for (int n = 0; n < 32; n++)
        t[n] = DESC_RESET;
      t[0] = mkdesc(3, 2, 1'b0, 0);
      t[2] = mkdesc(2, 0, 1'b0, 1);
      t[3] = mkdesc(4, 0, 1'b0, 0);
      t[5] = mkdesc(9, 2, 1'b0, 1);
      t[7] = mkdesc(6, 1, 1'b0, 0);
      t[8] = mkdesc(7, 1, 1'b0, 1);
      program_table(t, 1'b0);
      tbl_saved = t;
    endtask

    // A record whose outermost submessage has its prefix position at byte offset of its ring line and
    // a body of the given size, then a last beat whose first lane closes it: a depth-0 field (closing
    // 0), the next element's LEN lane (1, a replace), a null lane ahead of a depth-0 field (2), or a
    // null lane alone with the depth-0 field in a beat of its own (3). With body_last the last body
    // lane moves into that beat, ahead of the close. A record 20 05 follows.
    static task ring_close_case(int offset, int body, int closing, bit body_last, bit fits);
      lane_t lq[$];
      lane_t last_body;
      longint cuts_before;
      int pad;
      int errors_before;
      string what;
      string kinds[4];
      string where;
      kinds = '{"a depth-0 field", "a replace", "a null lane and a depth-0 field", "a null lane, the field a beat later"};
      where = "";
      if (body_last)
        where = " ending in the closing beat";
      what = $sformatf("ring: prefix at line byte %0d, body of %0d bytes%s, closed by %s", offset, body, where,
                       kinds[closing]);
      case_start(what);
      errors_before = err_count;
      wait_quiet(what);
      if (!model.ring_pos_known)
        fail($sformatf("%s: bench setup: the ring position is not known", what));
      cuts_before = model.cuts;
      pad = (offset - 1 - int'(model.ring_pos % 32) + 64) % 32;
      if (pad == 1)
        pad = 33;
      lq.delete();
      if (pad > 0)
        exact_lanes(lq, pad, 7, 9, 3, 0, 1);
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      exact_lanes(lq, body, 8, 9, 2, 1, 2);
      if (body_last)
        last_body = lq.pop_back();
      queue_open(lq);
      lq.delete();
      if (body_last)
        lq.push_back(last_body);
      case (closing)
        0: lq.push_back(mk_lane(3, 0, 1, 64'd9));
        1: begin
          lq.push_back(mk_lane(0, 0, 1, 64'd0));
          lq.push_back(mk_lane(8, 1, 2, gen_rng.next()));
        end
        default: lq.push_back(mk_lane(3, 0, 0, 64'd0));
      endcase
      if (closing == 2)
        lq.push_back(mk_lane(3, 0, 1, 64'd9));
      in_q.push_back(lanes_beat(lq, closing != 3));
      if (closing == 3) begin
        lq.delete();
        lq.push_back(mk_lane(3, 0, 1, 64'd9));
        in_q.push_back(lanes_beat(lq, 1'b1));
      end
      lq.delete();
      lq.push_back(mk_lane(3, 0, 1, 64'd5));
      in_q.push_back(lanes_beat(lq, 1'b1));
      wait_quiet(what);
      if (fits && model.cuts != cuts_before)
        fail($sformatf("%s: bench setup: the model cut the record", what));
      if (!fits && (model.cuts != cuts_before + 1 || model.last_cause != CAUSE_RING))
        fail($sformatf("%s: bench setup: the model gives no ring overflow", what));
      check_status(what);
      clear_status();
      drain_or_recover(1000, errors_before, what);
    endtask

    // The outermost submessage always fits when its bytes in the ring span at most 16,353 bytes, and
    // up to 16,383 when its prefix lies further back in its line. The bytes of the step that closes
    // it belong to depth 0 and never count against it.
    static task ring_close_cases();
      note("errors: ring, outermost submessages that fit, closed by a step with depth-0 bytes");
      start_from_reset();
      program_ring_slot_table();
      ready_pct = 100;
      valid_pct = 100;
      for (int closing = 0; closing < 3; closing++) begin
        ring_close_case(31, 16353, closing, 1'b0, 1'b1);
        ring_close_case(16, 16368, closing, 1'b0, 1'b1);
        ring_close_case(1, 16383, closing, 1'b0, 1'b1);
      end
      ring_close_case(31, 16353, 3, 1'b0, 1'b1);
      ring_close_case(1, 16383, 0, 1'b1, 1'b1);
      note("errors: ring, bodies one byte past the ring");
      ring_close_case(31, 16354, 0, 1'b1, 1'b0);
      ring_close_case(16, 16369, 0, 1'b0, 1'b0);
      ring_close_case(31, 16360, 1, 1'b1, 1'b0);
    endtask

    // The tile must raise the slot overflow on the 128th child of an outermost submessage, which
    // finds 128 slots in use with the head slot (the outermost itself) open, wherever the outermost
    // lies among the 256 slot numbers. closed top-level submessages are closed and sent ahead of it
    // since the last cut or reset. The children open by replace, or by open after a closing null
    // lane. The record 20 01 1A ... must end cut after 1A, and the record 20 02 behind it must follow.
    static task slot_head_case(int closed, bit by_open, bit held, bit reset_first);
      lane_t lq[$];
      longint cuts_before;
      longint start;
      int errors_before;
      bit hang;
      string what;
      string since;
      string children;
      string output_text;
      since = "cut";
      if (reset_first)
        since = "reset";
      children = "replace";
      if (by_open)
        children = "open";
      output_text = "running";
      if (held)
        output_text = "held";
      what = $sformatf("slots: outermost submessage %0d slots after the last %s, children by %s, output %s", closed,
                       since, children, output_text);
      case_start(what);
      errors_before = err_count;
      if (reset_first) begin
        start_from_reset();
        program_table(tbl_saved, 1'b1);
      end
      for (int n = closed; n > 0; n -= 32) begin
        lq.delete();
        for (int i = 0; i < ((n > 32) ? 32 : n); i++)
          lq.push_back(mk_lane(0, 0, 1, 64'd0));
        pack_record(lq, 0, 1'b0, -1, 0);
      end
      wait_quiet(what);
      cuts_before = model.cuts;
      if (held)
        ready_pct = 0;
      lq.delete();
      lq.push_back(mk_lane(3, 0, 1, 64'd1));
      lq.push_back(mk_lane(0, 0, 1, 64'd0));
      for (int c = 0; c < 128; c++) begin
        if (by_open && c > 0)
          lq.push_back(mk_lane(5, 1, 1, 64'd0));
        lq.push_back(mk_lane(5, 1, 2, 64'd0));
      end
      pack_record(lq, 0, 1'b0, -1, 0);
      lq.delete();
      lq.push_back(mk_lane(3, 0, 1, 64'd2));
      pack_record(lq, 0, 1'b0, -1, 0);

      // a hang shows as an input that never drains or records that never end
      start = cycle;
      if (held) begin
        while (!input_idle() && cycle - start < 1000)
          @(posedge clk);
        clk_wait(100);
        ready_pct = 100;
      end
      start = cycle;
      while ((!input_idle() || model.out_q.size() > 0) && cycle - start < 3000)
        @(posedge clk);
      hang = !input_idle() || model.out_q.size() > 0;
      if (hang)
        fail($sformatf("%s: the tile hangs: 3,000 cycles after the output runs, %0d beats still wait at the input and %0d records are not out, %0d bytes of record %0d out",
                       what, in_q.size() + (cur_valid ? 1 : 0), model.out_q.size(), sb_pos,
                       (model.out_q.size() > 0) ? model.out_q[0].id : model.rec_id));
      if (model.cuts != cuts_before + 1 || model.last_cause != CAUSE_SLOT)
        fail($sformatf("%s: bench setup: the model gives no slot overflow", what));
      check_status(what);
      if (hang) begin
        note($sformatf("%s: resetting the tile to go on with the next cases", what));
        start_from_reset();
        program_table(tbl_saved, 1'b1);
        return;
      end
      clear_status();
      drain_or_recover(1000, errors_before, what);
    endtask

    static task slot_head_cases();
      note("errors: slot overflow with the outermost submessage at every part of the slot numbers");
      start_from_reset();
      program_ring_slot_table();
      ready_pct = 100;
      valid_pct = 100;
      slot_head_case(0, 1'b0, 1'b0, 1'b1);
      slot_head_case(128, 1'b0, 1'b0, 1'b0);
      slot_head_case(0, 1'b1, 1'b0, 1'b1);
      slot_head_case(0, 1'b0, 1'b0, 1'b0);
      slot_head_case(127, 1'b1, 1'b0, 1'b1);
      slot_head_case(128, 1'b1, 1'b0, 1'b1);
      slot_head_case(128, 1'b0, 1'b0, 1'b1);
      slot_head_case(200, 1'b0, 1'b1, 1'b1);
      slot_head_case(255, 1'b1, 1'b0, 1'b1);
    endtask

    // Control port

    static task ahb_check_bit0(logic [11:0] addr, bit expected, string what);
      logic [31:0] v;
      ahb_rd(addr, v);
      if (v[0] !== expected)
        fail($sformatf("%s: read %03x = %08x, bit 0 expected %0d", what, addr, v, expected));
    endtask

    static task test_ahb();
      logic [31:0] t[32];
      logic [31:0] v;
      logic [31:0] values[32];
      logic [11:0] unmapped[$];
      int ids[$];
      longint lower[4];
      longint upper[4];
      note("ahb: reset values");
      start_from_reset();
      ahb_check(A_ID, ID_VALUE, "ID");
      ahb_check(A_CTRL, 32'd1, "CTRL after reset");
      ahb_check(A_SCRATCH, 32'd0, "SCRATCH after reset");
      ahb_check(A_STATE, 32'd0, "STATE after reset");
      ahb_check(A_STATUS, 32'd0, "STATUS after reset");
      for (int n = 0; n < 32; n++)
        ahb_check(A_DESC + 12'(4 * n), DESC_RESET, $sformatf("DESC[%0d] after reset", n));
      for (int n = 0; n < 8; n++)
        ahb_check(A_COUNT + 12'(4 * n), 32'd0, "counter after reset");

      note("ahb: register reads and writes");
      foreach (values[i])
        values[i] = misc_rng.next();
      values[0] = 32'hFFFF_FFFF;
      values[1] = 32'h0;
      values[2] = 32'hA5A5_A5A5;
      values[3] = 32'h5A5A_5A5A;
      for (int i = 0; i < 6; i++) begin
        ahb_wr(A_SCRATCH, values[i]);
        exp_scratch = values[i];
        ahb_check(A_SCRATCH, values[i], "SCRATCH");
      end
      ahb_wr(A_CTRL, 32'hFFFF_FFFE);
      ahb_check(A_CTRL, 32'd0, "CTRL written 0");
      ahb_wr(A_CTRL, 32'hFFFF_FFFF);
      ahb_check(A_CTRL, 32'd1, "CTRL written 1");
      ahb_wr(A_ID, 32'h1234_5678);
      ahb_check(A_ID, ID_VALUE, "ID after a write");
      ahb_wr(A_STATE, 32'hFFFF_FFFF);
      ahb_check(A_STATE, 32'd0, "STATE after a write");
      ahb_wr(A_STATUS, 32'hFFFF_FFC0);
      ahb_check(A_STATUS, 32'd0, "STATUS upper bits");
      ahb_wr(A_STATUS, 32'h3F);
      ahb_check(A_STATUS, 32'd0, "STATUS after clearing nothing");
      for (int n = 0; n < 32; n++)
        desc_write(n, values[n] ^ 32'(n << 5));
      for (int n = 0; n < 32; n++)
        ahb_check(A_DESC + 12'(4 * n), (values[n] ^ 32'(n << 5)) & DESC_MASK, $sformatf("DESC[%0d]", n));
      ahb_wr(A_COUNT, 32'hFFFF_FFFF);
      ahb_wr(A_COUNT + 12'd12, 32'hFFFF_FFFF);
      ahb_check(A_COUNT, 32'd0, "COUNT_LO[0] after a write");
      ahb_check(A_COUNT + 12'd4, 32'd0, "COUNT_HI[0] after a write");

      note("ahb: transfer sizes other than word");
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ahb_expect_error(A_ID, 1'b0, 32'd0, 3'(size), "ID read");
        ahb_expect_error(A_SCRATCH, 1'b1, 32'hDEAD_0000 + 32'(size), 3'(size), "SCRATCH write");
        ahb_expect_error(A_DESC + 12'd20, 1'b1, 32'h0000_1234, 3'(size), "DESC write");
        ahb_expect_error(A_STATUS, 1'b0, 32'd0, 3'(size), "STATUS read");
        ahb_expect_error(A_COUNT + 12'd24, 1'b0, 32'd0, 3'(size), "COUNT_LO read");
        ahb_expect_error(12'h040, 1'b0, 32'd0, 3'(size), "unmapped read");
      end
      for (int i = 1; i < 4; i++) begin
        ahb_expect_error(A_SCRATCH + 12'(i), 1'b1, 32'hDEAD_0100, 3'd2, "misaligned SCRATCH write");
        ahb_expect_error(A_ID + 12'(i), 1'b0, 32'd0, 3'd2, "misaligned ID read");
        ahb_expect_error(A_DESC + 12'd20 + 12'(i), 1'b1, 32'h0000_1234, 3'd2, "misaligned DESC write");
        ahb_expect_error(A_COUNT + 12'(i), 1'b0, 32'd0, 3'd2, "misaligned COUNT_LO read");
        ahb_expect_error(12'h044 + 12'(i), 1'b0, 32'd0, 3'd2, "misaligned unmapped read");
      end
      ahb_check(A_SCRATCH, exp_scratch, "SCRATCH after refused writes");
      ahb_check(A_DESC + 12'd20, tbl[5], "DESC[5] after refused writes");

      note("ahb: unmapped addresses");
      unmapped = '{12'h014, 12'h018, 12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h220, 12'h224, 12'h2FC, 12'h300,
                   12'h7F0, 12'hFFC};
      for (int i = 0; i < 6; i++)
        unmapped.push_back(12'h400 + 12'(misc_rng.below(768) * 4));
      foreach (unmapped[i]) begin
        ahb_wr(unmapped[i], misc_rng.next());
        ahb_check(unmapped[i], 32'd0, "unmapped address");
      end
      ahb_check(A_SCRATCH, exp_scratch, "SCRATCH after unmapped writes");
      for (int n = 0; n < 32; n++)
        ahb_check(A_DESC + 12'(4 * n), tbl[n], "DESC after unmapped writes");

      note("ahb: idle, busy, other slave and pipelined transfers");
      ids.delete();
      ids.push_back(ahb_push(A_SCRATCH, 1'b1, 32'h1111_1111, 3'd2, 2'b00, 1'b1, 0));
      ids.push_back(ahb_push(A_SCRATCH, 1'b1, 32'h2222_2222, 3'd2, 2'b01, 1'b1, 0));
      ids.push_back(ahb_push(A_SCRATCH, 1'b1, 32'h3333_3333, 3'd2, 2'b10, 1'b0, 3));
      ids.push_back(ahb_push(A_SCRATCH, 1'b0, 32'd0, 3'd2, 2'b10, 1'b1, 0));
      ids.push_back(ahb_push(A_DESC + 12'd28, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, 2));
      ids.push_back(ahb_push(A_SCRATCH, 1'b1, 32'h4444_4444, 3'd2, 2'b10, 1'b1, 0));
      ids.push_back(ahb_push(A_DESC + 12'd28, 1'b1, 32'h0001_2345, 3'd2, 2'b11, 1'b1, 0));
      ids.push_back(ahb_push(A_DESC + 12'd28, 1'b0, 32'd0, 3'd2, 2'b10, 1'b1, 0));
      ids.push_back(ahb_push(A_SCRATCH, 1'b0, 32'd0, 3'd2, 2'b10, 1'b1, 0));
      ids.push_back(ahb_push(A_COUNT + 12'd8, 1'b0, 32'd0, 3'd2, 2'b10, 1'b1, 0));
      ids.push_back(ahb_push(A_ID, 1'b0, 32'd0, 3'd2, 2'b10, 1'b1, 0));
      foreach (ids[i])
        ahb_wait(ids[i]);
      if (ahb_res_rdata[ids[3]] != exp_scratch)
        fail($sformatf("SCRATCH read after idle, busy and other-slave writes: %08x, expected %08x",
                       ahb_res_rdata[ids[3]], exp_scratch));
      exp_scratch = 32'h4444_4444;
      model.desc[7] = 32'h0001_2345;
      tbl[7] = 32'h0001_2345;
      if (ahb_res_rdata[ids[7]] != 32'h0001_2345)
        fail($sformatf("pipelined DESC[7] read: %08x", ahb_res_rdata[ids[7]]));
      if (ahb_res_rdata[ids[8]] != exp_scratch)
        fail($sformatf("pipelined SCRATCH read: %08x", ahb_res_rdata[ids[8]]));
      if (ahb_res_rdata[ids[10]] != ID_VALUE)
        fail("pipelined ID read");
      foreach (ids[i])
        if (ahb_res_err[ids[i]])
          fail($sformatf("pipelined transfer %0d got ERROR", i));

      note("ahb: counter snapshots while counting");
      random_table(t);
      program_table(t, 1'b0);
      set_p_sub(25, 20);
      for (int i = 0; i < 150; i++)
        gen_random_record(gen_rng.range(0, 200), 5);
      ready_pct = 70;
      valid_pct = 80;
      for (int i = 0; i < 40 && in_q.size() > 0; i++) begin
        int n;
        logic [31:0] lo;
        logic [31:0] hi;
        n = i % 4;
        lower[0] = model.beats_in;
        lower[1] = sb_records;
        lower[2] = sb_cuts;
        lower[3] = sb_bytes;
        ahb_rd(A_COUNT + 12'(8 * n), lo);
        ahb_rd(A_COUNT + 12'(8 * n + 4), hi);
        upper[0] = model.beats_in;
        upper[1] = model.records;
        upper[2] = model.cuts;
        upper[3] = sb_bytes;
        if (hi != 32'd0)
          fail($sformatf("COUNT_HI[%0d] = %08x while counting", n, hi));
        if (longint'(lo) < lower[n] || longint'(lo) > upper[n])
          fail($sformatf("COUNT_LO[%0d] = %0d while counting, outside %0d to %0d", n, lo, lower[n], upper[n]));
        clk_wait(gen_rng.range(0, 40));
      end
      wait_quiet("counter traffic");
      check_counters("counters at a quiet point");

      note("ahb: STATUS bits and clearing");
      desc_write(31, DESC_RESET);
      tbl_index();
      begin
        lane_t lq[$];
        lq.push_back(mk_lane(31, 0, 1, 64'd1));
        pack_record(lq, 0, 1'b0, -1, 0);
        lq.delete();
        lq.push_back(mk_lane(16, 17, 1, 64'd1));
        pack_record(lq, 0, 1'b0, -1, 0);
      end
      wait_quiet("status records");
      check_status("STATUS after two errors");
      ahb_wr(A_STATUS, 32'h1);
      model.status[0] = 1'b0;
      check_status("STATUS after clearing bit 0");
      ahb_wr(A_STATUS, 32'h0);
      check_status("STATUS after writing 0");
      ahb_wr(A_STATUS, 32'hFFFF_FFFE);
      model.status = 6'd0;
      check_status("STATUS after clearing all");

      note("ahb: descriptor write in mid-traffic");
      desc_write(5, mkdesc(5, 0, 1'b0, 0));
      ready_pct = 100;
      valid_pct = 100;
      for (int i = 0; i < 500; i++) begin
        beat_t b;
        b = '0;
        for (int k = 0; k < lanes; k++) begin
          if (gen_rng.chance(80)) begin
            b.data[64*k +: 64] = gen_rng.next() >> gen_rng.below(64);
            b.user[16*k +: 16] = lane_user(5, 0, 1);
          end else begin
            b.user[16*k +: 16] = invalid_lane().user;
          end
        end
        b.last = gen_rng.chance(40);
        in_q.push_back(b);
      end
      begin
        beat_t b;
        b = in_q.pop_back();
        b.last = 1'b1;
        in_q.push_back(b);
      end
      wait_accepted(100);
      model.desc_new[5] = mkdesc(6, 0, 1'b0, 0);
      model.alt_active = 1'b1;
      clk_wait(30);
      ahb_wr(A_DESC + 12'd20, mkdesc(6, 0, 1'b0, 0));
      model.desc[5] = mkdesc(6, 0, 1'b0, 0);
      tbl[5] = model.desc[5];
      model.alt_active = 1'b0;
      wait_quiet("descriptor write in mid-traffic");
      if (model.setup_error)
        fail("bench setup: the two descriptors give different lengths");
      if (sb_choice.size() == 0)
        fail("no beat was in flight during the descriptor write");
      note($sformatf("ahb: %0d beats in flight during the descriptor write", sb_choice.size()));

      note("ahb: STREAM_EN");
      for (int i = 0; i < 120; i++)
        gen_random_record(gen_rng.range(0, 200), 0);
      wait_accepted(40);
      ahb_wr(A_CTRL, 32'd0);
      exp_ctrl = 32'd0;
      clk_wait(16);
      begin
        longint taken_before;
        taken_before = model.beats_in;
        clk_wait(300);
        if (model.beats_in != taken_before)
          fail($sformatf("%0d beats taken while STREAM_EN was 0", model.beats_in - taken_before));
        if (model.out_q.size() > 0 && model.dropping == 0 && model.depth == 0 && model.out_q.size() > 0)
          note($sformatf("ahb: %0d records still out while the input is held", model.out_q.size()));
      end
      ahb_check_bit0(A_CTRL, 1'b0, "CTRL while stopped");
      ahb_wr(A_CTRL, 32'd1);
      exp_ctrl = 32'd1;
      wait_quiet("STREAM_EN");

      note("ahb: ERROR while the clk domain is in reset");
      off_edge();
      rst_n = 1'b0;
      clk_domain_reset_seen();
      hclk_wait(4);
      ahb_check_bit0(A_STATE, 1'b1, "STATE while rst_n is low");
      ahb_expect_error(A_STATUS, 1'b0, 32'd0, 3'd2, "STATUS read in clk reset");
      ahb_expect_error(A_DESC + 12'd12, 1'b0, 32'd0, 3'd2, "DESC read in clk reset");
      ahb_expect_error(A_DESC + 12'd12, 1'b1, 32'h0000_0123, 3'd2, "DESC write in clk reset");
      ahb_expect_error(A_COUNT, 1'b0, 32'd0, 3'd2, "COUNT_LO read in clk reset");
      ahb_expect_error(A_COUNT + 12'd12, 1'b0, 32'd0, 3'd2, "COUNT_HI read in clk reset");
      ahb_expect_error(A_STATUS, 1'b1, 32'h3F, 3'd2, "STATUS write in clk reset");
      ahb_check(A_ID, ID_VALUE, "ID in clk reset");
      ahb_check(A_SCRATCH, exp_scratch, "SCRATCH in clk reset");
      ahb_wr(A_SCRATCH, 32'h600D_F00D);
      exp_scratch = 32'h600D_F00D;
      ahb_check(A_SCRATCH, exp_scratch, "SCRATCH written in clk reset");
      ahb_check_bit0(A_CTRL, 1'b1, "CTRL in clk reset");
      off_edge();
      rst_n = 1'b1;
      wait_state_clear();
      ahb_check(A_DESC + 12'd12, DESC_RESET, "first DESC read after rst_n");
      check_counters("counters after rst_n");
      check_status("STATUS after rst_n");
    endtask

    // Resets

    static task small_table();
      logic [31:0] t[32];
      for (int n = 0; n < 32; n++)
        t[n] = DESC_RESET;
      t[0] = mkdesc(1, 2, 1'b0, 0);
      t[1] = mkdesc(2, 0, 1'b1, 1);
      t[2] = mkdesc(3, 0, 1'b0, 0);
      t[3] = mkdesc(4, 1, 1'b0, 0);
      t[4] = mkdesc(5, 5, 1'b0, 1);
      t[5] = mkdesc(300, 2, 1'b0, 1);
      t[6] = mkdesc(7, 0, 1'b0, 2);
      t[7] = mkdesc(8, 0, 1'b0, 1);
      program_table(t, 1'b1);
    endtask

    static task queue_traffic(int count);
      set_p_sub(30, 25);
      for (int i = 0; i < count; i++)
        gen_random_record(gen_rng.range(0, 160), 3);
    endtask

    // Holds an empty record and then a record cut by the reset table on the input, so the first
    // beats after rst_n are taken as soon as s_axis_tready rises
    static function void queue_first_beats();
      beat_t b;
      b = '0;
      for (int k = 0; k < lanes; k++)
        b.user[16*k +: 16] = invalid_lane().user;
      b.last = 1'b1;
      in_q.push_back(b);
      b.user[15:0] = lane_user(0, 0, 1);
      in_q.push_back(b);
    endfunction

    static task check_first_beats(string what);
      longint start;
      start = cycle;
      while (model.beats_in < 2 && cycle - start < 64)
        @(posedge clk);
      if (model.beats_in < 2)
        fail($sformatf("%s: s_axis_tready did not take the first beats within 64 cycles", what));
      wait_quiet(what);
      if (model.records != 2 || model.cuts != 1)
        fail($sformatf("%s: bench model saw %0d records, %0d cut", what, model.records, model.cuts));
      check_status(what);
    endtask

    // Recovery after a reset of one or both domains
    static task recover(bit did_clk, bit did_h, string what);
      if (did_h) begin
        // the fourth hclk edge after hresetn rises takes the first transfer
        hclk_wait(2);
        ahb_check(A_SCRATCH, 32'd0, {what, ": first transfer after hresetn"});
        ahb_check_bit0(A_CTRL, 1'b1, {what, ": CTRL after hresetn"});
      end else begin
        ahb_check(A_SCRATCH, exp_scratch, {what, ": SCRATCH kept through rst_n"});
      end
      wait_state_clear();
      if (did_clk) begin
        ahb_check(A_DESC, DESC_RESET, {what, ": first DESC read after rst_n"});
        check_first_beats(what);
        check_counters({what, ": counters after rst_n"});
        clear_status();
        small_table();
      end else begin
        ahb_check(A_DESC + 12'd4, tbl[1], {what, ": DESC kept through hresetn"});
      end
    endtask

    // rst_n falls at a given point of a clk period in which both s_axis_tready and m_axis_tvalid
    // are high. Both must hold their values until the next rising edge, and be low after the third
    // at the latest. The first beats of the next record wait on s_axis through the reset, so
    // s_axis_tready high at a later edge would take a beat with the clk domain in reset.
    static task reset_inside_period(int round);
      real fractions[6];
      longint rise;
      longint offset;
      logic [1:0] held;
      logic [1:0] seen;
      int edges;
      bit found;
      string what;
      fractions = '{0.03, 0.2, 0.4, 0.55, 0.75, 0.95};
      offset = longint'(fractions[round] * real'(clk_period_ps));
      what = $sformatf("rst_n falling %0d ps after a rising clk edge", offset);
      case_start($sformatf("resets: %s", what));
      queue_traffic(40);
      ready_pct = 100;
      valid_pct = 100;
      wait_accepted(12);
      found = 1'b0;
      for (int i = 0; i < 2000 && !found; i++) begin
        @(posedge clk);
        rise = sim_ps();
        #(0.005);
        found = s_axis_tready && m_axis_tvalid;
      end
      if (!found)
        fail($sformatf("%s: bench setup: no cycle with s_axis_tready and m_axis_tvalid both high", what));
      held = {s_axis_tready, m_axis_tvalid};
      #(real'(rise + offset - sim_ps()) / 1000.0);
      rst_n = 1'b0;
      clk_domain_reset_seen();
      queue_first_beats();
      #(0.001);
      seen = {s_axis_tready, m_axis_tvalid};
      if (seen != held)
        fail($sformatf("%s: s_axis_tready %0d to %0d and m_axis_tvalid %0d to %0d within 1 ps of rst_n, between clk edges",
                       what, held[1], seen[1], held[0], seen[0]));
      #(real'(rise + clk_period_ps - 5 - sim_ps()) / 1000.0);
      seen = {s_axis_tready, m_axis_tvalid};
      if (seen != held)
        fail($sformatf("%s: s_axis_tready %0d to %0d and m_axis_tvalid %0d to %0d before the next rising clk edge",
                       what, held[1], seen[1], held[0], seen[0]));

      // low after the second or third rising edge, and no beat taken once the domain is in reset
      edges = 0;
      while (sim_ps() - rise - offset < longint'(rst_min_ns * 1000.0)) begin
        @(posedge clk);
        edges++;
        if (edges >= 4 && s_axis_tvalid && s_axis_tready)
          fail($sformatf("%s: a beat is taken at rising clk edge %0d after rst_n fell, with the clk domain in reset",
                         what, edges));
        if (edges >= 4 && m_axis_tvalid && m_axis_tready)
          fail($sformatf("%s: m_axis_tvalid high at rising clk edge %0d after rst_n fell, with the clk domain in reset",
                         what, edges));
        #(0.005);
        seen = {s_axis_tready, m_axis_tvalid};
        if (edges == 3 && seen != 2'b00)
          fail($sformatf("%s: s_axis_tready %0d and m_axis_tvalid %0d after the third rising clk edge after rst_n fell",
                         what, seen[1], seen[0]));
      end
      off_edge();
      rst_n = 1'b1;
      recover(1'b1, 1'b0, what);
      wait_quiet(what);
      check_counters(what);
    endtask

    static task test_resets();
      int waits[3];

      note("resets: random start state, then both resets at their minimum length");
      rst_n = 1'b1;
      hresetn = 1'b1;
      bench_ready = 1'b1;
      valid_pct = 50;
      ready_pct = 50;
      for (int i = 0; i < 40; i++) begin
        beat_t b;
        b.data = {gen_rng.next(), gen_rng.next(), gen_rng.next(), gen_rng.next(), gen_rng.next(), gen_rng.next(),
                  gen_rng.next(), gen_rng.next()};
        b.user = {gen_rng.next(), gen_rng.next()};
        b.last = gen_rng.chance(30);
        b.force_cause = 4'd0;
        in_q.push_back(b);
      end
      clk_wait(gen_rng.range(20, 200));
      #(real'(gen_rng.below(900)) / 1000.0);
      fork
        reset_pulse(1'b1, 1'b0, rst_min_ns);
        begin
          #(real'(gen_rng.below(3000)) / 1000.0);
          reset_pulse(1'b0, 1'b1, rst_min_ns);
        end
      join
      checks_on = 1'b1;
      edge_watch = 1'b1;
      queue_first_beats();
      valid_pct = 100;
      ready_pct = 100;
      recover(1'b1, 1'b1, "random start");

      note("resets: transfers before the fourth hclk edge are ignored");
      ahb_wr(A_SCRATCH, 32'hCAFE_0001);
      exp_scratch = 32'hCAFE_0001;
      @(posedge hclk);
      #(0.6);
      hresetn = 1'b0;
      exp_scratch = 32'd0;
      exp_ctrl = 32'd1;
      #(rst_min_ns);
      @(posedge hclk);
      #(0.4);
      hresetn = 1'b1;
      begin
        int early;
        int first;
        early = ahb_push(A_SCRATCH, 1'b1, 32'hBAD0_0002, 3'd2, 2'b10, 1'b1, 0);
        @(posedge hclk);
        @(posedge hclk);
        #(0.1);
        first = ahb_push(A_SCRATCH, 1'b0, 32'd0, 3'd2, 2'b10, 1'b1, 0);
        ahb_wait(early);
        ahb_wait(first);
        if (ahb_res_err[early] || ahb_res_waits[early] != 0)
          fail($sformatf("transfer before the fourth hclk edge: error %0d, %0d wait states; expected OKAY with none",
                         ahb_res_err[early], ahb_res_waits[early]));
        if (ahb_res_err[first] || ahb_res_rdata[first] != 32'd0)
          fail($sformatf("read at the fourth hclk edge after hresetn: %08x, error %0d; the write before it must be ignored",
                         ahb_res_rdata[first], ahb_res_err[first]));
      end
      @(posedge hclk);
      #(0.6);
      hresetn = 1'b0;
      #(rst_min_ns);
      @(posedge hclk);
      #(0.4);
      hresetn = 1'b1;
      begin
        int first;
        @(posedge hclk);
        @(posedge hclk);
        #(0.1);
        first = ahb_push(A_DESC + 12'd4, 1'b0, 32'd0, 3'd2, 2'b10, 1'b1, 0);
        ahb_wait(first);
        if (ahb_res_err[first] || ahb_res_rdata[first] != tbl[1])
          fail($sformatf("DESC read at the fourth hclk edge after hresetn: %08x, error %0d, expected %08x",
                         ahb_res_rdata[first], ahb_res_err[first], tbl[1]));
      end

      note("resets: rst_n alone in mid-traffic");
      ahb_wr(A_SCRATCH, 32'h0BAD_CAFE);
      exp_scratch = 32'h0BAD_CAFE;
      for (int round = 0; round < 3; round++) begin
        queue_traffic(40);
        ready_pct = 60 + 20 * round;
        wait_accepted(20 + gen_rng.below(60));
        #(real'(gen_rng.below(900)) / 1000.0);
        fork
          begin
            logic [31:0] v;
            bit err;
            bit ab;
            ahb_access(A_DESC + 12'd8, 1'b0, 32'd0, 3'd2, v, err, ab);
          end
          begin
            #(real'(gen_rng.below(4000)) / 1000.0);
            off_edge();
            rst_n = 1'b0;
            clk_domain_reset_seen();
            queue_first_beats();
            #((round == 0) ? rst_min_ns : rst_min_ns + 30.0);
            off_edge();
            rst_n = 1'b1;
          end
        join
        recover(1'b1, 1'b0, "rst_n in mid-traffic");
        queue_traffic(20);
        wait_quiet("after rst_n");
        check_counters("after rst_n");
      end

      note("resets: rst_n falls at points inside a clk period, both streams busy");
      for (int round = 0; round < 6; round++)
        reset_inside_period(round);

      note("resets: hresetn alone in mid-traffic");
      for (int round = 0; round < 3; round++) begin
        ahb_wr(A_SCRATCH, 32'h1357_0000 + 32'(round));
        exp_scratch = 32'h1357_0000 + 32'(round);
        queue_traffic(40);
        ready_pct = 70;
        wait_accepted(20);
        if (round == 1) begin
          // hresetn must set STREAM_EN again
          ahb_wr(A_CTRL, 32'd0);
          clk_wait(40);
        end
        #(real'(gen_rng.below(2500)) / 1000.0);
        fork
          begin
            logic [31:0] v;
            bit err;
            bit ab;
            ahb_access((round == 2) ? A_COUNT : A_DESC + 12'd4, 1'b0, 32'd0, 3'd2, v, err, ab);
          end
          begin
            #(real'(gen_rng.below(5000)) / 1000.0);
            reset_pulse(1'b0, 1'b1, rst_min_ns + real'(gen_rng.below(5000)) / 1000.0);
          end
        join
        recover(1'b0, 1'b1, "hresetn in mid-traffic");
        wait_quiet("after hresetn");
        check_counters("after hresetn");
        check_status("after hresetn");
      end

      note("resets: both resets at their minimum length");
      for (int round = 0; round < 6; round++) begin
        real offset;
        queue_traffic(30);
        ready_pct = 50 + 10 * round;
        wait_accepted(gen_rng.range(5, 60));
        #(real'(gen_rng.below(900)) / 1000.0);
        offset = (round < 2) ? 0.0 : real'(gen_rng.below(12000)) / 1000.0 - 6.0;
        fork
          begin
            logic [31:0] v;
            bit err;
            bit ab;
            if (round % 2 == 1)
              ahb_access(A_DESC + 12'd8, 1'b1, 32'h0000_0055, 3'd2, v, err, ab);
          end
          begin
            if (offset < 0.0)
              #(-offset);
            reset_pulse(1'b1, 1'b0, rst_min_ns);
          end
          begin
            if (offset > 0.0)
              #(offset);
            reset_pulse(1'b0, 1'b1, rst_min_ns);
          end
        join
        queue_first_beats();
        recover(1'b1, 1'b1, $sformatf("both resets, offset %0.3f ns", offset));
        queue_traffic(10);
        wait_quiet("after both resets");
        check_counters("after both resets");
      end

      note("resets: a reset in each cycle of a transfer between the clocks");
      for (int access = 0; access < 3; access++) begin
        int id;
        id = ahb_push((access == 1) ? A_COUNT + 12'd8 : A_DESC + 12'd36, access == 0, 32'h0000_2222, 3'd2, 2'b10,
                      1'b1, 0);
        ahb_wait(id);
        waits[access] = ahb_res_waits[id];
        if (access == 0) begin
          model.desc[9] = 32'h0000_2222;
          tbl[9] = 32'h0000_2222;
        end
        note($sformatf("resets: access kind %0d takes %0d wait states", access, waits[access]));
      end
      for (int kind = 0; kind < 3; kind++) begin
        for (int access = 0; access < 3; access++) begin
          for (int k = 0; k <= waits[access] + 2; k++) begin
            int id;
            logic [31:0] old_value;
            logic [31:0] new_value;
            logic [31:0] v;
            bit do_clk;
            bit do_h;
            do_clk = (kind != 1);
            do_h = (kind != 0);
            old_value = tbl[9];
            new_value = misc_rng.next() & DESC_MASK;
            id = ahb_push((access == 1) ? A_COUNT + 12'd8 : A_DESC + 12'd36, access == 0, new_value, 3'd2, 2'b10,
                          1'b1, 0);
            hclk_wait(k);
            #(real'(misc_rng.below(2400)) / 1000.0);
            reset_pulse(do_clk, do_h, rst_min_ns + real'(misc_rng.below(2000)) / 1000.0);
            ahb_wait(id);
            if (do_h)
              hclk_wait(3);
            wait_state_clear();
            ahb_rd(A_DESC + 12'd36, v);
            if (do_clk && v != DESC_RESET)
              fail($sformatf("reset kind %0d at transfer cycle %0d: DESC[9] = %08x after rst_n", kind, k, v));
            if (!do_clk && v != old_value && v != new_value)
              fail($sformatf("reset kind %0d at transfer cycle %0d: DESC[9] = %08x, expected %08x or %08x",
                             kind, k, v, old_value, new_value));
            if (access == 2 && !ahb_res_err[id] && !ahb_res_abort[id] && ahb_res_rdata[id] != old_value)
              fail($sformatf("reset kind %0d at transfer cycle %0d: DESC[9] read OKAY with %08x, the value before was %08x",
                             kind, k, ahb_res_rdata[id], old_value));
            if (!do_clk && access != 0 && v != old_value)
              fail($sformatf("reset kind %0d at transfer cycle %0d: a counter read changed DESC[9]", kind, k));
            if (!do_clk && ahb_res_err[id] == 1'b0 && ahb_res_abort[id] == 1'b0 && access == 0 && v != new_value)
              fail($sformatf("reset kind %0d at transfer cycle %0d: the write got OKAY but did not land", kind, k));
            model.desc[9] = v;
            tbl[9] = v;
            desc_write(9, v ^ 32'h0000_0101);
            ahb_check(A_DESC + 12'd36, (v ^ 32'h0000_0101) & DESC_MASK, "DESC[9] after the reset");
            read_counter(0, v);
            ahb_check(A_SCRATCH, exp_scratch, "SCRATCH after the reset");
          end
        end
      end
      small_table();
      queue_traffic(30);
      wait_quiet("after the transfer resets");
      check_counters("after the transfer resets");
      check_status("after the transfer resets");

      case_start("resets: test_mode takes both resets straight from the pins");
      off_edge();
      test_mode = 1'b1;
      hclk_wait(3);
      ahb_wr(A_SCRATCH, 32'h7E57_0001);
      exp_scratch = 32'h7E57_0001;
      ahb_check(A_SCRATCH, exp_scratch, "SCRATCH in test mode");
      queue_traffic(10);
      wait_quiet("test mode traffic");
      check_counters("test mode traffic");
      reset_pulse(1'b0, 1'b1, rst_min_ns);
      hclk_wait(5);
      ahb_check(A_SCRATCH, 32'd0, "SCRATCH after hresetn in test mode");
      ahb_check_bit0(A_CTRL, 1'b1, "CTRL after hresetn in test mode");
      ahb_wr(A_SCRATCH, 32'h7E57_0002);
      exp_scratch = 32'h7E57_0002;
      ahb_check(A_SCRATCH, exp_scratch, "SCRATCH written after hresetn in test mode");
      reset_pulse(1'b1, 1'b0, rst_min_ns);
      wait_state_clear();
      ahb_check(A_DESC + 12'd4, DESC_RESET, "DESC[1] after rst_n in test mode");
      check_counters("counters after rst_n in test mode");
      small_table();
      queue_traffic(10);
      wait_quiet("test mode traffic after rst_n");
      check_counters("test mode traffic after rst_n");
      off_edge();
      test_mode = 1'b0;
      hclk_wait(3);
      ahb_check(A_SCRATCH, exp_scratch, "SCRATCH after leaving test mode");
      queue_traffic(10);
      wait_quiet("after leaving test mode");
      check_counters("after leaving test mode");
    endtask

  endclass

  // Top-level sequence

  initial begin : main
    longint watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_record=%d", trace_record));
    void'($value$plusargs("period_ns=%f", clk_period));
    lanes = DUT_LANES;
    rst_min_ns = 16.0 * clk_period;
    if (rst_min_ns < 4.0 * HCLK_PERIOD)
      rst_min_ns = 4.0 * HCLK_PERIOD;
    rst_min_ns = rst_min_ns + 0.05;
    model = new(lanes);
    gen_rng = new(64'(seed) * 64'd1000003 + 64'd17);
    drv_rng = new(64'(seed) * 64'd7919 + 64'd3);
    sink_rng = new(64'(seed) * 64'd104729 + 64'd5);
    misc_rng = new(64'(seed) * 64'd1299709 + 64'd11);
    for (int n = 0; n < 32; n++)
      tbl[n] = DESC_RESET;
    tb_seq::tbl_index();
    tb_seq::set_p_sub(25, 20);
    note($sformatf("test %s, seed %0d, %0d lanes, clk %0.3f ns", test_name, seed, lanes, clk_period));
    if (test_name != "resets") begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    bench_ready = 1'b1;
    watchdog_ns = 400000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload": tb_seq::test_workload();
      "random": tb_seq::test_random();
      "errors": tb_seq::test_errors();
      "ahb": tb_seq::test_ahb();
      "resets": tb_seq::test_resets();
      "directed": tb_seq::test_directed();
      "rate_edge": tb_seq::test_rate_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (model.out_q.size() > 0)
      fail($sformatf("%0d records never came out", model.out_q.size()));
    if (model.ring_unsure)
      fail("bench setup: the ring rule was applied near its limit with the ring position unknown");
    note($sformatf("done: %0d records, %0d cut, %0d bytes out, %0d beats in", sb_records, sb_cuts, sb_bytes,
                   model.beats_in));
    if (err_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", err_count);
    $finish;
  end
endmodule
