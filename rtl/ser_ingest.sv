// Stream input buffer at the west pins (stage I0). Two entries load straight
// from the s_axis pins, so the only logic ahead of them is the registered write
// select on their clock gate enables. s_axis_tready is registered from the
// number of free entries, and front_en pops the oldest held beat.
module ser_ingest #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stream_en,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [LANES*64-1:0]  s_axis_tdata,
  input  logic [LANES*16-1:0]  s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 front_en,
  output logic                 beat_valid,
  output logic [LANES*64-1:0]  beat_data,
  output logic [LANES*16-1:0]  beat_user,
  output logic                 beat_last,
  output logic                 beat_accepted
);

  localparam int WIDTH = LANES * 80 + 1;

  logic             ready;
  logic [1:0]       write_select;
  logic [1:0]       held;
  logic             write_pointer;
  logic             read_pointer;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] column_select;
  logic [1:0][WIDTH-1:0] entry;

  logic [1:0]       accept;
  logic [1:0]       pop;
  logic [1:0]       held_next;
  logic             write_pointer_next;
  logic             read_pointer_next;
  logic             ready_next;

  // Handshake
  assign accept[0] = s_axis_tvalid & write_select[0];
  assign accept[1] = s_axis_tvalid & write_select[1];

  // The ready register clears one edge after the reset asserts, so the reset also masks it to
  // keep tready low in the cycle in between.
  assign s_axis_tready = ready & ~rst;

  // Entries
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    // Data entries are not reset because a reset term would sit between the
    // pins and the flops. The held bits qualify them.
    ser_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end

    assign entry[k] = stored;
  end

  // Oldest beat. Copies of the read pointer split its fanout: one per lane for
  // the lane's data and levels, and one per lane for its column id alone,
  // because the column id starts the descriptor read, the longest path into
  // stage I1. Synthesis must keep these equal registers.
  logic [1:0][LANES*64-1:0] entry_data;
  logic [1:0][LANES*16-1:0] entry_user;

  assign entry_data[0] = entry[0][LANES*64-1:0];
  assign entry_data[1] = entry[1][LANES*64-1:0];
  assign entry_user[0] = entry[0][LANES*80-1:LANES*64];
  assign entry_user[1] = entry[1][LANES*80-1:LANES*64];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign beat_data[64*k +: 64] = lane_select[k] ? entry_data[1][64*k +: 64] : entry_data[0][64*k +: 64];
    assign beat_user[16*k +: 5] = column_select[k] ? entry_user[1][16*k +: 5] : entry_user[0][16*k +: 5];
    assign beat_user[16*k+5 +: 11] = lane_select[k] ? entry_user[1][16*k+5 +: 11] : entry_user[0][16*k+5 +: 11];
  end

  assign beat_last = read_pointer ? entry[1][WIDTH-1] : entry[0][WIDTH-1];

  // The oldest entry is held whenever any entry is
  assign beat_valid = held[0] | held[1];

  assign pop[0] = front_en & held[0] & ~read_pointer;
  assign pop[1] = front_en & held[1] & read_pointer;

  // Occupancy and credit
  assign held_next[0] = (held[0] & ~pop[0]) | accept[0];
  assign held_next[1] = (held[1] & ~pop[1]) | accept[1];
  assign write_pointer_next = write_pointer ^ (accept[0] | accept[1]);
  assign read_pointer_next = read_pointer ^ (pop[0] | pop[1]);
  assign ready_next = stream_en & ~(held_next[0] & held_next[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      write_select <= 2'b00;
      held <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      lane_select <= '0;
      column_select <= '0;
      beat_accepted <= 1'b0;
    end else begin
      ready <= ready_next;
      write_select[0] <= ready_next & ~write_pointer_next;
      write_select[1] <= ready_next & write_pointer_next;
      held <= held_next;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      lane_select <= {LANES{read_pointer_next}};
      column_select <= {LANES{read_pointer_next}};
      beat_accepted <= accept[0] | accept[1];
    end
  end

endmodule
