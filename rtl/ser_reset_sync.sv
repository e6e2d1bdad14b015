// Reset synchronizer, with a synchronous release and either an asynchronous or a synchronous assert
module ser_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // With SYNC_ASSERT the pin is sampled on both edges, so the reset, and every output that it
  // masks, changes only on a clock edge. The clock must then run while the pin is low.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1_n <= rst_n_pin;
      stage2_n <= stage1_n;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_pin) begin
      if (!rst_n_pin) begin
        stage1_n <= 1'b0;
        stage2_n <= 1'b0;
      end else begin
        stage1_n <= 1'b1;
        stage2_n <= stage1_n;
      end
    end
  end

  // Test mode bypass
  // Scan drives the reset from the pin, so shifting never depends on the synchronizer flops. The
  // select is built from kit cells because synthesis folded a behavioural mux into a cell whose
  // redundant term kept the pin's path live with test_mode held at 0.
  logic pin_reset;
  logic sync_reset;
  logic functional_mode;

  INVx1_ASAP7_75t_L u_pin_invert (
    .A (rst_n_pin),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_L u_sync_invert (
    .A (stage2_n),
    .Y (sync_reset)
  );

  INVx1_ASAP7_75t_L u_mode_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (functional_mode),
    .B2 (sync_reset),
    .Y  (rst)
  );

endmodule
