`timescale 1ns/1ps
// Dump of the netlist's nets over a whole testbench run, for the power estimates
module activity_dump;
  string file;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", file))
      $fatal(1, "activity_dump: no +activity_vcd=FILE");
    $dumpfile(file);
    $dumpvars(1, gaeta_ser_tb.dut);
  end
endmodule
