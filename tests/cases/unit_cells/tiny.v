module tiny(clk, in_a, in_b, s_axis_tready, m_axis_tdata);
  input clk;
  input in_a;
  input in_b;
  output s_axis_tready;
  output [1:0] m_axis_tdata;
  wire n1;
  wire n2;
  wire n3;
  wire q1;
  wire q2;
  wire q3;
  wire leaf;
  wire unused;
  wire [1:0] read;
  BUF_T _1_ (.A(in_a), .Y(n1));
  DFF_T \u_ingest.first_reg  (.CLK(clk), .D(n1), .QN(q1));
  // the shared cell: it reaches a register of each unit
  AND2_T _2_ (.A(q1), .B(in_b), .Y(n2));
  INV_T _3_ (.A(n2), .Y(n3));
  DFF_T \u_ingest.second_reg  (.CLK(clk), .D(n3), .QN(q2));
  BUF_T clkbuf_0 (.A(clk), .Y(leaf));
  DFF_T \u_egress.last_reg  (.CLK(leaf), .D(n2), .QN(q3));
  RAM_T \u_egress.u_ram  (.clk(leaf), .addr_in({q3, 1'b0}), .rd_out(read));
  BUF_T _4_ (.A(read[1]), .Y(m_axis_tdata[1]));
  INV_T _5_ (.A(read[0]), .Y(m_axis_tdata[0]));
  INV_T _6_ (.A(q2), .Y(s_axis_tready));
  INV_T _7_ (.A(q1), .Y(unused));
endmodule
