// Field encoder of one lane (stages E1 and E2). E1 applies zigzag and flags
// every nonzero 7-bit group of the varint. E2 turns the flags into the
// continuation bits and the byte count, selects the payload by wire type and
// places it behind the one or two tag bytes. Bytes past e2_count are zero
// whenever the count is not zero.
module ser_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        front_en,
  input  logic        i1_lane_valid,
  input  logic [4:0]  i1_def,
  input  logic [63:0] i1_value,
  input  logic [15:0] i1_tag,
  input  logic        i1_tag_len,
  input  logic [2:0]  i1_wtype,
  input  logic        i1_zigzag,
  input  logic [4:0]  i1_depth,
  output logic [95:0] e2_bytes,
  output logic [3:0]  e2_count,
  output logic        e2_is_len
);

  localparam int VARINT = 0;
  localparam int I64 = 1;
  localparam int LEN = 2;
  localparam int I32 = 3;

  // Lane kind
  logic       present;
  logic [3:0] kind;

  assign present = i1_lane_valid & (i1_def > i1_depth);
  assign kind[VARINT] = present & (i1_wtype == 3'd0);
  assign kind[I64] = present & (i1_wtype == 3'd1);
  assign kind[LEN] = present & (i1_wtype == 3'd2);
  assign kind[I32] = present & (i1_wtype == 3'd5);

  // Zigzag
  logic [63:0] zigzag_value;
  logic [63:0] word;

  assign zigzag_value = {i1_value[62:0], 1'b0} ^ {64{i1_value[63]}};
  assign word = (i1_zigzag & (i1_wtype == 3'd0)) ? zigzag_value : i1_value;

  // Nonzero varint groups; group 0 always gives a byte and group 9 is bit 63
  logic [8:1] group_nonzero;

  for (genvar g = 1; g < 9; g++) begin : g_group
    assign group_nonzero[g] = |word[7*g +: 7];
  end

  // Stage E1 control
  logic       e1_control_clk;
  logic [3:0] e1_kind;

  ser_clock_gate u_e1_control_gate (
    .clk       (clk),
    .enable    (front_en | rst),
    .scan_en   (scan_en),
    .gated_clk (e1_control_clk)
  );

  always_ff @(posedge e1_control_clk) begin
    if (rst) begin
      e1_kind <= '0;
    end else begin
      e1_kind <= kind;
    end
  end

  // Stage E1 data
  logic        e1_data_clk;
  logic [63:0] e1_word;
  logic [8:1]  e1_group_nonzero;
  logic [15:0] e1_tag;
  logic        e1_tag_len;

  ser_clock_gate u_e1_data_gate (
    .clk       (clk),
    .enable    ((|kind & front_en) | rst),
    .scan_en   (scan_en),
    .gated_clk (e1_data_clk)
  );

  always_ff @(posedge e1_data_clk) begin
    if (rst) begin
      e1_word <= '0;
      e1_group_nonzero <= '0;
      e1_tag <= '0;
      e1_tag_len <= 1'b0;
    end else begin
      e1_word <= word;
      e1_group_nonzero <= group_nonzero;
      e1_tag <= i1_tag;
      e1_tag_len <= i1_tag_len;
    end
  end

  // Continuation bits: a group is followed by another byte when any higher group is nonzero
  logic [9:1] upper_nonzero;
  logic [8:0] continuation;

  assign upper_nonzero = {e1_word[63], e1_group_nonzero};
  for (genvar g = 0; g < 9; g++) begin : g_continuation
    assign continuation[g] = |upper_nonzero[9:g+1];
  end

  // Varint length, 1 to 10 bytes
  logic [3:0] varint_length;

  always_comb begin
    varint_length = 4'd1;
    for (int g = 1; g < 10; g++) begin
      if (upper_nonzero[g]) begin
        varint_length = 4'(g + 1);
      end
    end
  end

  // Payload by wire type
  logic [9:0][7:0] payload;

  for (genvar i = 0; i < 10; i++) begin : g_payload
    logic [7:0] varint_byte;
    logic [7:0] fixed_byte;

    if (i < 9) begin : g_group_byte
      assign varint_byte = {continuation[i], e1_word[7*i +: 7]};
    end else begin : g_last_byte
      assign varint_byte = {7'd0, e1_word[63]};
    end

    if (i < 4) begin : g_low_word
      assign fixed_byte = (e1_kind[I64] | e1_kind[I32]) ? e1_word[8*i +: 8] : 8'd0;
    end else if (i < 8) begin : g_high_word
      assign fixed_byte = e1_kind[I64] ? e1_word[8*i +: 8] : 8'd0;
    end else begin : g_no_fixed
      assign fixed_byte = 8'd0;
    end

    assign payload[i] = (e1_kind[VARINT] ? varint_byte : 8'd0) | fixed_byte;
  end

  // Tag and payload joined
  logic [10:0][7:0] field_bytes;

  assign field_bytes[0] = e1_tag[7:0];
  assign field_bytes[1] = e1_tag_len ? e1_tag[15:8] : payload[0];
  for (genvar j = 2; j < 11; j++) begin : g_join
    assign field_bytes[j] = e1_tag_len ? payload[j-2] : payload[j-1];
  end

  // Field byte count
  logic [3:0] payload_length;
  logic [3:0] field_count;

  always_comb begin
    payload_length = 4'd0;
    if (e1_kind[VARINT]) begin
      payload_length = varint_length;
    end
    if (e1_kind[I64]) begin
      payload_length = 4'd8;
    end
    if (e1_kind[I32]) begin
      payload_length = 4'd4;
    end
  end

  assign field_count = (|e1_kind) ? (payload_length + 4'd1 + {3'd0, e1_tag_len}) : 4'd0;

  // Stage E2 control
  logic e2_control_clk;

  ser_clock_gate u_e2_control_gate (
    .clk       (clk),
    .enable    (front_en | rst),
    .scan_en   (scan_en),
    .gated_clk (e2_control_clk)
  );

  always_ff @(posedge e2_control_clk) begin
    if (rst) begin
      e2_count <= '0;
      e2_is_len <= 1'b0;
    end else begin
      e2_count <= field_count;
      e2_is_len <= e1_kind[LEN];
    end
  end

  // Stage E2 data. Byte 11 is only used by a ten-byte varint behind a
  // two-byte tag, where it is 0x01 and byte 10 has its continuation bit, so it
  // is formed from that bit rather than kept in flops of its own.
  logic        e2_data_clk;
  logic [87:0] e2_stored;

  ser_clock_gate u_e2_data_gate (
    .clk       (clk),
    .enable    ((|e1_kind & front_en) | rst),
    .scan_en   (scan_en),
    .gated_clk (e2_data_clk)
  );

  always_ff @(posedge e2_data_clk) begin
    if (rst) begin
      e2_stored <= '0;
    end else begin
      e2_stored <= field_bytes;
    end
  end

  assign e2_bytes = {7'd0, e2_stored[87], e2_stored};

endmodule
