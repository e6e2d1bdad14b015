diff -ru a/rtl/ser_ahb_regs.sv b/rtl/ser_ahb_regs.sv
--- a/rtl/ser_ahb_regs.sv
+++ b/rtl/ser_ahb_regs.sv
@@ -4,6 +4,7 @@
 // with wait states while a four-phase request and acknowledge handshake crosses, with the
 // request fields and the returned read data held steady. The access ends in ERROR when the
 // clk domain is seen in reset before the acknowledge arrives.
+// Revision B: STATE bits 7:4 hold the revision, 1.
 module ser_ahb_regs (
   input  logic        hclk,
   input  logic        hrst,
@@ -41,6 +42,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4753_4552;
+  localparam logic [3:0]  REVISION = 4'h1;
 
   localparam logic [9:0] WORD_ID      = 10'h000;
   localparam logic [9:0] WORD_CTRL    = 10'h001;
@@ -114,7 +116,7 @@
       WORD_ID:      local_read_data = ID_VALUE;
       WORD_CTRL:    local_read_data = {31'b0, ctrl_next};
       WORD_SCRATCH: local_read_data = scratch_next;
-      WORD_STATE:   local_read_data = {31'b0, clk_in_reset};
+      WORD_STATE:   local_read_data = {24'b0, REVISION, 3'b0, clk_in_reset};
       default:      local_read_data = '0;
     endcase
   end
diff -ru a/rtl/ser_ctrl_clk.sv b/rtl/ser_ctrl_clk.sv
--- a/rtl/ser_ctrl_clk.sv
+++ b/rtl/ser_ctrl_clk.sv
@@ -4,6 +4,8 @@
 // data and falls once the request is seen low. Each counter is a 32-bit low part with a
 // registered carry into a 16-bit high part; a COUNT_LO read takes a snapshot of the high
 // parts and carries of all four, and a COUNT_HI read adds the carry back in.
+// Revision B adds STATUS bit 6, OVERRUN: set when an error is raised while any of STATUS bits
+// 5:0 is already set, cleared by a write with a 1 in bit 6 or by a clk reset.
 module ser_ctrl_clk (
   input  logic        clk,
   input  logic        rst,
@@ -53,6 +55,9 @@
   logic [5:0]  status;
   logic [5:0]  status_clear;
   logic [5:0]  status_set;
+  logic        overrun;
+  logic        overrun_set;
+  logic        overrun_clear;
   logic        beat_event;
   logic        record_event;
   logic        cut_event;
@@ -128,7 +133,7 @@
 
   always_comb begin
     if (access_status) begin
-      read_value = {26'b0, status};
+      read_value = {25'b0, overrun, status};
     end else if (access_desc) begin
       read_value = {11'b0, desc_rdata};
     end else if (access_count & !count_upper) begin
@@ -177,6 +182,19 @@
     end
   end
 
+  // overrun: an error raised while an earlier one is still flagged; the bits are taken as they
+  // stand before this cycle's clearing write, and a new overrun wins over a clear of bit 6
+  assign overrun_set = error_event & (|status);
+  assign overrun_clear = busy & access_write & access_status & access_wdata[6];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overrun <= 1'b0;
+    end else begin
+      overrun <= (overrun & !overrun_clear) | overrun_set;
+    end
+  end
+
   // counters
   assign increment[0] = {5'b0, beat_event};
   assign increment[1] = {5'b0, record_event};
