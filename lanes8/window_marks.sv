`timescale 1ns/1ps
// Start and end of the small-field window in the run's log, for the power estimate of that window
module window_marks;
  initial begin
    wait (gaeta_ser_tb.small_first >= 0);
    $display("ACTIVITY window_start %0d ps", $rtoi($realtime * 1000.0));
    wait (gaeta_ser_tb.small_done);
    $display("ACTIVITY window_end %0d ps", $rtoi($realtime * 1000.0));
  end
endmodule
