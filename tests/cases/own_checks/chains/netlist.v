module chains (clk,
    hclk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk_root;
 wire clk_bar;
 wire clk_leaf;
 wire clk_gated;
 wire hclk_leaf;
 wire scan_net0;
 wire hold_net0;
 wire hold_net1;
 wire q_word0;
 wire q_rx1;
 wire q_rx2;
 wire n_rx_bar;
 wire n_rx_buf;
 wire n_and;
 wire q_flag;
 wire q_count0;
 wire n_count;
 wire q_ack1;
 wire q_ack2;
 wire spare_low;

 BUFx2_ASAP7_75t_L clkbuf_0 (.A(clk),
    .Y(clk_root));
 INVx1_ASAP7_75t_L clkinv_0 (.A(clk_root),
    .Y(clk_bar));
 INVx1_ASAP7_75t_L clkinv_1 (.A(clk_bar),
    .Y(clk_leaf));
 ICGx2_ASAP7_75t_L clkgate_0 (.CLK(clk_leaf),
    .ENA(data_in),
    .SE(scan_en),
    .GCLK(clk_gated));
 BUFx2_ASAP7_75t_L hclkbuf_0 (.A(hclk),
    .Y(hclk_leaf));
 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(scan_net0));
 SDFHx1_ASAP7_75t_L \u_core.word_reg[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_net0),
    .QN(q_word0));
 HB1xp67_ASAP7_75t_L hold0 (.A(q_word0),
    .Y(hold_net0));
 SDFHx1_ASAP7_75t_L \u_core.u_rx_sync.stage1$_DFF_P_  (.CLK(clk_leaf),
    .D(data_in),
    .SE(scan_en),
    .SI(hold_net0),
    .QN(q_rx1));
 SDFHx1_ASAP7_75t_L \u_core.u_rx_sync.stage2$_DFF_P_  (.CLK(clk_leaf),
    .D(q_rx1),
    .SE(scan_en),
    .SI(q_rx1),
    .QN(q_rx2));
 INVx1_ASAP7_75t_L inv_rx (.A(q_rx2),
    .Y(n_rx_bar));
 AND2x2_ASAP7_75t_L and_flag (.A(n_rx_bar),
    .B(q_word0),
    .Y(n_and));
 INVx1_ASAP7_75t_L rebuffer0 (.A(n_rx_bar),
    .Y(n_rx_buf));
 SDFHx1_ASAP7_75t_L \u_core.flag$_DFF_P_  (.CLK(clk_leaf),
    .D(n_and),
    .SE(scan_en),
    .SI(n_rx_buf),
    .QN(q_flag));
 BUFx2_ASAP7_75t_L output0 (.A(q_flag),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L output3 (.A(q_flag),
    .Y(data_out));
 SDFHx1_ASAP7_75t_L \u_core.count_reg[0]$_DFF_P_  (.CLK(clk_gated),
    .D(q_count0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q_count0));
 AND2x2_ASAP7_75t_L and_count (.A(q_count0),
    .B(data_in),
    .Y(n_count));
 SDFHx1_ASAP7_75t_L \u_core.count_reg[1]$_DFF_P_  (.CLK(clk_gated),
    .D(n_count),
    .SE(scan_en),
    .SI(q_count0),
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L \u_ahb.u_ack_sync.stage1$_DFF_P_  (.CLK(hclk_leaf),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(q_ack1));
 HB1xp67_ASAP7_75t_L hold1 (.A(q_ack1),
    .Y(hold_net1));
 SDFHx1_ASAP7_75t_L \u_ahb.u_ack_sync.stage2$_DFF_P_  (.CLK(hclk_leaf),
    .D(q_ack1),
    .SE(scan_en),
    .SI(hold_net1),
    .QN(q_ack2));
 BUFx2_ASAP7_75t_L output2 (.A(q_ack2),
    .Y(scan_out[2]));
 TIELOx1_ASAP7_75t_L spare_g00_tielo_0 (.L(spare_low));
 SDFHx1_ASAP7_75t_L spare_g00_sdfh_0 (.CLK(clk_leaf),
    .D(spare_low),
    .SE(spare_low),
    .SI(spare_low),
    .QN());
endmodule
