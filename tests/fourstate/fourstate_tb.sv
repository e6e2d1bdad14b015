// Control outputs after both resets, from an unknown start and with idle inputs
`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime CLK_PERIOD = 0.909;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam int CHECK_CLK_CYCLES = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'bx;
  logic hresetn = 1'bx;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [31:0] m_axis_tkeep;
  wire [32:0] m_axis_tuser;
  wire        ahb_readyout;
  wire        ahb_resp;
  wire [15:0] scan_out;

  // Every input idle: no beat offered, the sink ready, no AHB transfer, scan off
  gaeta_ser dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_sel       (1'b0),
    .ahb_addr      (12'h000),
    .ahb_trans     (2'b00),
    .ahb_write     (1'b0),
    .ahb_size      (3'b010),
    .ahb_burst     (3'b000),
    .ahb_prot      (4'b0000),
    .ahb_mastlock  (1'b0),
    .ahb_ready     (1'b1),
    .ahb_wdata     (32'h0),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // scan_out is left out: outside shift it shows the last flop of each chain, and a chain may end on
  // a data flop that no reset clears. It is a test port and no control output.
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                                        "m_axis_tuser", "ahb_readyout", "ahb_resp"};

  function automatic logic [32:0] sample(input int index);
    case (index)
      0: return {32'h0, s_axis_tready};
      1: return {32'h0, m_axis_tvalid};
      2: return {32'h0, m_axis_tlast};
      3: return {1'b0, m_axis_tkeep};
      4: return m_axis_tuser;
      5: return {32'h0, ahb_readyout};
      default: return {32'h0, ahb_resp};
    endcase
  endfunction

  function automatic string image(input int index);
    logic [32:0] value;
    value = sample(index);
    case (index)
      3: return $sformatf("%b", m_axis_tkeep);
      4: return $sformatf("%b", m_axis_tuser);
      default: return $sformatf("%b", value[0]);
    endcase
  endfunction

  bit checking = 1'b0;
  int samples = 0;
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  // Sampled at both falling edges, where every clock's updates have settled
  task automatic check_outputs();
    logic [32:0] value;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = sample(index);
      if ($isunknown(value)) begin
        if (unknown[index] == 0)
          first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
    samples++;
  endtask

  always @(negedge clk)
    if (checking)
      check_outputs();

  always @(negedge hclk)
    if (checking)
      check_outputs();

  // Reset lengths
  // The pins start unknown and fall together before the first clock edge, so the reset synchronizers
  // see an asserting edge. Both rise together once each has been low for its minimum on both clocks.
  localparam realtime RESET_LENGTH = RESET_CLK_CYCLES * CLK_PERIOD > RESET_HCLK_CYCLES * HCLK_PERIOD ?
                                     RESET_CLK_CYCLES * CLK_PERIOD : RESET_HCLK_CYCLES * HCLK_PERIOD;
  int clk_edges = 0;
  int hclk_edges = 0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      clk_edges++;

  always @(posedge hclk)
    if (hresetn === 1'b0)
      hclk_edges++;

  int failures = 0;

  initial begin
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("fourstate: resets released at %0.3f ns, low for %0.3f ns, %0d clk and %0d hclk edges", $realtime,
             RESET_LENGTH, clk_edges, hclk_edges);
    checking = 1'b1;

    repeat (CHECK_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        $display("fourstate: %s unknown in %0d of %0d samples, first at %0.3f ns, now %s", NAMES[index],
                 unknown[index], samples, first_unknown[index], image(index));
      end
    end
    if (failures != 0)
      $error("FOURSTATE FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    else
      $display("FOURSTATE PASS: %0d control outputs known in %0d samples over %0d clk cycles after reset",
               OUTPUTS, samples, CHECK_CLK_CYCLES);
    $finish;
  end

endmodule
