// Sixteen short chains with the tile's test ports, for the scan shift simulation's own tests
module gaeta_ser (clk,
    hclk,
    rst_n,
    hresetn,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire gated_clk;
 wire low;
 wire chain0_q0;
 wire chain10_q0;
 wire chain10_q1;
 wire chain10_q2;
 wire chain11_q0;
 wire chain11_q1;
 wire chain11_q2;
 wire chain11_q3;
 wire chain12_q0;
 wire chain13_q0;
 wire chain13_q1;
 wire chain14_q0;
 wire chain14_q1;
 wire chain14_q2;
 wire chain15_q0;
 wire chain15_q1;
 wire chain15_q2;
 wire chain15_q3;
 wire chain1_q0;
 wire chain1_q1;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire chain3_q3;
 wire chain4_q0;
 wire chain5_q0;
 wire chain5_q1;
 wire chain6_q0;
 wire chain6_q1;
 wire chain6_q2;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_q2;
 wire chain7_q3;
 wire chain8_q0;
 wire chain9_q0;
 wire chain9_q1;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx2_ASAP7_75t_L clock_gate (.CLK(clk),
    .ENA(low),
    .GCLK(gated_clk),
    .SE(scan_en));
  SDFHx1_ASAP7_75t_L \u_chain0.shift[0]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
  BUFx2_ASAP7_75t_L output0 (.A(chain0_q0),
    .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L \u_chain1.shift[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_L \u_chain1.shift[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain1_q1),
    .SE(scan_en),
    .SI(chain1_q0));
  assign scan_out[1] = chain1_q1;
  SDFHx1_ASAP7_75t_L \u_chain2.shift[0]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain2_q0),
    .SE(scan_en),
    .SI(scan_in[2]));
  SDFHx1_ASAP7_75t_L \u_chain2.shift[1]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain2_q1),
    .SE(scan_en),
    .SI(chain2_q0));
  SDFHx1_ASAP7_75t_L \u_chain2.shift[2]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain2_q2),
    .SE(scan_en),
    .SI(chain2_q1));
  assign scan_out[2] = chain2_q2;
  SDFHx1_ASAP7_75t_L \u_chain3.shift[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain3_q0),
    .SE(scan_en),
    .SI(scan_in[3]));
  SDFHx1_ASAP7_75t_L \u_chain3.shift[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain3_q1),
    .SE(scan_en),
    .SI(chain3_q0));
  SDFHx1_ASAP7_75t_L \u_chain3.shift[2]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain3_q2),
    .SE(scan_en),
    .SI(chain3_q1));
  SDFHx1_ASAP7_75t_L \u_chain3.shift[3]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain3_q3),
    .SE(scan_en),
    .SI(chain3_q2));
  BUFx2_ASAP7_75t_L output3 (.A(chain3_q3),
    .Y(scan_out[3]));
  SDFHx1_ASAP7_75t_L \u_chain4.shift[0]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain4_q0),
    .SE(scan_en),
    .SI(scan_in[4]));
  assign scan_out[4] = chain4_q0;
  SDFHx1_ASAP7_75t_L \u_chain5.shift[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain5_q0),
    .SE(scan_en),
    .SI(scan_in[5]));
  SDFHx1_ASAP7_75t_L \u_chain5.shift[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain5_q1),
    .SE(scan_en),
    .SI(chain5_q0));
  assign scan_out[5] = chain5_q1;
  SDFHx1_ASAP7_75t_L \u_chain6.shift[0]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain6_q0),
    .SE(scan_en),
    .SI(scan_in[6]));
  SDFHx1_ASAP7_75t_L \u_chain6.shift[1]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain6_q1),
    .SE(scan_en),
    .SI(chain6_q0));
  SDFHx1_ASAP7_75t_L \u_chain6.shift[2]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain6_q2),
    .SE(scan_en),
    .SI(chain6_q1));
  BUFx2_ASAP7_75t_L output6 (.A(chain6_q2),
    .Y(scan_out[6]));
  SDFHx1_ASAP7_75t_L \u_chain7.shift[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain7_q0),
    .SE(scan_en),
    .SI(scan_in[7]));
  SDFHx1_ASAP7_75t_L \u_chain7.shift[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain7_q1),
    .SE(scan_en),
    .SI(chain7_q0));
  SDFHx1_ASAP7_75t_L \u_chain7.shift[2]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain7_q2),
    .SE(scan_en),
    .SI(chain7_q1));
  SDFHx1_ASAP7_75t_L \u_chain7.shift[3]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain7_q3),
    .SE(scan_en),
    .SI(chain7_q2));
  assign scan_out[7] = chain7_q3;
  SDFHx1_ASAP7_75t_L \u_chain8.shift[0]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain8_q0),
    .SE(scan_en),
    .SI(scan_in[8]));
  assign scan_out[8] = chain8_q0;
  SDFHx1_ASAP7_75t_L \u_chain9.shift[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain9_q0),
    .SE(scan_en),
    .SI(scan_in[9]));
  SDFHx1_ASAP7_75t_L \u_chain9.shift[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain9_q1),
    .SE(scan_en),
    .SI(chain9_q0));
  BUFx2_ASAP7_75t_L output9 (.A(chain9_q1),
    .Y(scan_out[9]));
  SDFHx1_ASAP7_75t_L \u_chain10.shift[0]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain10_q0),
    .SE(scan_en),
    .SI(scan_in[10]));
  SDFHx1_ASAP7_75t_L \u_chain10.shift[1]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain10_q1),
    .SE(scan_en),
    .SI(chain10_q0));
  SDFHx1_ASAP7_75t_L \u_chain10.shift[2]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain10_q2),
    .SE(scan_en),
    .SI(chain10_q1));
  assign scan_out[10] = chain10_q2;
  SDFHx1_ASAP7_75t_L \u_chain11.shift[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain11_q0),
    .SE(scan_en),
    .SI(scan_in[11]));
  SDFHx1_ASAP7_75t_L \u_chain11.shift[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain11_q1),
    .SE(scan_en),
    .SI(chain11_q0));
  SDFHx1_ASAP7_75t_L \u_chain11.shift[2]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain11_q2),
    .SE(scan_en),
    .SI(chain11_q1));
  SDFHx1_ASAP7_75t_L \u_chain11.shift[3]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain11_q3),
    .SE(scan_en),
    .SI(chain11_q2));
  assign scan_out[11] = chain11_q3;
  SDFHx1_ASAP7_75t_L \u_chain12.shift[0]$_DFF_P_  (.CLK(gated_clk),
    .D(low),
    .QN(chain12_q0),
    .SE(scan_en),
    .SI(scan_in[12]));
  BUFx2_ASAP7_75t_L output12 (.A(chain12_q0),
    .Y(scan_out[12]));
  SDFHx1_ASAP7_75t_L \u_chain13.shift[0]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain13_q0),
    .SE(scan_en),
    .SI(scan_in[13]));
  SDFHx1_ASAP7_75t_L \u_chain13.shift[1]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(chain13_q1),
    .SE(scan_en),
    .SI(chain13_q0));
  assign scan_out[13] = chain13_q1;
  SDFHx1_ASAP7_75t_L \u_chain14.shift[0]$_DFF_P_  (.CLK(hclk),
    .D(low),
    .QN(chain14_q0),
    .SE(scan_en),
    .SI(scan_in[14]));
  SDFHx1_ASAP7_75t_L \u_chain14.shift[1]$_DFF_P_  (.CLK(hclk),
    .D(low),
    .QN(chain14_q1),
    .SE(scan_en),
    .SI(chain14_q0));
  SDFHx1_ASAP7_75t_L \u_chain14.shift[2]$_DFF_P_  (.CLK(hclk),
    .D(low),
    .QN(chain14_q2),
    .SE(scan_en),
    .SI(chain14_q1));
  assign scan_out[14] = chain14_q2;
  SDFHx1_ASAP7_75t_L \u_chain15.shift[0]$_DFF_P_  (.CLK(hclk),
    .D(low),
    .QN(chain15_q0),
    .SE(scan_en),
    .SI(scan_in[15]));
  SDFHx1_ASAP7_75t_L \u_chain15.shift[1]$_DFF_P_  (.CLK(hclk),
    .D(low),
    .QN(chain15_q1),
    .SE(scan_en),
    .SI(chain15_q0));
  SDFHx1_ASAP7_75t_L \u_chain15.shift[2]$_DFF_P_  (.CLK(hclk),
    .D(low),
    .QN(chain15_q2),
    .SE(scan_en),
    .SI(chain15_q1));
  SDFHx1_ASAP7_75t_L \u_chain15.shift[3]$_DFF_P_  (.CLK(hclk),
    .D(low),
    .QN(chain15_q3),
    .SE(scan_en),
    .SI(chain15_q2));
  BUFx2_ASAP7_75t_L output15 (.A(chain15_q3),
    .Y(scan_out[15]));
endmodule
