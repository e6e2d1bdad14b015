// Record-end queue between the scope stack and the splice, 32 entries in flops
module ser_recend_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Push from the scope stack
  input  logic        push,
  input  logic [14:0] push_end_pos,
  input  logic [14:0] push_restart_pos,
  input  logic        push_cut,
  input  logic [7:0]  push_slot_next,

  // Head entry for the splice
  output logic        head_valid,
  output logic [14:0] head_end_pos,
  output logic [14:0] head_restart_pos,
  output logic        head_cut,
  output logic [7:0]  head_slot_next,
  input  logic        pop,

  output logic [5:0]  count
);

  localparam int DEPTH = 32;
  localparam int INDEX_BITS = 5;
  localparam int ENTRY_BITS = 15 + 15 + 1 + 8;

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [INDEX_BITS:0]   write_ptr;
  logic [INDEX_BITS:0]   read_ptr;
  logic                  do_push;
  logic                  do_pop;

  assign do_push = push && (count < 6'(DEPTH));
  assign do_pop = pop && head_valid;

  // Entries, one gate each so that only the written entry is clocked
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    ser_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    ((do_push && (write_ptr[INDEX_BITS-1:0] == INDEX_BITS'(i))) || rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= {push_end_pos, push_restart_pos, push_cut, push_slot_next};
      end
    end

    assign entry[i] = stored;
  end

  // Pointers and count
  logic pointer_clk;

  ser_clock_gate u_gate_pointers (
    .clk       (clk),
    .enable    (do_push || do_pop || rst),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {5'd0, do_push} - {5'd0, do_pop};
    end
  end

  // Head entry
  logic [ENTRY_BITS-1:0] head_entry;

  assign head_valid = (count != 6'd0);
  assign head_entry = entry[read_ptr[INDEX_BITS-1:0]];
  assign head_end_pos = head_entry[38:24];
  assign head_restart_pos = head_entry[23:9];
  assign head_cut = head_entry[8];
  assign head_slot_next = head_entry[7:0];

endmodule
