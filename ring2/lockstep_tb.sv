`timescale 1ns/1ps

// Lock-step testbench of revision B's tile (modules renamed b_*) and the derivative with two ring RAMs
module lockstep_tb;

  localparam int LANES = 6;
  localparam int MAX_DEPTH = 4;
  localparam real HCLK_HALF = 1.25;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h008;
  localparam logic [11:0] ADDRESS_STATE = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_DESC = 12'h100;
  localparam logic [11:0] ADDRESS_COUNT = 12'h200;

  // Shared inputs
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic s_axis_tvalid = 1'b0;
  logic [LANES*64-1:0] s_axis_tdata = '0;
  logic [LANES*16-1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tready = 1'b0;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'd0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = 3'd0;
  logic [3:0] ahb_prot = 4'b0011;
  logic ahb_mastlock = 1'b0;
  logic ahb_ready;
  logic [31:0] ahb_wdata = '0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs of revision B (ref) and of the derivative (dut)
  logic ref_s_axis_tready;
  logic ref_m_axis_tvalid;
  logic [255:0] ref_m_axis_tdata;
  logic [31:0] ref_m_axis_tkeep;
  logic ref_m_axis_tlast;
  logic [32:0] ref_m_axis_tuser;
  logic ref_ahb_readyout;
  logic ref_ahb_resp;
  logic [31:0] ref_ahb_rdata;
  logic [15:0] ref_scan_out;

  logic dut_s_axis_tready;
  logic dut_m_axis_tvalid;
  logic [255:0] dut_m_axis_tdata;
  logic [31:0] dut_m_axis_tkeep;
  logic dut_m_axis_tlast;
  logic [32:0] dut_m_axis_tuser;
  logic dut_ahb_readyout;
  logic dut_ahb_resp;
  logic [31:0] dut_ahb_rdata;
  logic [15:0] dut_scan_out;

  // One slave on the bus, so HREADY is revision B's HREADYOUT for both tiles
  assign ahb_ready = ref_ahb_readyout;

  b_gaeta_ser #(.LANES(LANES)) u_ref (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ref_s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (ref_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (ref_m_axis_tdata),
    .m_axis_tkeep  (ref_m_axis_tkeep),
    .m_axis_tlast  (ref_m_axis_tlast),
    .m_axis_tuser  (ref_m_axis_tuser),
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
    .ahb_readyout  (ref_ahb_readyout),
    .ahb_resp      (ref_ahb_resp),
    .ahb_rdata     (ref_ahb_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  gaeta_ser #(.LANES(LANES)) u_dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (dut_s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (dut_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (dut_m_axis_tdata),
    .m_axis_tkeep  (dut_m_axis_tkeep),
    .m_axis_tlast  (dut_m_axis_tlast),
    .m_axis_tuser  (dut_m_axis_tuser),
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
    .ahb_readyout  (dut_ahb_readyout),
    .ahb_resp      (dut_ahb_resp),
    .ahb_rdata     (dut_ahb_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  // Random streams
  // Each process draws from its own xorshift state, so a seed gives the same run whatever order the
  // simulator runs processes in within a time step.
  localparam int DRAW_RECORDS = 0;
  localparam int DRAW_DRIVER = 1;
  localparam int DRAW_SINK = 2;
  localparam int DRAW_BUS = 3;
  localparam int DRAW_SEQUENCE = 4;

  longint unsigned draw_state [5];

  function automatic longint unsigned draw(int stream);
    longint unsigned x;
    x = draw_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    draw_state[stream] = x;
    return x;
  endfunction

  function automatic int below(int stream, int limit);
    longint unsigned bound;
    if (limit <= 1)
      return 0;
    bound = 64'(limit);
    return int'(draw(stream) % bound);
  endfunction

  function automatic int between(int stream, int low, int high);
    return low + below(stream, high - low + 1);
  endfunction

  function automatic bit chance(int stream, int percent);
    return below(stream, 100) < percent;
  endfunction

  // Clocks
  initial begin
    forever begin
      #0.454 clk = 1'b1;
      #0.455 clk = 1'b0;
    end
  end

  initial begin
    #0.777;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  realtime clk_edge_time = 0.0;
  realtime hclk_edge_time = 0.0;
  longint cycle = 0;
  longint hclk_cycle = 0;

  always @(clk)
    clk_edge_time = $realtime;

  always @(hclk)
    hclk_edge_time = $realtime;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // Mismatch reports
  // Every mismatch is counted, the first few of each kind are printed, and the run stops some cycles
  // after the first one so that the other kinds get a chance to show.
  localparam int KIND_PORT = 0;
  localparam int KIND_RING = 1;
  localparam int KIND_RAM = 2;
  localparam int PRINT_LIMIT = 12;
  localparam int RUN_ON_CYCLES = 3000;

  longint mismatches [3] = '{0, 0, 0};
  longint first_mismatch_cycle = -1;

  function automatic void mismatch(int kind, string what, string reference, string derivative);
    mismatches[kind]++;
    if (first_mismatch_cycle < 0)
      first_mismatch_cycle = cycle;
    if (mismatches[kind] <= PRINT_LIMIT)
      $error("cycle %0d: %s differs: revision B %s, derivative %s", cycle, what, reference, derivative);
  endfunction

  function automatic void compare_port(string name, logic [255:0] reference, logic [255:0] derivative);
    if (reference !== derivative)
      mismatch(KIND_PORT, {"port ", name}, $sformatf("%0h", reference), $sformatf("%0h", derivative));
  endfunction

  task automatic compare_ports();
    compare_port("s_axis_tready", 256'(ref_s_axis_tready), 256'(dut_s_axis_tready));
    compare_port("m_axis_tvalid", 256'(ref_m_axis_tvalid), 256'(dut_m_axis_tvalid));
    compare_port("m_axis_tdata", ref_m_axis_tdata, dut_m_axis_tdata);
    compare_port("m_axis_tkeep", 256'(ref_m_axis_tkeep), 256'(dut_m_axis_tkeep));
    compare_port("m_axis_tlast", 256'(ref_m_axis_tlast), 256'(dut_m_axis_tlast));
    compare_port("m_axis_tuser", 256'(ref_m_axis_tuser), 256'(dut_m_axis_tuser));
    compare_port("ahb_readyout", 256'(ref_ahb_readyout), 256'(dut_ahb_readyout));
    compare_port("ahb_resp", 256'(ref_ahb_resp), 256'(dut_ahb_resp));
    compare_port("ahb_rdata", 256'(ref_ahb_rdata), 256'(dut_ahb_rdata));
    compare_port("scan_out", 256'(ref_scan_out), 256'(dut_scan_out));
  endtask

  // Port, ring and RAM comparison
  // Every output comes from a register on one of the two clocks, so each is compared half a period
  // after each rising edge of either clock.
  always @(negedge clk)
    compare_ports();

  always @(negedge hclk)
    compare_ports();

  always @(negedge clk) begin
    if (u_ref.u_ring.wr_ready !== u_dut.u_ring.wr_ready)
      mismatch(KIND_RING, "ring wr_ready", $sformatf("%b", u_ref.u_ring.wr_ready),
               $sformatf("%b", u_dut.u_ring.wr_ready));
    if (u_ref.u_ring.rd_data !== u_dut.u_ring.rd_data)
      mismatch(KIND_RING, "ring rd_data", $sformatf("%h", u_ref.u_ring.rd_data), $sformatf("%h", u_dut.u_ring.rd_data));
  end

  // Each bank's wide word against its four narrow RAMs, slice k in bits 64k to 64k+63. A word is
  // reported when it starts to differ, not again in every cycle that it still does.
  for (genvar bank = 0; bank < 2; bank++) begin : g_image
    bit word_differs [256];

    always @(negedge clk) begin
      for (int word = 0; word < 256; word++) begin
        logic [255:0] narrow_word;
        logic [255:0] wide_word;
        narrow_word = {u_ref.u_ring.g_bank[bank].g_slice[3].u_ram.u_ram.mem[word],
                       u_ref.u_ring.g_bank[bank].g_slice[2].u_ram.u_ram.mem[word],
                       u_ref.u_ring.g_bank[bank].g_slice[1].u_ram.u_ram.mem[word],
                       u_ref.u_ring.g_bank[bank].g_slice[0].u_ram.u_ram.mem[word]};
        wide_word = u_dut.u_ring.g_bank[bank].u_ram.u_ram.mem[word];
        if (narrow_word !== wide_word && !word_differs[word])
          mismatch(KIND_RAM, $sformatf("RAM image bank %0d word %0d", bank, word), $sformatf("%h", narrow_word),
                   $sformatf("%h", wide_word));
        word_differs[word] = narrow_word !== wide_word;
      end
    end
  end

  // Coverage counts
  longint bank_conflicts = 0;
  longint pending_writes = 0;
  longint buffer_reads = 0;
  longint write_waits = 0;
  longint output_stalls = 0;
  longint input_gaps = 0;
  longint beats_in = 0;
  longint records_in = 0;
  longint beats_out = 0;
  longint cut_records = 0;
  longint last_beat_in = -1000;
  longint last_beat_out = -1000;

  // Ring events, seen at revision B's ring ports
  // A read and a write of one bank in the same cycle is a conflict. The read wins, so an accepted
  // write stays pending in its bank's buffer until a cycle without a read of that bank, and a read
  // of its line meanwhile is answered from the buffer.
  bit [1:0] pending_bank = '0;
  logic [8:0] pending_line [2];

  always @(negedge clk) begin
    bit read;
    bit write;
    read = u_ref.u_ring.rd_en === 1'b1;
    write = u_ref.u_ring.ring_we === 1'b1 && u_ref.u_ring.wr_ready === 1'b1;
    if (read && u_ref.u_ring.ring_we === 1'b1 && u_ref.u_ring.rd_line[0] === u_ref.u_ring.ring_line[0]) begin
      bank_conflicts++;
      if (write)
        pending_writes++;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (write && u_ref.u_ring.ring_line[0] == bank[0]) begin
        pending_bank[bank] = read && u_ref.u_ring.rd_line[0] == bank[0];
        pending_line[bank] = u_ref.u_ring.ring_line;
      end else begin
        pending_bank[bank] = pending_bank[bank] && read && u_ref.u_ring.rd_line[0] == bank[0];
      end
    end
    if (read && pending_bank[u_ref.u_ring.rd_line[0]] && pending_line[u_ref.u_ring.rd_line[0]] === u_ref.u_ring.rd_line)
      buffer_reads++;
    if (rst_n === 1'b0)
      pending_bank = '0;
    if (u_ref.u_ring.ring_we === 1'b1 && u_ref.u_ring.wr_ready === 1'b0)
      write_waits++;
    if (ref_m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0)
      output_stalls++;
  end

  // Descriptor table
  // Columns 0 to 30 are written with a random table that has LEN and value columns at every depth
  // the records use, two of them with invalid wire types. Column 31 keeps its reset value.
  logic [31:0] table_value [32];
  int value_columns [MAX_DEPTH+1][32];
  int value_count [MAX_DEPTH+1];
  int open_columns [MAX_DEPTH][32];
  int open_count [MAX_DEPTH];
  int bad_wire_column;

  function automatic logic [31:0] descriptor(int field, int wire_type, bit zigzag, int depth);
    return {11'd0, depth[4:0], zigzag, wire_type[2:0], 1'b0, field[10:0]};
  endfunction

  function automatic void new_table();
    logic [31:0] entries [$];
    int depth;
    int wire_type;
    for (int level = 0; level <= MAX_DEPTH; level++) begin
      if (level < MAX_DEPTH)
        entries.push_back(descriptor(between(DRAW_RECORDS, 1, 2047), 2, 1'b0, level));
      entries.push_back(descriptor(between(DRAW_RECORDS, 1, 15), 0, 1'b0, level));
      entries.push_back(descriptor(between(DRAW_RECORDS, 16, 2047), 0, 1'b1, level));
      entries.push_back(descriptor(between(DRAW_RECORDS, 1, 2047), 1, 1'b0, level));
      entries.push_back(descriptor(between(DRAW_RECORDS, 1, 2047), 5, 1'b0, level));
    end
    while (entries.size() < 29) begin
      depth = below(DRAW_RECORDS, MAX_DEPTH + 1);
      case (below(DRAW_RECORDS, 4))
        0: wire_type = 0;
        1: wire_type = 1;
        2: wire_type = 5;
        default: wire_type = depth < MAX_DEPTH ? 2 : 0;
      endcase
      entries.push_back(descriptor(between(DRAW_RECORDS, 1, 2047), wire_type, chance(DRAW_RECORDS, 50), depth));
    end
    entries.push_back(descriptor(between(DRAW_RECORDS, 1, 2047), 3, 1'b0, 0));
    entries.push_back(descriptor(between(DRAW_RECORDS, 1, 2047), 6, 1'b0, 2));

    for (int column = 30; column > 0; column--) begin
      int other;
      logic [31:0] swap;
      other = below(DRAW_RECORDS, column + 1);
      swap = entries[column];
      entries[column] = entries[other];
      entries[other] = swap;
    end
    for (int column = 0; column < 31; column++)
      table_value[column] = entries[column];
    table_value[31] = 32'h0000_7000;

    for (int level = 0; level <= MAX_DEPTH; level++)
      value_count[level] = 0;
    for (int level = 0; level < MAX_DEPTH; level++)
      open_count[level] = 0;
    for (int column = 0; column < 32; column++) begin
      depth = int'(table_value[column][20:16]);
      wire_type = int'(table_value[column][14:12]);
      if (wire_type == 2) begin
        open_columns[depth][open_count[depth]] = column;
        open_count[depth]++;
      end else if (wire_type == 0 || wire_type == 1 || wire_type == 5) begin
        value_columns[depth][value_count[depth]] = column;
        value_count[depth]++;
      end else if (column < 31) begin
        bad_wire_column = column;
      end
    end
  endfunction

  // Records
  // Lanes follow the level rules from a tracked open depth: fields at the open depth, opens, closes
  // to any outer level followed by a field or an open there, and nulls. About one record in twelve
  // carries one lane that raises an error, and the lanes after it are still sent.
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] user;
  } lane_t;

  typedef struct packed {
    logic [LANES*64-1:0] data;
    logic [LANES*16-1:0] user;
    logic                last;
  } beat_t;

  beat_t beat_queue [$];

  function automatic lane_t present_lane(int column, int repetition, int definition);
    lane_t lane;
    int shift;
    shift = below(DRAW_RECORDS, 64);
    lane.data = draw(DRAW_RECORDS) >> shift;
    if (chance(DRAW_RECORDS, 10))
      lane.data = -lane.data;
    lane.user = {1'b1, definition[4:0], repetition[4:0], column[4:0]};
    return lane;
  endfunction

  function automatic lane_t idle_lane();
    lane_t lane;
    lane.data = draw(DRAW_RECORDS);
    lane.user = 16'(draw(DRAW_RECORDS));
    lane.user[15] = 1'b0;
    return lane;
  endfunction

  function automatic int pick_value(int level);
    return value_columns[level][below(DRAW_RECORDS, value_count[level])];
  endfunction

  function automatic int pick_open(int level);
    return open_columns[level][below(DRAW_RECORDS, open_count[level])];
  endfunction

  function automatic lane_t error_lane(int open_depth);
    int column;
    case (below(DRAW_RECORDS, 4))
      0: return present_lane(bad_wire_column, 0, int'(table_value[bad_wire_column][20:16]) + 1);
      1: return present_lane(31, 0, 1);
      2: return present_lane(pick_value(0), 17, 1);
      default: begin
        column = pick_value(MAX_DEPTH);
        return present_lane(column, open_depth, MAX_DEPTH + 1);
      end
    endcase
  endfunction

  function automatic void new_record();
    lane_t lanes [$];
    int count;
    int depth;
    int error_at;
    int level;
    int column;
    int shape;

    shape = below(DRAW_RECORDS, 100);
    if (shape < 4)
      count = 0;
    else if (shape < 75)
      count = between(DRAW_RECORDS, 1, 40);
    else
      count = between(DRAW_RECORDS, 40, 240);
    error_at = (count > 0 && chance(DRAW_RECORDS, 8)) ? below(DRAW_RECORDS, count) : -1;

    depth = 0;
    for (int item = 0; item < count; item++) begin
      if (item == error_at && depth < MAX_DEPTH) begin
        lanes.push_back(error_lane(depth));
        continue;
      end
      shape = below(DRAW_RECORDS, 100);
      if (shape < 12 && depth < MAX_DEPTH) begin
        lanes.push_back(present_lane(pick_open(depth), depth, depth + 1));
        depth++;
      end else if (shape < 28 && depth > 0) begin
        level = below(DRAW_RECORDS, depth);
        if (level < MAX_DEPTH && chance(DRAW_RECORDS, 40)) begin
          lanes.push_back(present_lane(pick_open(level), level, level + 1));
          depth = level + 1;
        end else begin
          lanes.push_back(present_lane(pick_value(level), level, level + 1));
          depth = level;
        end
      end else if (shape < 36) begin
        level = between(DRAW_RECORDS, 0, depth);
        column = below(DRAW_RECORDS, 32);
        lanes.push_back(present_lane(column, level, below(DRAW_RECORDS, int'(table_value[column][20:16]) + 1)));
        depth = level;
      end else begin
        lanes.push_back(present_lane(pick_value(depth), between(DRAW_RECORDS, depth, 16),
                                     between(DRAW_RECORDS, depth + 1, 17)));
      end
    end

    // Beats: valid lanes in order, with idle lanes in the free slots
    do begin
      beat_t beat;
      int take;
      take = chance(DRAW_RECORDS, 60) ? LANES : below(DRAW_RECORDS, LANES + 1);
      if (take > lanes.size())
        take = lanes.size();
      for (int slot = 0; slot < LANES; slot++) begin
        lane_t lane;
        if (take > 0 && (take >= LANES - slot || chance(DRAW_RECORDS, 50))) begin
          lane = lanes.pop_front();
          take--;
        end else begin
          lane = idle_lane();
        end
        beat.data[64*slot +: 64] = lane.data;
        beat.user[16*slot +: 16] = lane.user;
      end
      beat.last = lanes.size() == 0;
      beat_queue.push_back(beat);
    end while (lanes.size() > 0);
  endfunction

  // Stream input driver
  // Gaps fall between beats, from one cycle to a few hundred, and their rate changes every few
  // hundred cycles, so the ring drains now and then and the read and write pointers meet on one bank
  // again.
  bit traffic_on = 1'b0;
  bit last_record = 1'b0;
  bit beat_offered = 1'b0;
  int gap_left = 0;
  int gap_percent = 10;

  int driver_left = 0;

  always @(posedge clk) begin
    if (driver_left > 0) begin
      driver_left--;
    end else begin
      case (below(DRAW_DRIVER, 4))
        0: gap_percent = 0;
        1: gap_percent = 5;
        2: gap_percent = 20;
        default: gap_percent = 60;
      endcase
      driver_left = between(DRAW_DRIVER, 200, 3000);
    end
    if (beat_offered && s_axis_tvalid && ref_s_axis_tready === 1'b1) begin
      beats_in++;
      last_beat_in = cycle;
      if (s_axis_tlast)
        records_in++;
      void'(beat_queue.pop_front());
      beat_offered = 1'b0;
    end
    if (!traffic_on) begin
      beat_queue.delete();
      beat_offered = 1'b0;
      gap_left = 0;
    end else if (!beat_offered) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (chance(DRAW_DRIVER, gap_percent)) begin
        gap_left = chance(DRAW_DRIVER, 90) ? between(DRAW_DRIVER, 1, 12) : between(DRAW_DRIVER, 50, 400);
        input_gaps++;
      end else begin
        if (beat_queue.size() == 0 && !last_record)
          new_record();
        beat_offered = beat_queue.size() > 0;
      end
    end

    s_axis_tvalid <= beat_offered;
    if (beat_offered) begin
      s_axis_tdata <= beat_queue[0].data;
      s_axis_tuser <= beat_queue[0].user;
      s_axis_tlast <= beat_queue[0].last;
    end else begin
      s_axis_tdata <= {draw(DRAW_DRIVER), draw(DRAW_DRIVER), draw(DRAW_DRIVER), draw(DRAW_DRIVER),
                       draw(DRAW_DRIVER), draw(DRAW_DRIVER)};
      s_axis_tuser <= {draw(DRAW_DRIVER), draw(DRAW_DRIVER)};
      s_axis_tlast <= chance(DRAW_DRIVER, 50);
    end
    scan_in <= 16'(draw(DRAW_DRIVER));
  end

  // Stream output sink
  // The sink changes its manner every few hundred cycles: always ready, ready at random, or stalled
  // long enough to fill part of the ring.
  int sink_left = 0;
  int ready_percent = 100;
  bit drain = 1'b0;

  always @(posedge clk) begin
    if (ref_m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats_out++;
      last_beat_out = cycle;
      if (ref_m_axis_tlast === 1'b1 && ref_m_axis_tuser[32] === 1'b1)
        cut_records++;
    end
    if (drain) begin
      ready_percent = 100;
    end else if (sink_left > 0) begin
      sink_left--;
    end else begin
      case (below(DRAW_SINK, 4))
        0: begin
          ready_percent = 100;
          sink_left = between(DRAW_SINK, 100, 2000);
        end
        1: begin
          ready_percent = between(DRAW_SINK, 20, 95);
          sink_left = between(DRAW_SINK, 100, 2000);
        end
        2: begin
          ready_percent = 0;
          sink_left = between(DRAW_SINK, 20, 1500);
        end
        default: begin
          ready_percent = between(DRAW_SINK, 60, 100);
          sink_left = between(DRAW_SINK, 10, 200);
        end
      endcase
    end
    m_axis_tready <= chance(DRAW_SINK, ready_percent);
  end

  // AHB-Lite master, one transfer at a time
  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [31:0] data;
    logic [2:0]  size;
    int          ticket;
  } request_t;

  typedef enum { BUS_IDLE, BUS_ADDRESS, BUS_DATA } bus_phase_t;

  request_t request_queue [$];
  request_t current;
  bus_phase_t bus_phase = BUS_IDLE;
  int next_ticket = 0;
  int hclk_since_reset = 0;
  bit done [int];
  logic [31:0] result_data [int];
  bit result_error [int];
  bit result_aborted [int];
  longint ahb_transfers = 0;
  longint ahb_errors = 0;

  function automatic void finish(request_t request, logic [31:0] data, bit error, bit aborted);
    result_data[request.ticket] = data;
    result_error[request.ticket] = error;
    result_aborted[request.ticket] = aborted;
    done[request.ticket] = 1'b1;
    if (!aborted) begin
      ahb_transfers++;
      if (error)
        ahb_errors++;
    end
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (bus_phase != BUS_IDLE)
        finish(current, '0, 1'b0, 1'b1);
      while (request_queue.size() > 0)
        finish(request_queue.pop_front(), '0, 1'b0, 1'b1);
      bus_phase = BUS_IDLE;
      hclk_since_reset = 0;
    end else begin
      if (hclk_since_reset < 1000)
        hclk_since_reset++;
      if (bus_phase == BUS_DATA && ahb_ready === 1'b1) begin
        finish(current, ref_ahb_rdata, ref_ahb_resp === 1'b1, 1'b0);
        bus_phase = BUS_IDLE;
      end
      if (bus_phase == BUS_ADDRESS && ahb_ready === 1'b1) begin
        bus_phase = BUS_DATA;
        ahb_wdata <= current.write ? current.data : 32'(draw(DRAW_BUS));
      end
      // The port takes transfers from the fourth rising edge after hresetn rises
      if (bus_phase == BUS_IDLE && request_queue.size() > 0 && hclk_since_reset >= 3) begin
        current = request_queue.pop_front();
        bus_phase = BUS_ADDRESS;
      end
    end

    if (bus_phase == BUS_ADDRESS) begin
      ahb_sel <= 1'b1;
      ahb_trans <= 2'b10;
      ahb_addr <= current.address;
      ahb_write <= current.write;
      ahb_size <= current.size;
    end else begin
      ahb_sel <= chance(DRAW_BUS, 20);
      ahb_trans <= chance(DRAW_BUS, 50) ? 2'b01 : 2'b00;
      ahb_addr <= 12'(draw(DRAW_BUS));
      ahb_write <= chance(DRAW_BUS, 50);
      ahb_size <= 3'(draw(DRAW_BUS));
    end
    ahb_burst <= 3'(draw(DRAW_BUS));
    ahb_prot <= 4'(draw(DRAW_BUS));
    ahb_mastlock <= chance(DRAW_BUS, 10);
  end

  function automatic int post(logic [11:0] address, bit write, logic [31:0] data, logic [2:0] size);
    request_t request;
    request.address = address;
    request.write = write;
    request.data = data;
    request.size = size;
    request.ticket = next_ticket;
    next_ticket++;
    request_queue.push_back(request);
    return request.ticket;
  endfunction

  task automatic wait_done(int ticket);
    int waited;
    waited = 0;
    while (!done.exists(ticket)) begin
      @(posedge hclk);
      waited++;
      if (waited == 2000)
        $fatal(1, "LOCKSTEP FAIL: AHB transfer %0d to %03h never completed", ticket, current.address);
    end
  endtask

  task automatic access(input logic [11:0] address, input bit write, input logic [31:0] data,
                        input logic [2:0] size, output logic [31:0] read_data, output bit error);
    int ticket;
    ticket = post(address, write, data, size);
    wait_done(ticket);
    read_data = result_data[ticket];
    error = result_error[ticket] || result_aborted[ticket];
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    access(address, 1'b1, data, 3'd2, ignored, error);
  endtask

  task automatic bus_read(logic [11:0] address);
    logic [31:0] ignored;
    bit error;
    access(address, 1'b0, '0, 3'd2, ignored, error);
  endtask

  // Register traffic during the streams
  task automatic random_access();
    int column;
    int counter;
    logic [31:0] value;
    bit error;
    case (below(DRAW_SEQUENCE, 20))
      0, 1, 2, 3: bus_read(ADDRESS_STATUS);
      4, 5: bus_write(ADDRESS_STATUS, 32'h0000_007F);
      6, 7, 8: begin
        counter = below(DRAW_SEQUENCE, 4);
        bus_read(ADDRESS_COUNT + 12'(8 * counter));
        bus_read(ADDRESS_COUNT + 12'(8 * counter + 4));
      end
      9, 10: begin
        bus_write(ADDRESS_SCRATCH, 32'(draw(DRAW_SEQUENCE)));
        bus_read(ADDRESS_SCRATCH);
      end
      11: bus_read(ADDRESS_ID);
      12: bus_read(ADDRESS_STATE);
      13, 14: begin
        column = below(DRAW_SEQUENCE, 32);
        bus_write(ADDRESS_DESC + 12'(4 * column), table_value[column]);
        bus_read(ADDRESS_DESC + 12'(4 * column));
      end
      15: bus_read(12'h020 + 12'(4 * below(DRAW_SEQUENCE, 56)));
      16: access(ADDRESS_STATUS + 12'(below(DRAW_SEQUENCE, 3) + 1), chance(DRAW_SEQUENCE, 50), '0, 3'd2, value, error);
      17: access(ADDRESS_DESC, chance(DRAW_SEQUENCE, 50), table_value[0], 3'd1, value, error);
      18: begin
        bus_write(ADDRESS_CTRL, 32'd0);
        repeat (between(DRAW_SEQUENCE, 5, 80)) @(posedge hclk);
        bus_write(ADDRESS_CTRL, 32'd1);
      end
      default: bus_read(ADDRESS_CTRL);
    endcase
    repeat (below(DRAW_SEQUENCE, 30)) @(posedge hclk);
  endtask

  // Table programming after a clk reset
  // STATE.CLK_RESET must read 0 before clk-domain registers can be written.
  task automatic program_table();
    logic [31:0] value;
    bit error;
    int polls;
    polls = 0;
    do begin
      access(ADDRESS_STATE, 1'b0, '0, 3'd2, value, error);
      polls++;
      if (polls == 200)
        $fatal(1, "LOCKSTEP FAIL: STATE.CLK_RESET still set after %0d reads", polls);
    end while (error || value[0] !== 1'b0);

    new_table();
    for (int column = 0; column < 31; column++) begin
      access(ADDRESS_DESC + 12'(4 * column), 1'b1, table_value[column], 3'd2, value, error);
      if (error)
        $fatal(1, "LOCKSTEP FAIL: descriptor %0d write got ERROR after the clk reset", column);
    end
  endtask

  // Resets
  // An asynchronous reset pin moves only between clock edges, so it never races a flop.
  localparam int RESET_CLK = 0;
  localparam int RESET_HCLK = 1;
  localparam int RESET_BOTH = 2;

  longint resets [3] = '{0, 0, 0};
  longint resets_recovered = 0;
  longint beats_out_at_reset = 0;
  bit reset_pending_recovery = 1'b0;

  task automatic off_edge();
    forever begin
      realtime now;
      now = $realtime;
      if (now - clk_edge_time >= 0.1 && now - clk_edge_time <= 0.35 &&
          now - hclk_edge_time >= 0.1 && now - hclk_edge_time <= 1.15)
        return;
      #0.05;
    end
  endtask

  // Both minimum lengths are 16 clk cycles and 4 hclk cycles
  task automatic hold_reset();
    longint clk_start;
    longint hclk_start;
    clk_start = cycle;
    hclk_start = hclk_cycle;
    while (cycle - clk_start < 16 || hclk_cycle - hclk_start < 4)
      @(posedge clk or posedge hclk);
    off_edge();
  endtask

  function automatic bit in_traffic();
    return cycle - last_beat_in <= 8 && cycle - last_beat_out <= 8;
  endfunction

  task automatic note_recovery();
    if (reset_pending_recovery && beats_out - beats_out_at_reset >= 64)
      resets_recovered++;
    reset_pending_recovery = 1'b0;
  endtask

  // Both resets of a pair rise together or one after the other, in either order
  task automatic reset_in_traffic(int kind);
    int ticket;
    bit clk_domain;
    bit hclk_domain;
    bit counted;
    clk_domain = kind != RESET_HCLK;
    hclk_domain = kind != RESET_CLK;

    note_recovery();
    for (int waited = 0; waited < 20000 && !in_traffic(); waited++)
      @(posedge clk);
    counted = in_traffic();

    // A clk-domain access is under way when the reset comes, in a random cycle of its crossing
    ticket = post(ADDRESS_COUNT + 12'(8 * below(DRAW_SEQUENCE, 4)), 1'b0, '0, 3'd2);
    repeat (below(DRAW_SEQUENCE, 10)) @(posedge hclk);
    off_edge();
    if (clk_domain) begin
      rst_n = 1'b0;
      traffic_on = 1'b0;
    end
    if (hclk_domain)
      hresetn = 1'b0;
    hold_reset();
    if (kind == RESET_BOTH) begin
      if (chance(DRAW_SEQUENCE, 50))
        rst_n = 1'b1;
      else
        hresetn = 1'b1;
      repeat (below(DRAW_SEQUENCE, 20)) @(posedge clk);
      off_edge();
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
    if (counted)
      resets[kind]++;
    $display("cycle %0d: %s released%s", cycle, kind == RESET_CLK ? "rst_n" : kind == RESET_HCLK ? "hresetn" :
             "rst_n and hresetn", counted ? "" : ", not in traffic");
    wait_done(ticket);

    // The first access after an hclk reset goes across at once
    if (hclk_domain)
      bus_read(ADDRESS_COUNT + 12'(8 * below(DRAW_SEQUENCE, 4)));
    if (clk_domain) begin
      program_table();
      traffic_on = 1'b1;
    end
    beats_out_at_reset = beats_out;
    reset_pending_recovery = 1'b1;
  endtask

  // Run
  longint run_cycles = 600000;
  int seed = 1;
  int reset_rounds = 2;

  task automatic stop_failed(string why);
    $display("LOCKSTEP FAIL: %s; mismatches: ports %0d, ring %0d, RAM image %0d, first at cycle %0d", why,
             mismatches[KIND_PORT], mismatches[KIND_RING], mismatches[KIND_RAM], first_mismatch_cycle);
    $fatal(1, "lock-step run failed");
  endtask

  always @(posedge clk) begin
    if (first_mismatch_cycle >= 0 && cycle >= first_mismatch_cycle + RUN_ON_CYCLES)
      stop_failed("the tiles differ");
  end

  function automatic string counts();
    return $sformatf({"records_in %0d, beats_in %0d, beats_out %0d, cut_records %0d, bank_conflicts %0d, ",
                      "pending_writes %0d, buffer_reads %0d, write_waits %0d, output_stalls %0d, input_gaps %0d, ",
                      "clk_resets %0d, hclk_resets %0d, both_resets %0d, recovered %0d, ahb_transfers %0d, ",
                      "ahb_errors %0d"},
                     records_in, beats_in, beats_out, cut_records, bank_conflicts, pending_writes, buffer_reads,
                     write_waits, output_stalls, input_gaps, resets[RESET_CLK], resets[RESET_HCLK],
                     resets[RESET_BOTH], resets_recovered, ahb_transfers, ahb_errors);
  endfunction

  initial begin
    int kinds [$];
    longint segment;
    longint quiet;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("rounds=%d", reset_rounds));
    for (int stream = 0; stream < 5; stream++)
      draw_state[stream] = (64'(seed) * 64'h9E37_79B9_7F4A_7C15) ^ (64'(stream + 1) << 32) ^ 64'h2545_F491;

    // Both resets from the start, then the table
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge clk);
    hold_reset();
    rst_n = 1'b1;
    hresetn = 1'b1;
    program_table();
    traffic_on = 1'b1;

    for (int round = 0; round < reset_rounds; round++) begin
      kinds.push_back(RESET_CLK);
      kinds.push_back(RESET_HCLK);
      kinds.push_back(RESET_BOTH);
    end
    for (int index = kinds.size() - 1; index > 0; index--) begin
      int other;
      int swap;
      other = below(DRAW_SEQUENCE, index + 1);
      swap = kinds[index];
      kinds[index] = kinds[other];
      kinds[other] = swap;
    end
    segment = run_cycles / (kinds.size() + 1);
    foreach (kinds[index]) begin
      while (cycle < segment * (index + 1))
        random_access();
      reset_in_traffic(kinds[index]);
    end
    while (cycle < run_cycles)
      random_access();

    // The record under way is finished, the output drained with the sink always ready, and the
    // counters and status read out of both tiles
    note_recovery();
    last_record = 1'b1;
    drain = 1'b1;
    quiet = 0;
    while (quiet < 1100) begin
      @(posedge clk);
      quiet = (ref_m_axis_tvalid === 1'b1 || beat_queue.size() > 0) ? 0 : quiet + 1;
    end
    traffic_on = 1'b0;
    for (int counter = 0; counter < 4; counter++) begin
      bus_read(ADDRESS_COUNT + 12'(8 * counter));
      bus_read(ADDRESS_COUNT + 12'(8 * counter + 4));
    end
    bus_read(ADDRESS_STATUS);
    repeat (4) @(posedge hclk);

    if (first_mismatch_cycle >= 0)
      stop_failed("the tiles differ");
    // Runs much shorter than the default may see no write wait, which comes a few times in 100,000 cycles
    if (records_in == 0 || beats_out == 0 || cut_records == 0 || bank_conflicts == 0 || pending_writes == 0 ||
        buffer_reads == 0 || write_waits == 0 || output_stalls == 0 || input_gaps == 0 || resets[RESET_CLK] == 0 ||
        resets[RESET_HCLK] == 0 || resets[RESET_BOTH] == 0 || resets_recovered < kinds.size())
      stop_failed({"a count is short: ", counts()});
    $display("LOCKSTEP PASS: %0d cycles, counts %s", cycle, counts());
    $finish;
  end

endmodule
