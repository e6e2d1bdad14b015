module block (clk,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 input scan_in;
 output scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire \u_unit.q_a ;
 wire \u_unit.q_b ;
 wire \u_unit.q_c ;

 BUFx2_ASAP7_75t_L input1 (.A(data_in),
    .Y(net1));
 HB1xp67_ASAP7_75t_L hold1 (.A(net1),
    .Y(net2));
 SDFHx1_ASAP7_75t_L \u_unit.flop_a  (.CLK(clk),
    .D(net2),
    .SE(scan_en),
    .SI(scan_in),
    .QN(\u_unit.q_a ));
 HB1xp67_ASAP7_75t_L hold2 (.A(\u_unit.q_a ),
    .Y(net3));
 SDFHx1_ASAP7_75t_L \u_unit.flop_b  (.CLK(clk),
    .D(net7),
    .SE(scan_en),
    .SI(net3),
    .QN(\u_unit.q_b ));
 BUFx2_ASAP7_75t_L hold3 (.A(\u_unit.q_b ),
    .Y(net4));
 HB1xp67_ASAP7_75t_L hold4 (.A(net4),
    .Y(net5));
 SDFHx1_ASAP7_75t_L \u_unit.flop_c  (.CLK(clk),
    .D(net1),
    .SE(scan_en),
    .SI(net5),
    .QN(\u_unit.q_c ));
 HB1xp67_ASAP7_75t_L hold5 (.A(\u_unit.q_c ),
    .Y(net6));
 INVx1_ASAP7_75t_L inverter1 (.A(net6),
    .Y(net7));
 ram_block u_ram (.clk(clk),
    .addr_in({net7,
    net6}),
    .rd_out());
 BUFx2_ASAP7_75t_L output1 (.A(\u_unit.q_c ),
    .Y(scan_out));
endmodule
