// Column descriptor table and stage I1. The 32 entries are kept in flops with
// the tag already encoded, so each lane reads its entry through a plain 32:1
// multiplexer indexed by its column id and registers it with its lane fields.
// An entry keeps FIELD, WTYPE, ZIGZAG and DEPTH at their register bit positions
// and the tag length in bit 11, which reads back as zero.
module ser_desc_table #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   front_en,
  input  logic                   beat_valid,
  input  logic [LANES*64-1:0]    beat_data,
  input  logic [LANES*16-1:0]    beat_user,
  input  logic                   beat_last,
  input  logic                   desc_we,
  input  logic [4:0]             desc_index,
  input  logic [20:0]            desc_wdata,
  output logic [20:0]            desc_rdata,
  output logic                   i1_valid,
  output logic [LANES-1:0]       i1_lane_valid,
  output logic [LANES-1:0][4:0]  i1_rep,
  output logic [LANES-1:0][4:0]  i1_def,
  output logic [LANES-1:0][63:0] i1_value,
  output logic [LANES-1:0][15:0] i1_tag,
  output logic [LANES-1:0]       i1_tag_len,
  output logic [LANES-1:0][2:0]  i1_wtype,
  output logic [LANES-1:0]       i1_zigzag,
  output logic [LANES-1:0][4:0]  i1_depth,
  output logic                   i1_last
);

  // FIELD 0 with the invalid wire type 7
  localparam logic [20:0] ENTRY_RESET = 21'h007000;
  localparam logic [20:0] REGISTER_BITS = 21'h1ff7ff;

  logic [31:0][20:0] table_entry;
  logic [20:0]       write_entry;
  logic              tag_two_bytes;

  // Tag length at write time: FIELD * 8 + WTYPE needs a second byte from FIELD 16 on
  assign tag_two_bytes = |desc_wdata[10:4];
  assign write_entry = (desc_wdata & REGISTER_BITS) | {9'd0, tag_two_bytes, 11'd0};

  // Entries
  for (genvar n = 0; n < 32; n++) begin : g_entry
    logic        entry_clk;
    logic [20:0] stored;

    ser_clock_gate u_gate (
      .clk       (clk),
      .enable    ((desc_we & (desc_index == n)) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        stored <= ENTRY_RESET;
      end else begin
        stored <= write_entry;
      end
    end

    assign table_entry[n] = stored;
  end

  // Register read-back
  logic [20:0] read_entry;

  assign read_entry = table_entry[desc_index];
  assign desc_rdata = read_entry & REGISTER_BITS;

  // Stage I1 control, loaded on every front_en so that bubbles clear it
  logic control_clk;

  ser_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (front_en | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      i1_valid <= 1'b0;
      i1_lane_valid <= '0;
    end else begin
      i1_valid <= beat_valid;
      for (int k = 0; k < LANES; k++) begin
        i1_lane_valid[k] <= beat_valid & beat_user[16*k+15];
      end
    end
  end

  // Stage I1 lane data
  logic            data_clk;
  logic [LANES-1:0][20:0] i1_entry;

  ser_clock_gate u_data_gate (
    .clk       (clk),
    .enable    ((beat_valid & front_en) | rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      i1_last <= 1'b0;
      i1_rep <= '0;
      i1_def <= '0;
      i1_value <= '0;
      i1_entry <= '0;
    end else begin
      i1_last <= beat_last;
      for (int k = 0; k < LANES; k++) begin
        i1_rep[k] <= beat_user[16*k+5 +: 5];
        i1_def[k] <= beat_user[16*k+10 +: 5];
        i1_value[k] <= beat_data[64*k +: 64];
        i1_entry[k] <= table_entry[beat_user[16*k +: 5]];
      end
    end
  end

  // Descriptor fields; byte 0 of the tag carries the continuation bit
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign i1_tag[k] = {1'b0, i1_entry[k][10:4], i1_entry[k][11], i1_entry[k][3:0], i1_entry[k][14:12]};
    assign i1_tag_len[k] = i1_entry[k][11];
    assign i1_wtype[k] = i1_entry[k][14:12];
    assign i1_zigzag[k] = i1_entry[k][15];
    assign i1_depth[k] = i1_entry[k][20:16];
  end

endmodule
