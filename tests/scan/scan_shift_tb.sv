// Scan shift through every chain of the stitched netlist, one clock at a time
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;

  logic        tick = 1'b0;
  logic        run_clk = 1'b0;
  logic        run_hclk = 1'b0;
  wire         clk;
  wire         hclk;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  gaeta_ser dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int errors = 0;
  int checked = 0;
  bit active [CHAINS];

  `include "scan_chains.svh"

  localparam int EDGES = LONGEST + EXTRA_CYCLES;

  // bit driven into chain c ahead of rising edge e + 1
  bit pattern [CHAINS][EDGES];

  function automatic void report(input string what);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %s", what);
  endfunction

  // A flop at position k holds the bit that entered k edges before the last, inverted by its parity,
  // and shows its complement on QN.
  function automatic void check_flop(input int chain, input int position, input bit parity, input int edges,
                                     input logic qn);
    logic expected;
    if (!active[chain])
      return;
    expected = ~(pattern[chain][edges - 1 - position] ^ parity);
    checked++;
    if (qn !== expected)
      report($sformatf("chain %0d flop %0d: QN %b, expected %b", chain, position, qn, expected));
  endfunction

  // Shift clocks
  // Each pass runs one clock at the shift period and holds the other low, so a flop of the other
  // domain in a chain breaks that chain's pass.
  always #5 tick = ~tick;
  assign clk = tick & run_clk;
  assign hclk = tick & run_hclk;

  task automatic shift(input bit on_hclk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = (ON_HCLK[chain] == on_hclk);
      scan_in[chain] = pattern[chain][0];
    end
    @(negedge tick);
    run_clk = !on_hclk;
    run_hclk = on_hclk;

    // Inputs change on the falling edge. There, after e rising edges, scan_out of a chain of length L
    // shows the bit driven ahead of edge e - L + 1, inverted by the chain's output parity.
    for (int edges = 1; edges <= EDGES; edges++) begin
      @(negedge tick);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (active[chain] && edges >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][edges - LENGTH[chain]] ^ OUT_PARITY[chain];
          checked++;
          if (scan_out[chain] !== expected)
            report($sformatf("scan_out[%0d] after %0d edges of %s: %b, expected %b", chain, edges,
                             on_hclk ? "hclk" : "clk", scan_out[chain], expected));
        end
        if (edges < EDGES)
          scan_in[chain] = pattern[chain][edges];
      end
    end
    run_clk = 1'b0;
    run_hclk = 1'b0;

    check_flops(EDGES);
  endtask

  int unsigned state;
  int seed;

  initial begin
    if (!$value$plusargs("pattern_seed=%d", seed))
      seed = 1;
    state = 32'h9e3779b9 ^ seed;
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][edge_index] = state[31];
      end
    end

    shift(1'b0);
    shift(1'b1);

    if (errors != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d checked bits wrong", errors, checked);
    $display("SCAN PASS: %0d chains, longest %0d, %0d edges a clock, %0d bits checked", CHAINS, LONGEST, EDGES,
             checked);
    $finish;
  end

endmodule
