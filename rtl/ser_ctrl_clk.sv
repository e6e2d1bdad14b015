// Control registers of the clk domain: STATUS, the descriptor port and the four counters.
// A request from the hclk domain is synchronized, its held fields are captured in the next
// cycle, the access is performed in the cycle after, and the acknowledge rises with the read
// data and falls once the request is seen low. Each counter is a 32-bit low part with a
// registered carry into a 16-bit high part; a COUNT_LO read takes a snapshot of the high
// parts and carries of all four, and a COUNT_HI read adds the carry back in.
module ser_ctrl_clk (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // request from the hclk domain
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [9:0]  cross_word,
  input  logic [20:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,

  // stream enable
  input  logic        ctrl_stream_en,
  output logic        stream_en,

  // descriptor table
  output logic        desc_we,
  output logic [4:0]  desc_index,
  output logic [20:0] desc_wdata,
  input  logic [20:0] desc_rdata,

  // events
  input  logic        err_valid,
  input  logic [2:0]  err_cause,
  input  logic        beat_accepted,
  input  logic        rec_end,
  input  logic        rec_end_cut,
  input  logic [5:0]  bytes_sent
);

  localparam logic [9:0] WORD_STATUS = 10'h004;

  logic        request_seen;
  logic        busy;
  logic        access_write;
  logic [9:0]  access_word;
  logic [20:0] access_wdata;
  logic        access_status;
  logic        access_desc;
  logic        access_count;
  logic [1:0]  count_select;
  logic        count_upper;
  logic        snapshot_take;
  logic        snapshot_clk;
  logic [5:0]  status;
  logic [5:0]  status_clear;
  logic [5:0]  status_set;
  logic        beat_event;
  logic        record_event;
  logic        cut_event;
  logic [5:0]  bytes_event;
  logic        error_event;
  logic [2:0]  error_cause;
  logic [5:0]  increment [4];
  logic [31:0] count_low [4];
  logic        count_carry [4];
  logic [15:0] count_high [4];
  logic [15:0] snapshot_high [4];
  logic        snapshot_carry [4];
  logic [15:0] snapshot_upper;
  logic [31:0] read_value;

  // synchronizers
  ser_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (cross_req),
    .sync_out (request_seen)
  );

  ser_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_stream_en_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (ctrl_stream_en),
    .sync_out (stream_en)
  );

  // handshake target
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cross_ack <= 1'b0;
      access_write <= 1'b0;
      access_word <= '0;
      access_wdata <= '0;
    end else if (request_seen & !cross_ack & !busy) begin
      busy <= 1'b1;
      access_write <= cross_write;
      access_word <= cross_word;
      access_wdata <= cross_wdata;
    end else if (busy) begin
      busy <= 1'b0;
      cross_ack <= 1'b1;
    end else if (!request_seen & cross_ack) begin
      cross_ack <= 1'b0;
    end
  end

  // access decode
  assign access_status = access_word == WORD_STATUS;
  assign access_desc = access_word[9:5] == 5'b00010;
  assign access_count = access_word[9:3] == 7'b0010000;
  assign count_select = access_word[2:1];
  assign count_upper = access_word[0];
  assign snapshot_take = busy & !access_write & access_count & !count_upper;

  // descriptor write port
  assign desc_we = busy & access_write & access_desc;
  assign desc_index = access_word[4:0];
  assign desc_wdata = access_wdata;

  // Read data is never reset, so a reset of clk cannot move it while hclk samples it.
  assign snapshot_upper = snapshot_high[count_select] + {15'b0, snapshot_carry[count_select]};

  always_comb begin
    if (access_status) begin
      read_value = {26'b0, status};
    end else if (access_desc) begin
      read_value = {11'b0, desc_rdata};
    end else if (access_count & !count_upper) begin
      read_value = count_low[count_select];
    end else if (access_count) begin
      read_value = {16'b0, snapshot_upper};
    end else begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy & !access_write) begin
      cross_rdata <= read_value;
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_event <= 1'b0;
      record_event <= 1'b0;
      cut_event <= 1'b0;
      bytes_event <= '0;
      error_event <= 1'b0;
      error_cause <= '0;
    end else begin
      beat_event <= beat_accepted;
      record_event <= rec_end;
      cut_event <= rec_end & rec_end_cut;
      bytes_event <= bytes_sent;
      error_event <= err_valid;
      error_cause <= err_cause;
    end
  end

  // sticky status, a new error wins over a clearing write in the same cycle
  assign status_set = error_event ? (6'b000001 << error_cause) : 6'b000000;
  assign status_clear = (busy & access_write & access_status) ? access_wdata[5:0] : 6'b000000;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // counters
  assign increment[0] = {5'b0, beat_event};
  assign increment[1] = {5'b0, record_event};
  assign increment[2] = {5'b0, cut_event};
  assign increment[3] = bytes_event;

  for (genvar i = 0; i < 4; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        count_low[i] <= '0;
        count_carry[i] <= 1'b0;
        count_high[i] <= '0;
      end else begin
        {count_carry[i], count_low[i]} <= {1'b0, count_low[i]} + {27'b0, increment[i]};
        count_high[i] <= count_high[i] + {15'b0, count_carry[i]};
      end
    end
  end

  // snapshot of the upper parts
  ser_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_take | rst),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_snapshot
    always_ff @(posedge snapshot_clk) begin
      if (rst) begin
        snapshot_high[i] <= '0;
        snapshot_carry[i] <= 1'b0;
      end else begin
        snapshot_high[i] <= count_high[i];
        snapshot_carry[i] <= count_carry[i];
      end
    end
  end

endmodule
