// Open depth tracker beside the lanes, stages E1 and E2.
// We run the beat's lanes through a chain of small cells that carry the open depth D as a
// thermometer code (bit k set when D > k). Each cell is (D & keep) | force, where keep and
// force come from the lane's own fields only, so the chain is one AND-OR per lane. The close
// count, open flag, error code and step count of every lane are derived beside the chain and
// registered in E1; E2 copies E1 so that it lines up with the lane outputs.
module ser_level_track #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               front_en,

  // I1 registers
  input  logic               i1_valid,
  input  logic               i1_last,
  input  logic [LANES-1:0]   i1_lane_valid,
  input  logic [LANES*5-1:0] i1_rep,
  input  logic [LANES*5-1:0] i1_def,
  input  logic [LANES*5-1:0] i1_depth,
  input  logic [LANES*3-1:0] i1_wtype,

  // E1 registers
  output logic               e1_valid,
  output logic               e1_last,
  output logic [5:0]         e1_steps,

  // E2 registers
  output logic               e2_valid,
  output logic               e2_last,
  output logic [LANES*5-1:0] e2_closes,
  output logic [LANES-1:0]   e2_null,
  output logic [LANES-1:0]   e2_open,
  output logic [LANES-1:0]   e2_err,
  output logic [LANES*2-1:0] e2_err_cause,
  output logic [4:0]         e2_end_closes,
  output logic [5:0]         e2_steps
);

  localparam logic [2:0] WIRE_LEN = 3'd2;
  localparam logic [1:0] CAUSE_LEVEL = 2'd0;
  localparam logic [1:0] CAUSE_WIRE_TYPE = 2'd1;
  localparam logic [1:0] CAUSE_DEPTH = 2'd2;

  // Thermometer code of a level, bit k set when the level is greater than k
  function automatic logic [15:0] thermometer(input logic [4:0] level);
    logic [15:0] code;
    for (int k = 0; k < 16; k++) begin
      code[k] = (5'(k) < level);
    end
    return code;
  endfunction

  // Binary value of a thermometer code
  function automatic logic [4:0] binary(input logic [15:0] code);
    logic [4:0] value;
    logic       at_level;
    value = '0;
    for (int k = 0; k <= 16; k++) begin
      at_level = ((k == 0) || code[k-1]) && ((k == 16) || !code[k]);
      if (at_level) begin
        value = value | 5'(k);
      end
    end
    return value;
  endfunction

  // Depth carried between beats
  logic [15:0] depth_q;

  // Lane fields
  logic [4:0] rep [LANES];
  logic [4:0] def [LANES];
  logic [4:0] col_depth [LANES];
  logic [2:0] wtype [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      rep[k] = i1_rep[k*5 +: 5];
      def[k] = i1_def[k*5 +: 5];
      col_depth[k] = i1_depth[k*5 +: 5];
      wtype[k] = i1_wtype[k*3 +: 3];
    end
  end

  // Lane classes, independent of D
  logic [LANES-1:0] range_error;
  logic [LANES-1:0] is_null;
  logic [LANES-1:0] bad_wtype;
  logic [LANES-1:0] is_len;
  logic [LANES-1:0] passes;
  logic [LANES-1:0] writes;
  logic [15:0]      keep [LANES];
  logic [15:0]      force_on [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      range_error[k] = (rep[k] > 5'd16) || (def[k] > 5'd17);
      is_null[k] = (def[k] <= col_depth[k]);
      bad_wtype[k] = (wtype[k] == 3'd3) || (wtype[k] == 3'd4) || (wtype[k] >= 3'd6);
      is_len[k] = (wtype[k] == WIRE_LEN);
      passes[k] = !i1_lane_valid[k] || range_error[k];
      writes[k] = i1_lane_valid[k] && !range_error[k] && !is_null[k];
      keep[k] = '1;
      force_on[k] = '0;
      if (passes[k]) begin
        keep[k] = '1;
      end else if (is_null[k]) begin
        keep[k] = thermometer(rep[k]);
      end else begin
        // A written field leaves D at its column depth, plus one for an open. When the
        // field is in error D is not needed any more, so the same constant serves.
        keep[k] = '0;
        if (is_len[k] && (col_depth[k] != 5'd16)) begin
          force_on[k] = thermometer(col_depth[k] + 5'd1);
        end else begin
          force_on[k] = thermometer(col_depth[k]);
        end
      end
    end
  end

  // Depth chain
  logic [15:0] depth_in [LANES+1];

  always_comb begin
    depth_in[0] = depth_q;
    for (int k = 0; k < LANES; k++) begin
      depth_in[k+1] = (depth_in[k] & keep[k]) | force_on[k];
    end
  end

  // Per lane results beside the chain
  logic [4:0]       depth_value [LANES];
  logic [LANES-1:0] closing;
  logic [4:0]       closes [LANES];
  logic [4:0]       after_close [LANES];
  logic [LANES-1:0] level_error;
  logic [LANES-1:0] wire_error;
  logic [LANES-1:0] depth_error;
  logic [LANES-1:0] lane_error;
  logic [LANES-1:0] lane_open;
  logic [1:0]       lane_cause [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      depth_value[k] = binary(depth_in[k]);
      closing[k] = i1_lane_valid[k] && !range_error[k] && (depth_value[k] > rep[k]);
      closes[k] = closing[k] ? (depth_value[k] - rep[k]) : 5'd0;
      after_close[k] = closing[k] ? rep[k] : depth_value[k];
      level_error[k] = i1_lane_valid[k] && (range_error[k] || (writes[k] && (after_close[k] != col_depth[k])));
      wire_error[k] = writes[k] && !level_error[k] && bad_wtype[k];
      depth_error[k] = writes[k] && !level_error[k] && is_len[k] && (col_depth[k] == 5'd16);
      lane_error[k] = level_error[k] || wire_error[k] || depth_error[k];
      lane_open[k] = writes[k] && !lane_error[k] && is_len[k];
      lane_cause[k] = CAUSE_LEVEL;
      if (wire_error[k]) begin
        lane_cause[k] = CAUSE_WIRE_TYPE;
      end else if (depth_error[k]) begin
        lane_cause[k] = CAUSE_DEPTH;
      end
    end
  end

  // Step count up to the first error
  logic           error_seen [LANES+1];
  logic [5:0]     lane_steps [LANES];
  logic [5:0]     step_sum;
  logic [4:0]     end_closes;
  logic [5:0]     steps;

  always_comb begin
    error_seen[0] = 1'b0;
    step_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      error_seen[k+1] = error_seen[k] || lane_error[k];
      lane_steps[k] = {1'b0, closes[k]} + {5'd0, lane_open[k]} + {5'd0, lane_error[k]};
      if (lane_open[k] && closing[k]) begin
        lane_steps[k] = {1'b0, closes[k]};
      end
      if (error_seen[k]) begin
        lane_steps[k] = '0;
      end
      step_sum = step_sum + lane_steps[k];
    end
    end_closes = '0;
    if (i1_last && !error_seen[LANES]) begin
      end_closes = binary(depth_in[LANES]);
    end
    steps = step_sum + {1'b0, end_closes};
    if (steps == 6'd0) begin
      steps = 6'd1;
    end
  end

  // E1 valid
  logic e1_valid_clk;

  ser_clock_gate u_gate_e1_valid (
    .clk       (clk),
    .enable    (front_en || rst),
    .scan_en   (scan_en),
    .gated_clk (e1_valid_clk)
  );

  always_ff @(posedge e1_valid_clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= i1_valid;
    end
  end

  // E1 data and the depth register
  logic               e1_clk;
  logic [LANES*5-1:0] e1_closes;
  logic [LANES-1:0]   e1_null;
  logic [LANES-1:0]   e1_open;
  logic [LANES-1:0]   e1_err;
  logic [LANES*2-1:0] e1_err_cause;
  logic [4:0]         e1_end_closes;

  ser_clock_gate u_gate_e1 (
    .clk       (clk),
    .enable    ((front_en && i1_valid) || rst),
    .scan_en   (scan_en),
    .gated_clk (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    if (rst) begin
      depth_q <= '0;
      e1_last <= 1'b0;
      e1_closes <= '0;
      e1_null <= '0;
      e1_open <= '0;
      e1_err <= '0;
      e1_err_cause <= '0;
      e1_end_closes <= '0;
      e1_steps <= '0;
    end else begin
      depth_q <= i1_last ? 16'd0 : depth_in[LANES];
      e1_last <= i1_last;
      for (int k = 0; k < LANES; k++) begin
        e1_closes[k*5 +: 5] <= closes[k];
        e1_null[k] <= i1_lane_valid[k] && !range_error[k] && is_null[k];
        e1_open[k] <= lane_open[k];
        e1_err[k] <= lane_error[k];
        e1_err_cause[k*2 +: 2] <= lane_cause[k];
      end
      e1_end_closes <= end_closes;
      e1_steps <= steps;
    end
  end

  // E2 valid
  logic e2_valid_clk;

  ser_clock_gate u_gate_e2_valid (
    .clk       (clk),
    .enable    (front_en || rst),
    .scan_en   (scan_en),
    .gated_clk (e2_valid_clk)
  );

  always_ff @(posedge e2_valid_clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  // E2 data
  logic e2_clk;

  ser_clock_gate u_gate_e2 (
    .clk       (clk),
    .enable    ((front_en && e1_valid) || rst),
    .scan_en   (scan_en),
    .gated_clk (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    if (rst) begin
      e2_last <= 1'b0;
      e2_closes <= '0;
      e2_null <= '0;
      e2_open <= '0;
      e2_err <= '0;
      e2_err_cause <= '0;
      e2_end_closes <= '0;
      e2_steps <= '0;
    end else begin
      e2_last <= e1_last;
      e2_closes <= e1_closes;
      e2_null <= e1_null;
      e2_open <= e1_open;
      e2_err <= e1_err;
      e2_err_cause <= e1_err_cause;
      e2_end_closes <= e1_end_closes;
      e2_steps <= e1_steps;
    end
  end

endmodule
