// AHB-Lite slave for the control registers, in the hclk domain.
// ID, CTRL, SCRATCH and STATE live here and answer with no wait state. STATUS, the
// descriptors and the counters live in the clk domain: an access to them holds the bus
// with wait states while a four-phase request and acknowledge handshake crosses, with the
// request fields and the returned read data held steady. The access ends in ERROR when the
// clk domain is seen in reset before the acknowledge arrives.
module ser_ahb_regs (
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite slave
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic        ahb_mastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // configuration
  output logic        ctrl_stream_en,

  // clk domain
  input  logic        clk_rst,
  output logic        cross_req,
  output logic        cross_write,
  output logic [9:0]  cross_word,
  output logic [20:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4753_4552;

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CTRL    = 10'h001;
  localparam logic [9:0] WORD_SCRATCH = 10'h002;
  localparam logic [9:0] WORD_STATE   = 10'h003;
  localparam logic [9:0] WORD_STATUS  = 10'h004;

  logic        clk_in_reset;
  logic        ack_seen;
  logic        armed;
  logic        transfer;
  logic [9:0]  word;
  logic        size_ok;
  logic        word_is_clk;
  logic        pending;
  logic        phase_local;
  logic        phase_write;
  logic [9:0]  phase_word;
  logic        local_store;
  logic        ctrl_next;
  logic [31:0] scratch;
  logic [31:0] scratch_next;
  logic [31:0] local_read_data;

  // The clk reset synchronizer is not reset by hrst, so STATE is already valid when the
  // port opens. The acknowledge synchronizer resets to 1, so a request cut by hrst must be
  // seen to finish before the next one starts.
  ser_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_clk_rst_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (clk_rst),
    .sync_out (clk_in_reset)
  );

  ser_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (hclk),
    .rst      (hrst),
    .async_in (cross_ack),
    .sync_out (ack_seen)
  );

  // address phase decode
  assign transfer = armed & ahb_sel & ahb_trans[1] & ahb_ready;
  assign word = ahb_addr[11:2];
  assign size_ok = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);
  assign word_is_clk = (word == WORD_STATUS) | (word[9:5] == 5'b00010) | (word[9:3] == 7'b0010000);

  // hclk registers, with the write of the ending data phase forwarded to a read
  assign local_store = phase_local & phase_write;
  assign ctrl_next = (local_store & (phase_word == WORD_CTRL)) ? ahb_wdata[0] : ctrl_stream_en;
  assign scratch_next = (local_store & (phase_word == WORD_SCRATCH)) ? ahb_wdata : scratch;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      ctrl_stream_en <= 1'b1;
      scratch <= '0;
    end else begin
      ctrl_stream_en <= ctrl_next;
      scratch <= scratch_next;
    end
  end

  always_comb begin
    case (word)
      WORD_ID:      local_read_data = ID_VALUE;
      WORD_CTRL:    local_read_data = {31'b0, ctrl_next};
      WORD_SCRATCH: local_read_data = scratch_next;
      WORD_STATE:   local_read_data = {31'b0, clk_in_reset};
      default:      local_read_data = '0;
    endcase
  end

  // transfer sequencing
  always_ff @(posedge hclk) begin
    if (hrst) begin
      armed <= 1'b0;
      pending <= 1'b0;
      cross_req <= 1'b0;
      phase_local <= 1'b0;
      phase_write <= 1'b0;
      phase_word <= '0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= '0;
    end else begin
      armed <= 1'b1;

      if (pending) begin
        if (clk_in_reset) begin
          pending <= 1'b0;
          cross_req <= 1'b0;
          ahb_resp <= 1'b1;
        end else if (cross_req & ack_seen) begin
          pending <= 1'b0;
          cross_req <= 1'b0;
          ahb_readyout <= 1'b1;
          ahb_rdata <= phase_write ? 32'b0 : cross_rdata;
        end else if (!cross_req & !ack_seen) begin
          cross_req <= 1'b1;
        end
      end else if (!ahb_readyout) begin
        ahb_readyout <= 1'b1;
      end else begin
        phase_local <= 1'b0;
        ahb_resp <= 1'b0;
        ahb_rdata <= '0;
        if (transfer) begin
          phase_write <= ahb_write;
          phase_word <= word;
          if (!size_ok | (word_is_clk & clk_in_reset)) begin
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b1;
          end else if (word_is_clk) begin
            pending <= 1'b1;
            ahb_readyout <= 1'b0;
          end else begin
            phase_local <= 1'b1;
            ahb_rdata <= ahb_write ? 32'b0 : local_read_data;
          end
        end
      end
    end
  end

  // Request fields load only as the request rises and are never reset, so the clk domain
  // never sees them move while the request it captures is up, even when hrst cuts it.
  always_ff @(posedge hclk) begin
    if (pending & !cross_req & !ack_seen & !clk_in_reset & !hrst) begin
      cross_write <= phase_write;
      cross_word <= phase_word;
      cross_wdata <= {ahb_wdata[20:12], 1'b0, ahb_wdata[10:0]};
    end
  end

endmodule
