// Byte packer: lane bytes of a step are merged in pairs (P2), quads (P3) and the whole beat (P4),
// each level registered, then the beat is rotated to the write position and appended to a
// 128-byte circular staging register (P5). Whole lines leave the staging register through a
// two-entry output queue to the ring, and a partial last line is written padded when no whole
// line is ready. The stall adv is a register computed from the fill that the next cycle will see.
module ser_packer #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                p1_valid,
  input  logic [LANES*96-1:0] p1_bytes,
  input  logic [LANES*4-1:0]  p1_count,
  output logic                adv,
  output logic                adv_next,
  output logic                ring_we,
  output logic [9:0]          ring_line,
  output logic [255:0]        ring_wdata,
  input  logic                wr_ready,
  output logic [14:0]         written_ptr
);

  // Lanes padded to eight
  logic [8*96-1:0] lane_bytes;
  logic [8*4-1:0]  lane_count;

  always_comb begin
    lane_bytes = '0;
    lane_count = '0;
    lane_bytes[LANES*96-1:0] = p1_bytes;
    lane_count[LANES*4-1:0] = p1_count;
  end

  // P2 pair merge
  logic                 p2_gate_enable;
  logic                 p2_clk;
  logic                 p2_valid;
  logic [4*192-1:0]     p2_bytes;
  logic [4*5-1:0]       p2_count;
  logic [4*192-1:0]     pair_bytes;
  logic [4*5-1:0]       pair_count;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [95:0]  first;
    logic [95:0]  second;
    logic [3:0]   first_count;
    logic [3:0]   second_count;
    logic [191:0] second_shifted;

    assign first = lane_bytes[2*pair*96 +: 96];
    assign second = lane_bytes[(2*pair+1)*96 +: 96];
    assign first_count = lane_count[2*pair*4 +: 4];
    assign second_count = lane_count[(2*pair+1)*4 +: 4];
    assign second_shifted = {96'b0, second} << {first_count, 3'b000};
    assign pair_count[pair*5 +: 5] = {1'b0, first_count} + {1'b0, second_count};

    for (genvar index = 0; index < 24; index++) begin : g_byte
      if (index < 12) begin : g_low
        assign pair_bytes[pair*192 + index*8 +: 8] = (index < first_count) ? first[index*8 +: 8] : second_shifted[index*8 +: 8];
      end else begin : g_high
        assign pair_bytes[pair*192 + index*8 +: 8] = second_shifted[index*8 +: 8];
      end
    end
  end

  assign p2_gate_enable = (p1_valid & adv) | rst;

  ser_clock_gate u_p2_gate (
    .clk       (clk),
    .enable    (p2_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    if (rst) begin
      p2_bytes <= '0;
      p2_count <= '0;
    end else begin
      p2_bytes <= pair_bytes;
      p2_count <= pair_count;
    end
  end

  // P3 quad merge
  logic                 p3_gate_enable;
  logic                 p3_clk;
  logic                 p3_valid;
  logic [2*384-1:0]     p3_bytes;
  logic [5:0]           p3_first_count;
  logic [6:0]           p3_total;
  logic [2*384-1:0]     quad_bytes;
  logic [5:0]           quad_first_count;
  logic [6:0]           quad_total;

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    logic [191:0] first;
    logic [191:0] second;
    logic [4:0]   first_count;
    logic [383:0] second_shifted;

    assign first = p2_bytes[2*quad*192 +: 192];
    assign second = p2_bytes[(2*quad+1)*192 +: 192];
    assign first_count = p2_count[2*quad*5 +: 5];
    assign second_shifted = {192'b0, second} << {first_count, 3'b000};

    for (genvar index = 0; index < 48; index++) begin : g_byte
      if (index < 24) begin : g_low
        assign quad_bytes[quad*384 + index*8 +: 8] = (index < first_count) ? first[index*8 +: 8] : second_shifted[index*8 +: 8];
      end else begin : g_high
        assign quad_bytes[quad*384 + index*8 +: 8] = second_shifted[index*8 +: 8];
      end
    end
  end

  assign quad_first_count = {1'b0, p2_count[0 +: 5]} + {1'b0, p2_count[5 +: 5]};
  assign quad_total = {2'b0, p2_count[0 +: 5]} + {2'b0, p2_count[5 +: 5]} + {2'b0, p2_count[10 +: 5]} + {2'b0, p2_count[15 +: 5]};

  assign p3_gate_enable = (p2_valid & adv) | rst;

  ser_clock_gate u_p3_gate (
    .clk       (clk),
    .enable    (p3_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    if (rst) begin
      p3_bytes <= '0;
      p3_first_count <= '0;
      p3_total <= '0;
    end else begin
      p3_bytes <= quad_bytes;
      p3_first_count <= quad_first_count;
      p3_total <= quad_total;
    end
  end

  // P4 octet merge
  logic                 p4_gate_enable;
  logic                 p4_clk;
  logic                 p4_valid;
  logic [767:0]         p4_bytes;
  logic [6:0]           p4_count;
  logic [767:0]         beat_bytes;
  logic [383:0]         octet_first;
  logic [383:0]         octet_second;
  logic [5:0]           octet_first_count;
  logic [767:0]         octet_second_shifted;

  assign octet_first = p3_bytes[0 +: 384];
  assign octet_second = p3_bytes[384 +: 384];
  assign octet_first_count = p3_first_count;
  assign octet_second_shifted = {384'b0, octet_second} << {octet_first_count, 3'b000};

  for (genvar index = 0; index < 96; index++) begin : g_octet_byte
    if (index < 48) begin : g_low
      assign beat_bytes[index*8 +: 8] = (index < octet_first_count) ? octet_first[index*8 +: 8] : octet_second_shifted[index*8 +: 8];
    end else begin : g_high
      assign beat_bytes[index*8 +: 8] = octet_second_shifted[index*8 +: 8];
    end
  end

  assign p4_gate_enable = (p3_valid & adv) | rst;

  ser_clock_gate u_p4_gate (
    .clk       (clk),
    .enable    (p4_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    if (rst) begin
      p4_bytes <= '0;
      p4_count <= '0;
    end else begin
      p4_bytes <= beat_bytes;
      p4_count <= p3_total;
    end
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else if (adv) begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  // P5 rotation to the write offset
  // Each byte travels with its write enable, so the rotated enables mark the bytes to replace.
  logic [14:0]          write_ptr;
  logic [127:0][8:0]    rotate_level [8];
  logic [127:0][8:0]    rotated;

  for (genvar index = 0; index < 128; index++) begin : g_rotate_input
    if (index < 96) begin : g_beat
      assign rotate_level[0][index] = {(index < p4_count), p4_bytes[index*8 +: 8]};
    end else begin : g_empty
      assign rotate_level[0][index] = 9'b0;
    end
  end

  for (genvar level = 0; level < 7; level++) begin : g_rotate
    for (genvar index = 0; index < 128; index++) begin : g_byte
      assign rotate_level[level+1][index] = write_ptr[level] ? rotate_level[level][(index + 128 - (1 << level)) % 128] : rotate_level[level][index];
    end
  end

  assign rotated = rotate_level[7];

  // P5 staging register
  logic                 append;
  logic                 staging_clk;
  logic                 staging_gate_enable;
  logic [127:0][7:0]    staging;

  assign append = adv & p4_valid;
  assign staging_gate_enable = append | rst;

  ser_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  for (genvar index = 0; index < 128; index++) begin : g_staging
    always_ff @(posedge staging_clk) begin
      if (rst) begin
        staging[index] <= '0;
      end else if (rotated[index][8]) begin
        staging[index] <= rotated[index][7:0];
      end
    end
  end

  // Line selection
  logic [7:0]           fill;
  logic [9:0]           base_line;
  logic [14:0]          queued_ptr;
  logic                 unqueued;
  logic                 head_valid;
  logic                 skid_valid;
  logic                 line_write;
  logic                 partial_write;
  logic                 enqueue;
  logic                 dequeue;
  logic [255:0]         line_data;
  logic [14:0]          line_end;
  logic [9:0]           next_line;

  assign next_line = base_line + 10'd1;
  assign line_data = staging[base_line[1:0]*32 +: 32];
  assign line_write = (fill >= 8'd32) & ~skid_valid;
  assign partial_write = (fill < 8'd32) & unqueued & ~skid_valid;
  assign enqueue = line_write | partial_write;
  assign line_end = line_write ? {next_line, 5'b0} : write_ptr;
  assign dequeue = head_valid & wr_ready;

  // Output queue head
  logic                 head_load;
  logic                 head_clk;
  logic                 head_gate_enable;
  logic [14:0]          head_end;

  assign head_load = (~head_valid | dequeue) & (skid_valid | enqueue);
  assign head_gate_enable = head_load | rst;

  ser_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // Output queue skid entry
  logic                 skid_load;
  logic                 skid_clk;
  logic                 skid_gate_enable;
  logic [9:0]           skid_line;
  logic [255:0]         skid_data;
  logic [14:0]          skid_end;

  assign skid_load = enqueue & head_valid & ~dequeue;
  assign skid_gate_enable = skid_load | rst;

  ser_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid_line <= '0;
      skid_data <= '0;
      skid_end <= '0;
    end else begin
      skid_line <= base_line;
      skid_data <= line_data;
      skid_end <= line_end;
    end
  end

  always_ff @(posedge head_clk) begin
    if (rst) begin
      ring_line <= '0;
      ring_wdata <= '0;
      head_end <= '0;
    end else if (skid_valid) begin
      ring_line <= skid_line;
      ring_wdata <= skid_data;
      head_end <= skid_end;
    end else begin
      ring_line <= base_line;
      ring_wdata <= line_data;
      head_end <= line_end;
    end
  end

  logic head_valid_next;
  logic skid_valid_next;

  assign head_valid_next = head_load | (head_valid & ~dequeue);
  assign skid_valid_next = skid_load | (skid_valid & ~head_load);

  assign ring_we = head_valid;

  // Fill and positions
  logic [6:0]           append_count;
  logic [7:0]           fill_next;
  logic [14:0]          write_ptr_next;
  logic [14:0]          queued_ptr_next;

  assign append_count = append ? p4_count : 7'd0;
  assign fill_next = fill - {2'b0, line_write, 5'b0} + {1'b0, append_count};
  assign write_ptr_next = write_ptr + {8'b0, append_count};
  assign queued_ptr_next = enqueue ? line_end : queued_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      write_ptr <= '0;
      base_line <= '0;
      queued_ptr <= '0;
      unqueued <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      written_ptr <= '0;
    end else begin
      fill <= fill_next;
      write_ptr <= write_ptr_next;
      queued_ptr <= queued_ptr_next;
      unqueued <= write_ptr_next != queued_ptr_next;
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      if (line_write) begin
        base_line <= next_line;
      end
      if (dequeue) begin
        written_ptr <= head_end;
      end
    end
  end

  // Registered stall
  // The beat in P4 next cycle is the P3 beat when the pipeline moves now, so its count and the
  // next fill decide whether it will fit after next cycle's line write.
  logic [6:0]           count_next;
  logic                 line_write_next;
  logic [8:0]           fill_sum_next;
  logic                 fits_next;

  assign count_next = adv ? (p3_valid ? p3_total : 7'd0) : (p4_valid ? p4_count : 7'd0);
  assign line_write_next = (fill_next >= 8'd32) & ~skid_valid_next;
  assign fill_sum_next = {1'b0, fill_next} + {2'b0, count_next};
  assign fits_next = (fill_sum_next <= 9'd128) | (line_write_next & (fill_sum_next <= 9'd160));
  assign adv_next = ~rst & fits_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      adv <= 1'b0;
    end else begin
      adv <= adv_next;
    end
  end

endmodule
