// Deferred-body ring: 512 lines of 32 bytes in two banks of four RAMs, line L in bank L[0].
// Every RAM pin is driven by a flop, so a request is registered first and its data returns two
// cycles after rd_en. A read takes its bank ahead of a write, and the write then waits in that
// bank's write data register, from which a read of the same line is answered.
module ser_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ring_we,
  input  logic [8:0]   ring_line,
  input  logic [255:0] ring_wdata,
  output logic         wr_ready,
  input  logic         rd_en,
  input  logic [8:0]   rd_line,
  output logic [255:0] rd_data
);

  logic         write_accept;
  logic [8:0]   last_line;
  logic [8:0]   last_line_next;
  logic [1:0]   pending_clear;

  assign write_accept = ring_we & wr_ready;
  assign last_line_next = write_accept ? ring_line : last_line;

  // Bank ports
  logic [1:0]         ram_enable;
  logic [1:0]         ram_write;
  logic [1:0][7:0]    ram_address;
  logic [1:0][255:0]  write_data;
  logic [1:0][7:0]    write_word;
  logic [1:0]         pending;
  logic [1:0]         pending_next;
  logic [1:0][255:0]  read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;
    logic data_clk;
    logic data_gate_enable;
    logic [255:0] data_register;
    logic [7:0] word_register;

    assign bank_read = rd_en & (rd_line[0] == bank[0]);
    assign bank_write = write_accept & (ring_line[0] == bank[0]);

    // A write that loses its bank to a read stays pending in the data register. Only a write
    // of the same line may replace it, which wr_ready guarantees.
    always_comb begin
      if (bank_write) begin
        pending_next[bank] = bank_read;
      end else begin
        pending_next[bank] = pending[bank] & bank_read;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_enable[bank] <= 1'b0;
        ram_write[bank] <= 1'b0;
        ram_address[bank] <= '0;
        pending[bank] <= 1'b0;
      end else begin
        pending[bank] <= pending_next[bank];
        if (bank_read) begin
          ram_enable[bank] <= 1'b1;
          ram_write[bank] <= 1'b0;
          ram_address[bank] <= rd_line[8:1];
        end else if (bank_write) begin
          ram_enable[bank] <= 1'b1;
          ram_write[bank] <= 1'b1;
          ram_address[bank] <= ring_line[8:1];
        end else if (pending[bank]) begin
          ram_enable[bank] <= 1'b1;
          ram_write[bank] <= 1'b1;
          ram_address[bank] <= write_word[bank];
        end else begin
          ram_enable[bank] <= 1'b0;
          ram_write[bank] <= 1'b0;
        end
      end
    end

    // Write data register
    assign data_gate_enable = bank_write | rst;

    ser_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_gate_enable),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rst) begin
        data_register <= '0;
        word_register <= '0;
      end else begin
        data_register <= ring_wdata;
        word_register <= ring_line[8:1];
      end
    end

    assign write_data[bank] = data_register;
    assign write_word[bank] = word_register;

    // RAM slices
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      ser_ram_256x64 u_ram (
        .clk        (clk),
        .enable     (ram_enable[bank]),
        .write      (ram_write[bank]),
        .address    (ram_address[bank]),
        .write_data (data_register[slice*64 +: 64]),
        .read_data  (read_data[bank][slice*64 +: 64])
      );
    end

    assign pending_clear[bank] = ~pending_next[bank] | bank_write | ({write_word[bank], bank[0]} == last_line_next);
  end

  // Write flow control
  // The packer writes either its last line again or the next one, so a pending write can only
  // be overrun when it is older than the last line accepted.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_line <= '0;
      wr_ready <= 1'b0;
    end else begin
      last_line <= last_line_next;
      wr_ready <= &pending_clear;
    end
  end

  // Read return and bypass
  logic         read_valid_1;
  logic         read_bank_1;
  logic [7:0]   read_word_1;
  logic         read_bank_2;
  logic         read_hit_2;
  logic         read_hit_1;

  assign read_hit_1 = read_valid_1 & pending[read_bank_1] & (write_word[read_bank_1] == read_word_1);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_bank_1 <= 1'b0;
      read_word_1 <= '0;
      read_bank_2 <= 1'b0;
      read_hit_2 <= 1'b0;
    end else begin
      read_valid_1 <= rd_en;
      read_bank_1 <= rd_line[0];
      read_word_1 <= rd_line[8:1];
      read_bank_2 <= read_bank_1;
      read_hit_2 <= read_hit_1;
    end
  end

  assign rd_data = read_hit_2 ? write_data[read_bank_2] : read_data[read_bank_2];

endmodule
