// A tiny block for the tests of the timing-model comparison: a clock buffer, an input buffer and a
// register on each bit, an output buffer after each register, and a path from e to z through one
// buffer without a register.
module tiny (clk, d, q, e, z);
  input clk;
  input [1:0] d;
  output [1:0] q;
  input e;
  output z;
  wire ck;
  wire n0, n1, qn0, qn1;
  BUFx4_ASAP7_75t_L ckbuf (.A(clk), .Y(ck));
  BUFx2_ASAP7_75t_L in0 (.A(d[0]), .Y(n0));
  BUFx2_ASAP7_75t_L in1 (.A(d[1]), .Y(n1));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(ck), .D(n0), .QN(qn0));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(ck), .D(n1), .QN(qn1));
  BUFx2_ASAP7_75t_L out0 (.A(qn0), .Y(q[0]));
  BUFx2_ASAP7_75t_L out1 (.A(qn1), .Y(q[1]));
  BUFx2_ASAP7_75t_L thru (.A(e), .Y(z));
endmodule
