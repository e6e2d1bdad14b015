// Gaeta-SER Protocol Buffers serializer tile
module gaeta_ser #(
  parameter int LANES = 6
) (
  // Clocks and resets
  input  logic                clk,
  input  logic                hclk,
  input  logic                rst_n,
  input  logic                hresetn,

  // Stream in from the column reader
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic [LANES*64-1:0] s_axis_tdata,
  input  logic [LANES*16-1:0] s_axis_tuser,
  input  logic                s_axis_tlast,

  // Stream out to the DMA
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic [255:0]        m_axis_tdata,
  output logic [31:0]         m_axis_tkeep,
  output logic                m_axis_tlast,
  output logic [32:0]         m_axis_tuser,

  // AHB-Lite slave
  input  logic                ahb_sel,
  input  logic [11:0]         ahb_addr,
  input  logic [1:0]          ahb_trans,
  input  logic                ahb_write,
  input  logic [2:0]          ahb_size,
  input  logic [2:0]          ahb_burst,
  input  logic [3:0]          ahb_prot,
  input  logic                ahb_mastlock,
  input  logic                ahb_ready,
  input  logic [31:0]         ahb_wdata,
  output logic                ahb_readyout,
  output logic                ahb_resp,
  output logic [31:0]         ahb_rdata,

  // Test
  input  logic                scan_en,
  input  logic                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  // Resets
  logic rst;
  logic hrst;

  // The clk reset asserts on a clock edge, because it masks the stream handshakes at the pins
  ser_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_clk_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ser_reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_pin (hresetn),
    .test_mode (test_mode),
    .rst       (hrst)
  );

  // The scan stage rewires these after placement
  assign scan_out = '0;

  // Control
  logic        ctrl_stream_en;
  logic        stream_en;
  logic        cross_req;
  logic        cross_write;
  logic [9:0]  cross_word;
  logic [20:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        desc_we;
  logic [4:0]  desc_index;
  logic [20:0] desc_wdata;
  logic [20:0] desc_rdata;
  logic        err_valid;
  logic [2:0]  err_cause;
  logic        beat_accepted;
  logic        rec_end;
  logic        rec_end_cut;
  logic [5:0]  bytes_sent;

  ser_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hrst           (hrst),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_burst      (ahb_burst),
    .ahb_prot       (ahb_prot),
    .ahb_mastlock   (ahb_mastlock),
    .ahb_ready      (ahb_ready),
    .ahb_wdata      (ahb_wdata),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .ctrl_stream_en (ctrl_stream_en),
    .clk_rst        (rst),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_word     (cross_word),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata)
  );

  ser_ctrl_clk u_ctrl_clk (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_word     (cross_word),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .ctrl_stream_en (ctrl_stream_en),
    .stream_en      (stream_en),
    .desc_we        (desc_we),
    .desc_index     (desc_index),
    .desc_wdata     (desc_wdata),
    .desc_rdata     (desc_rdata),
    .err_valid      (err_valid),
    .err_cause      (err_cause),
    .beat_accepted  (beat_accepted),
    .rec_end        (rec_end),
    .rec_end_cut    (rec_end_cut),
    .bytes_sent     (bytes_sent)
  );

  // I0 ingest
  logic                front_en;
  logic                beat_valid;
  logic [LANES*64-1:0] beat_data;
  logic [LANES*16-1:0] beat_user;
  logic                beat_last;

  ser_ingest #(.LANES(LANES)) u_ingest (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stream_en     (stream_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .front_en      (front_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .beat_accepted (beat_accepted)
  );

  // I1 descriptor read
  logic                   i1_valid;
  logic [LANES-1:0]       i1_lane_valid;
  logic [LANES-1:0][4:0]  i1_rep;
  logic [LANES-1:0][4:0]  i1_def;
  logic [LANES-1:0][63:0] i1_value;
  logic [LANES-1:0][15:0] i1_tag;
  logic [LANES-1:0]       i1_tag_len;
  logic [LANES-1:0][2:0]  i1_wtype;
  logic [LANES-1:0]       i1_zigzag;
  logic [LANES-1:0][4:0]  i1_depth;
  logic                   i1_last;

  ser_desc_table #(.LANES(LANES)) u_desc_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .front_en      (front_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .desc_we       (desc_we),
    .desc_index    (desc_index),
    .desc_wdata    (desc_wdata),
    .desc_rdata    (desc_rdata),
    .i1_valid      (i1_valid),
    .i1_lane_valid (i1_lane_valid),
    .i1_rep        (i1_rep),
    .i1_def        (i1_def),
    .i1_value      (i1_value),
    .i1_tag        (i1_tag),
    .i1_tag_len    (i1_tag_len),
    .i1_wtype      (i1_wtype),
    .i1_zigzag     (i1_zigzag),
    .i1_depth      (i1_depth),
    .i1_last       (i1_last)
  );

  // E1 and E2 lane encoders
  logic [LANES-1:0][95:0] e2_bytes;
  logic [LANES-1:0][3:0]  e2_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       e2_is_len;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ser_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .front_en      (front_en),
      .i1_lane_valid (i1_lane_valid[lane]),
      .i1_def        (i1_def[lane]),
      .i1_value      (i1_value[lane]),
      .i1_tag        (i1_tag[lane]),
      .i1_tag_len    (i1_tag_len[lane]),
      .i1_wtype      (i1_wtype[lane]),
      .i1_zigzag     (i1_zigzag[lane]),
      .i1_depth      (i1_depth[lane]),
      .e2_bytes      (e2_bytes[lane]),
      .e2_count      (e2_count[lane]),
      .e2_is_len     (e2_is_len[lane])
    );
  end

  // E1 and E2 level tracking
  logic               e1_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               e1_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]         e1_steps;
  logic               e2_valid;
  logic               e2_last;
  logic [LANES*5-1:0] e2_closes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]   e2_null;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]   e2_open;
  logic [LANES-1:0]   e2_err;
  logic [LANES*2-1:0] e2_err_cause;
  logic [4:0]         e2_end_closes;
  logic [5:0]         e2_steps;

  ser_level_track #(.LANES(LANES)) u_level_track (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .front_en      (front_en),
    .i1_valid      (i1_valid),
    .i1_last       (i1_last),
    .i1_lane_valid (i1_lane_valid),
    .i1_rep        (i1_rep),
    .i1_def        (i1_def),
    .i1_depth      (i1_depth),
    .i1_wtype      (i1_wtype),
    .e1_valid      (e1_valid),
    .e1_last       (e1_last),
    .e1_steps      (e1_steps),
    .e2_valid      (e2_valid),
    .e2_last       (e2_last),
    .e2_closes     (e2_closes),
    .e2_null       (e2_null),
    .e2_open       (e2_open),
    .e2_err        (e2_err),
    .e2_err_cause  (e2_err_cause),
    .e2_end_closes (e2_end_closes),
    .e2_steps      (e2_steps)
  );

  // P1 scope stack
  logic                adv;
  logic                adv_next;
  logic [LANES*96-1:0] p1_bytes;
  logic [LANES*4-1:0]  p1_count;
  logic                p1_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]         wptr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                slot_we;
  logic [6:0]          slot_index;
  logic [27:0]         slot_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                slot_wrap;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                recend_push;
  logic [14:0]         recend_end_pos;
  logic [14:0]         recend_restart_pos;
  logic                recend_cut;
  logic [7:0]          recend_slot_next;
  logic [5:0]          recend_count;
  logic [127:0]        closed;
  logic [127:0]        slot_wrap_bits;
  logic [7:0]          alloc_ptr;
  logic                open_valid;
  logic [14:0]         open_pos;
  logic [14:0]         free_ptr;
  logic [7:0]          head_ptr;

  ser_scope_stack #(.LANES(LANES)) u_scope_stack (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .e1_valid           (e1_valid),
    .e1_steps           (e1_steps),
    .e2_bytes           (e2_bytes),
    .e2_count           (e2_count),
    .e2_valid           (e2_valid),
    .e2_last            (e2_last),
    .e2_closes          (e2_closes),
    .e2_open            (e2_open),
    .e2_err             (e2_err),
    .e2_err_cause       (e2_err_cause),
    .e2_end_closes      (e2_end_closes),
    .e2_steps           (e2_steps),
    .adv                (adv),
    .adv_next           (adv_next),
    .front_en           (front_en),
    .p1_bytes           (p1_bytes),
    .p1_count           (p1_count),
    .p1_valid           (p1_valid),
    .wptr               (wptr),
    .slot_we            (slot_we),
    .slot_index         (slot_index),
    .slot_wdata         (slot_wdata),
    .slot_wrap          (slot_wrap),
    .recend_push        (recend_push),
    .recend_end_pos     (recend_end_pos),
    .recend_restart_pos (recend_restart_pos),
    .recend_cut         (recend_cut),
    .recend_slot_next   (recend_slot_next),
    .recend_count       (recend_count),
    .closed             (closed),
    .slot_wrap_bits     (slot_wrap_bits),
    .alloc_ptr          (alloc_ptr),
    .open_valid         (open_valid),
    .open_pos           (open_pos),
    .free_ptr           (free_ptr),
    .head_ptr           (head_ptr),
    .err_valid          (err_valid),
    .err_cause          (err_cause),
    .rec_end            (rec_end),
    .rec_end_cut        (rec_end_cut)
  );

  // Record-end FIFO
  logic        recend_valid;
  logic [14:0] recend_head_end_pos;
  logic [14:0] recend_head_restart_pos;
  logic        recend_head_cut;
  logic [7:0]  recend_head_slot_next;
  logic        recend_pop;

  ser_recend_fifo u_recend_fifo (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .push             (recend_push),
    .push_end_pos     (recend_end_pos),
    .push_restart_pos (recend_restart_pos),
    .push_cut         (recend_cut),
    .push_slot_next   (recend_slot_next),
    .head_valid       (recend_valid),
    .head_end_pos     (recend_head_end_pos),
    .head_restart_pos (recend_head_restart_pos),
    .head_cut         (recend_head_cut),
    .head_slot_next   (recend_head_slot_next),
    .pop              (recend_pop),
    .count            (recend_count)
  );

  // P2 to P5 byte packer
  logic         ring_we;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]   ring_line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] ring_wdata;
  logic         ring_wr_ready;
  logic [14:0]  written_ptr;

  ser_packer #(.LANES(LANES)) u_packer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .p1_valid    (p1_valid),
    .p1_bytes    (p1_bytes),
    .p1_count    (p1_count),
    .adv         (adv),
    .adv_next    (adv_next),
    .ring_we     (ring_we),
    .ring_line   (ring_line),
    .ring_wdata  (ring_wdata),
    .wr_ready    (ring_wr_ready),
    .written_ptr (written_ptr)
  );

  // Deferred-body ring
  logic         ring_rd_en;
  logic [8:0]   ring_rd_line;
  logic [255:0] ring_rd_data;

  ser_ring u_ring (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ring_we    (ring_we),
    .ring_line  (ring_line[8:0]),
    .ring_wdata (ring_wdata),
    .wr_ready   (ring_wr_ready),
    .rd_en      (ring_rd_en),
    .rd_line    (ring_rd_line),
    .rd_data    (ring_rd_data)
  );

  // Prefix slots
  logic        slot_rd_en;
  logic [6:0]  slot_rd_slot;
  logic [27:0] slot_rd_data;
  logic [1:0]  slot_rd_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] slot_rd2_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ser_prefix_slots u_prefix_slots (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot_we    (slot_we),
    .slot_index (slot_index),
    .slot_wdata (slot_wdata),
    .rd_ready   (slot_rd_ready),
    .rd_en      (slot_rd_en),
    .rd_slot    (slot_rd_slot),
    .rd_data    (slot_rd_data),
    .rd2_en     (1'b0),
    .rd2_slot   (7'd0),
    .rd2_data   (slot_rd2_data)
  );

  // S1 and S2 splice
  logic         splice_valid;
  logic [255:0] splice_data;
  logic [31:0]  splice_keep;
  logic [32:0]  splice_user;
  logic         splice_last;
  logic         splice_ready;

  ser_splice #(
    .RING_LATENCY (2),
    .SLOT_LATENCY (2)
  ) u_splice (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .ring_rd_en         (ring_rd_en),
    .ring_rd_line       (ring_rd_line),
    .ring_rd_data       (ring_rd_data),
    .slot_rd_en         (slot_rd_en),
    .slot_rd_slot       (slot_rd_slot),
    .slot_rd_data       (slot_rd_data),
    .slot_rd_ready      (slot_rd_ready),
    .recend_valid       (recend_valid),
    .recend_end_pos     (recend_head_end_pos),
    .recend_restart_pos (recend_head_restart_pos),
    .recend_cut         (recend_head_cut),
    .recend_slot_next   (recend_head_slot_next),
    .recend_pop         (recend_pop),
    .written_ptr        (written_ptr),
    .closed             (closed),
    .slot_wrap_bits     (slot_wrap_bits),
    .alloc_ptr          (alloc_ptr),
    .open_valid         (open_valid),
    .open_pos           (open_pos),
    .free_ptr           (free_ptr),
    .head_ptr           (head_ptr),
    .o_valid            (splice_valid),
    .o_data             (splice_data),
    .o_keep             (splice_keep),
    .o_user             (splice_user),
    .o_last             (splice_last),
    .o_ready            (splice_ready)
  );

  // O egress
  ser_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .i_valid       (splice_valid),
    .i_data        (splice_data),
    .i_keep        (splice_keep),
    .i_user        (splice_user),
    .i_last        (splice_last),
    .o_ready       (splice_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .bytes_sent    (bytes_sent)
  );

endmodule
