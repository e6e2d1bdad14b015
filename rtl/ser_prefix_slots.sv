// Prefix slot records: 128 slots in two RAMs, slot s in RAM s[0] at word s[6:1], with one read
// port for each RAM. Every RAM pin is driven by a flop, so read data returns two cycles after the
// request. A read takes its RAM ahead of a write, which then waits in that RAM's pending entry.
// rd_ready[r] is low while RAM r holds a pending write, so a pending write always drains on the
// next cycle and slot writes never need to stall.
module ser_prefix_slots (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_we,
  input  logic [6:0]  slot_index,
  input  logic [27:0] slot_wdata,
  output logic [1:0]  rd_ready,
  input  logic        rd_en,
  input  logic [6:0]  rd_slot,
  output logic [27:0] rd_data,
  input  logic        rd2_en,
  input  logic [6:0]  rd2_slot,
  output logic [27:0] rd2_data
);

  logic [1:0]        pending;
  logic [1:0][5:0]   pending_word;
  logic [1:0][27:0]  write_data;
  logic [1:0][27:0]  read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        bank_read;
    logic [5:0]  read_word;
    logic        bank_write;
    logic        pending_next;
    logic        pending_clk;
    logic        pending_gate_enable;
    logic        data_clk;
    logic        data_gate_enable;
    logic        ram_enable;
    logic        ram_write;
    logic [5:0]  ram_address;
    logic        pending_valid;
    logic [5:0]  pending_slot;
    logic [27:0] pending_data;
    logic [27:0] data_register;

    assign bank_read = (rd_en & (rd_slot[0] == bank[0])) | (rd2_en & (rd2_slot[0] == bank[0]));
    assign read_word = (rd_en & (rd_slot[0] == bank[0])) ? rd_slot[6:1] : rd2_slot[6:1];
    assign bank_write = slot_we & (slot_index[0] == bank[0]);

    // Pin schedule
    always_ff @(posedge clk) begin
      if (rst) begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
        ram_address <= '0;
      end else begin
        if (bank_read) begin
          ram_enable <= 1'b1;
          ram_write <= 1'b0;
          ram_address <= read_word;
        end else if (pending_valid) begin
          ram_enable <= 1'b1;
          ram_write <= 1'b1;
          ram_address <= pending_slot;
        end else if (bank_write) begin
          ram_enable <= 1'b1;
          ram_write <= 1'b1;
          ram_address <= slot_index[6:1];
        end else begin
          ram_enable <= 1'b0;
          ram_write <= 1'b0;
        end
      end
    end

    // Pending entry
    always_comb begin
      if (bank_write) begin
        pending_next = bank_read | pending_valid;
      end else begin
        pending_next = pending_valid & bank_read;
      end
    end

    assign pending_gate_enable = bank_write | rst;

    ser_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (pending_gate_enable),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (rst) begin
        pending_slot <= '0;
        pending_data <= '0;
      end else begin
        pending_slot <= slot_index[6:1];
        pending_data <= slot_wdata;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_valid <= 1'b0;
        rd_ready[bank] <= 1'b0;
      end else begin
        pending_valid <= pending_next;
        rd_ready[bank] <= ~pending_next;
      end
    end

    // Write data register
    // It loads only when a write is put on the pins, so it still holds that record in the cycle
    // after, when a read of the same slot is answered from it.
    logic data_load;

    assign data_load = ~bank_read & (pending_valid | bank_write);
    assign data_gate_enable = data_load | rst;

    ser_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_gate_enable),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rst) begin
        data_register <= '0;
      end else if (pending_valid) begin
        data_register <= pending_data;
      end else begin
        data_register <= slot_wdata;
      end
    end

    assign pending[bank] = pending_valid;
    assign pending_word[bank] = pending_slot;
    assign write_data[bank] = data_register;

    ser_ram_64x28 u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (data_register),
      .read_data  (read_data[bank])
    );
  end

  // Read return and bypass
  // A read is only granted while its RAM has no pending write, so a hit in the next cycle is
  // the write that arrived with the read. That entry moves to the write data register at the
  // end of the cycle, and the data returns from there.
  logic         first_valid_1;
  logic         first_bank_1;
  logic [5:0]   first_word_1;
  logic         first_bank_2;
  logic         first_hit_2;
  logic         second_valid_1;
  logic         second_bank_1;
  logic [5:0]   second_word_1;
  logic         second_bank_2;
  logic         second_hit_2;
  logic         first_hit_1;
  logic         second_hit_1;

  assign first_hit_1 = first_valid_1 & pending[first_bank_1] & (pending_word[first_bank_1] == first_word_1);
  assign second_hit_1 = second_valid_1 & pending[second_bank_1] & (pending_word[second_bank_1] == second_word_1);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid_1 <= 1'b0;
      first_bank_1 <= 1'b0;
      first_word_1 <= '0;
      first_bank_2 <= 1'b0;
      first_hit_2 <= 1'b0;
      second_valid_1 <= 1'b0;
      second_bank_1 <= 1'b0;
      second_word_1 <= '0;
      second_bank_2 <= 1'b0;
      second_hit_2 <= 1'b0;
    end else begin
      first_valid_1 <= rd_en;
      first_bank_1 <= rd_slot[0];
      first_word_1 <= rd_slot[6:1];
      first_bank_2 <= first_bank_1;
      first_hit_2 <= first_hit_1;
      second_valid_1 <= rd2_en;
      second_bank_1 <= rd2_slot[0];
      second_word_1 <= rd2_slot[6:1];
      second_bank_2 <= second_bank_1;
      second_hit_2 <= second_hit_1;
    end
  end

  assign rd_data = first_hit_2 ? write_data[first_bank_2] : read_data[first_bank_2];
  assign rd2_data = second_hit_2 ? write_data[second_bank_2] : read_data[second_bank_2];

endmodule
