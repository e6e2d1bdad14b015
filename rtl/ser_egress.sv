// Stream output register at the east pins (stage O). The head entry drives every m_axis pin
// from its flops and a spare entry catches the beat already sent when m_axis_tready falls.
// o_ready is a credit, registered from the occupancy, so the splice never sees tready itself.
module ser_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         i_valid,
  input  logic [255:0] i_data,
  input  logic [31:0]  i_keep,
  input  logic [32:0]  i_user,
  input  logic         i_last,
  output logic         o_ready,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [32:0]  m_axis_tuser,
  output logic [5:0]   bytes_sent
);

  localparam int WIDTH = 256 + 32 + 33 + 1;

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] spare_entry;
  logic [5:0]       head_bytes;
  logic [5:0]       spare_bytes;
  logic [5:0]       input_bytes;

  logic             push;
  logic             pop;
  logic             head_from_spare;
  logic             head_from_input;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;

  // Handshakes
  assign push = i_valid & o_ready;
  assign pop = head_valid & m_axis_tready;

  // Kept bytes of the incoming beat; TKEEP is contiguous from byte 0
  always_comb begin
    input_bytes = 6'd0;
    for (int i = 0; i < 32; i++) begin
      input_bytes = input_bytes + {5'd0, i_keep[i]};
    end
  end

  // Entry moves
  assign head_from_spare = pop & spare_valid;
  assign head_from_input = push & (~head_valid | (pop & ~spare_valid));
  assign spare_load = push & head_valid & ~(pop & ~spare_valid);
  assign head_valid_next = head_from_spare | head_from_input | (head_valid & ~pop);
  assign spare_valid_next = spare_load | (spare_valid & ~pop);

  // Entries
  logic head_clk;
  logic spare_clk;

  ser_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_from_spare | head_from_input | rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // TLAST, TUSER and TKEEP are reset, so no control pin is unknown while TVALID is low after a
  // reset. The data bytes are left alone.
  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_entry[WIDTH-1:256] <= '0;
      head_bytes <= '0;
    end else if (head_from_spare) begin
      head_entry[WIDTH-1:256] <= spare_entry[WIDTH-1:256];
      head_bytes <= spare_bytes;
    end else begin
      head_entry[WIDTH-1:256] <= {i_last, i_user, i_keep};
      head_bytes <= input_bytes;
    end
  end

  always_ff @(posedge head_clk) begin
    if (head_from_spare) begin
      head_entry[255:0] <= spare_entry[255:0];
    end else begin
      head_entry[255:0] <= i_data;
    end
  end

  ser_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_entry <= {i_last, i_user, i_keep, i_data};
    spare_bytes <= input_bytes;
  end

  // Occupancy, credit and byte count
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      o_ready <= 1'b0;
      bytes_sent <= '0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      o_ready <= ~spare_valid_next;
      bytes_sent <= pop ? head_bytes : 6'd0;
    end
  end

  // The valid flop clears one edge after the reset asserts, so the reset also masks it to keep
  // tvalid low in the cycle in between.
  assign m_axis_tvalid = head_valid & ~rst;
  assign {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} = head_entry;

endmodule
