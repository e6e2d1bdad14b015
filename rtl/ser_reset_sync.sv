// Reset synchronizer: asynchronous assert, synchronous release
module ser_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan drives the reset from the pin, so the synchronizer flops stay out of the chains
  assign rst = test_mode ? !rst_n_pin : !stage2_n;

endmodule
