--- a/tb/gaeta_ser_tb.sv
+++ b/tb/gaeta_ser_tb.sv
@@ -17,6 +17,7 @@
   localparam int CAUSE_SIZE = 3;
   localparam int CAUSE_RING = 4;
   localparam int CAUSE_SLOT = 5;
+  localparam int STATUS_OVERRUN = 6;
 
   // One expected output byte: a beat that may see either descriptor state carries both values
   typedef struct packed {
@@ -165,7 +166,7 @@
     longint beats_in;
     longint records;
     longint cuts;
-    logic [5:0] status;
+    logic [6:0] status;
     int rec_id;
     // ring write position; unknown after a forced cause, whose writes the bench does not predict
     longint ring_pos;
@@ -211,7 +212,7 @@
       beats_in = 0;
       records = 0;
       cuts = 0;
-      status = 6'd0;
+      status = 7'd0;
       ring_pos = 0;
       ring_pos_known = 1;
       last_cause = -1;
@@ -236,6 +237,8 @@
     endfunction
 
     function void cut(int cause, bit last);
+      if (status[5:0] != 6'd0)
+        status[STATUS_OVERRUN] = 1'b1;
       status[cause] = 1'b1;
       last_cause = cause;
       cause_seen[cause]++;
@@ -489,6 +492,7 @@
   localparam logic [11:0] A_DESC = 12'h100;
   localparam logic [11:0] A_COUNT = 12'h200;
   localparam logic [31:0] ID_VALUE = 32'h4753_4552;
+  localparam logic [31:0] STATE_VALUE = 32'h0000_0010;
   localparam real HCLK_PERIOD = 2.5;
 
   // Bench state
@@ -1342,13 +1346,13 @@
     static task check_status(string what);
       logic [31:0] v;
       ahb_rd(A_STATUS, v);
-      if (v != {26'd0, model.status})
-        fail($sformatf("%s: STATUS = %08x, expected %08x", what, v, {26'd0, model.status}));
+      if (v != {25'd0, model.status})
+        fail($sformatf("%s: STATUS = %08x, expected %08x", what, v, {25'd0, model.status}));
     endtask
 
     static task clear_status();
       ahb_wr(A_STATUS, 32'h3F);
-      model.status = 6'd0;
+      model.status[5:0] = 6'd0;
     endtask
 
     // Record building
@@ -3597,7 +3601,7 @@
       ahb_check(A_ID, ID_VALUE, "ID");
       ahb_check(A_CTRL, 32'd1, "CTRL after reset");
       ahb_check(A_SCRATCH, 32'd0, "SCRATCH after reset");
-      ahb_check(A_STATE, 32'd0, "STATE after reset");
+      ahb_check(A_STATE, STATE_VALUE, "STATE after reset");
       ahb_check(A_STATUS, 32'd0, "STATUS after reset");
       for (int n = 0; n < 32; n++)
         ahb_check(A_DESC + 12'(4 * n), DESC_RESET, $sformatf("DESC[%0d] after reset", n));
@@ -3623,7 +3627,7 @@
       ahb_wr(A_ID, 32'h1234_5678);
       ahb_check(A_ID, ID_VALUE, "ID after a write");
       ahb_wr(A_STATE, 32'hFFFF_FFFF);
-      ahb_check(A_STATE, 32'd0, "STATE after a write");
+      ahb_check(A_STATE, STATE_VALUE, "STATE after a write");
       ahb_wr(A_STATUS, 32'hFFFF_FFC0);
       ahb_check(A_STATUS, 32'd0, "STATUS upper bits");
       ahb_wr(A_STATUS, 32'h3F);
@@ -3753,7 +3757,7 @@
       ahb_wr(A_STATUS, 32'h0);
       check_status("STATUS after writing 0");
       ahb_wr(A_STATUS, 32'hFFFF_FFFE);
-      model.status = 6'd0;
+      model.status = 7'd0;
       check_status("STATUS after clearing all");
 
       note("ahb: descriptor write in mid-traffic");
@@ -3821,7 +3825,7 @@
       rst_n = 1'b0;
       clk_domain_reset_seen();
       hclk_wait(4);
-      ahb_check_bit0(A_STATE, 1'b1, "STATE while rst_n is low");
+      ahb_check(A_STATE, STATE_VALUE | 32'd1, "STATE while rst_n is low");
       ahb_expect_error(A_STATUS, 1'b0, 32'd0, 3'd2, "STATUS read in clk reset");
       ahb_expect_error(A_DESC + 12'd12, 1'b0, 32'd0, 3'd2, "DESC read in clk reset");
       ahb_expect_error(A_DESC + 12'd12, 1'b1, 32'h0000_0123, 3'd2, "DESC write in clk reset");
@@ -3842,6 +3846,287 @@
       check_status("STATUS after rst_n");
     endtask
 
+    // STATUS.OVERRUN and STATE.REVISION
+
+    // One-beat record cut at once: repetition level 17, or the never programmed column 31
+    static function beat_t error_beat(int cause);
+      lane_t lq[$];
+      if (cause == CAUSE_LEVEL)
+        lq.push_back(mk_lane(0, 17, 1, gen_rng.next()));
+      else
+        lq.push_back(mk_lane(31, 0, 1, gen_rng.next()));
+      return lanes_beat(lq, 1'b1);
+    endfunction
+
+    static task raise_error(int cause);
+      in_q.push_back(error_beat(cause));
+      wait_quiet("error record");
+    endtask
+
+    static task write_status(logic [31:0] value);
+      ahb_wr(A_STATUS, value);
+      model.status = model.status & ~value[6:0];
+    endtask
+
+    static task expect_status(logic [6:0] expected, string what);
+      logic [31:0] v;
+      ahb_rd(A_STATUS, v);
+      if (v != {25'd0, expected})
+        fail($sformatf("%s: STATUS = %08x, expected %08x", what, v, {25'd0, expected}));
+      if (model.status != expected)
+        fail($sformatf("%s: bench setup: the model gives STATUS %02x", what, model.status));
+    endtask
+
+    // Brings STATUS to a value of bits 0, 1 and 6
+    static task status_to(logic [6:0] target);
+      write_status(32'h7F);
+      if (target[STATUS_OVERRUN]) begin
+        raise_error(CAUSE_LEVEL);
+        raise_error(CAUSE_LEVEL);
+        if (target[CAUSE_WTYPE])
+          raise_error(CAUSE_WTYPE);
+        if (target[CAUSE_LEVEL] == 1'b0)
+          write_status(32'h01);
+      end else begin
+        if (target[CAUSE_LEVEL])
+          raise_error(CAUSE_LEVEL);
+        if (target[CAUSE_WTYPE])
+          raise_error(CAUSE_WTYPE);
+      end
+      expect_status(target, "STATUS ahead of the case");
+    endtask
+
+    static function logic [6:0] raised(logic [6:0] previous, int cause);
+      logic [6:0] s;
+      s = previous;
+      if (previous[5:0] != 6'd0)
+        s[STATUS_OVERRUN] = 1'b1;
+      s[cause] = 1'b1;
+      return s;
+    endfunction
+
+    // STATUS after an error and a clearing write: the error first (order -1), both at one clk
+    // edge (0), or the write first (1)
+    static function logic [6:0] meet_outcome(logic [6:0] previous, logic [6:0] written, int cause, int order);
+      logic [6:0] s;
+      if (order < 0) begin
+        s = raised(previous, cause) & ~written;
+      end else if (order == 0) begin
+        s = previous & ~written;
+        s[cause] = 1'b1;
+        if (previous[5:0] != 6'd0)
+          s[STATUS_OVERRUN] = 1'b1;
+      end else begin
+        s = raised(previous & ~written, cause);
+      end
+      return s;
+    endfunction
+
+    // Through a real variable: the simulator rounds $realtime to whole ns inside a product
+    static function longint now_ps();
+      real now;
+      now = $realtime;
+      return longint'(now * 1000.0);
+    endfunction
+
+    static function bit near_clk_edge(longint t, longint clk_edge);
+      longint phase;
+      phase = (t - clk_edge) % clk_period_ps;
+      return phase < 60 || phase > clk_period_ps - 60;
+    endfunction
+
+    static task wait_until_ps(longint t);
+      #(real'(t - now_ps()) / 1000.0);
+    endtask
+
+    // A STATUS write and an error beat offered offset clk cycles after the write's request edge.
+    // The hclk side raises the request two hclk edges after the master takes the write, and the clk
+    // side samples it at the next clk edge. The beat is offered a whole number of clk periods from
+    // that hclk edge, so the two clk edges keep their distance at any phase between the clocks.
+    static task meet(logic [6:0] written, int cause, int offset);
+      longint hclk_ps;
+      longint clk_edge;
+      longint take;
+      longint request;
+      longint offer;
+      beat_t b;
+      b = error_beat(cause);
+      hclk_ps = longint'(HCLK_PERIOD * 1000.0 + 0.5);
+      @(posedge clk);
+      clk_edge = now_ps();
+      @(posedge hclk);
+      take = now_ps() + 8 * hclk_ps;
+
+      // An hclk edge within a few ps of a clk edge was seen to move the meeting by a cycle, so
+      // the write is put off until none of its edges is that close
+      while (near_clk_edge(take + hclk_ps, clk_edge) || near_clk_edge(take + 2 * hclk_ps, clk_edge) ||
+             near_clk_edge(take + 3 * hclk_ps, clk_edge))
+        take += hclk_ps;
+      request = take + 2 * hclk_ps;
+      offer = request + longint'(offset) * clk_period_ps;
+
+      // the master takes the write at hclk edge take
+      fork
+        begin
+          wait_until_ps(take - 200);
+          ahb_wr(A_STATUS, {25'd0, written});
+        end
+        begin
+          wait_until_ps(offer);
+          in_q.push_back(b);
+        end
+      join
+      wait_quiet("meeting");
+    endtask
+
+    static task meet_trial(input logic [6:0] previous, input logic [6:0] written, input int cause, input int offset,
+                           output logic [6:0] got);
+      logic [31:0] v;
+      status_to(previous);
+      meet(written, cause, offset);
+      ahb_rd(A_STATUS, v);
+      got = v[6:0];
+      if (v[31:7] != 25'd0)
+        fail($sformatf("STATUS = %08x has bits 31:7 set", v));
+    endtask
+
+    // The offset at which the write and the error land at one clk edge, found with bit 0 set, a
+    // write of 0x3F and a wire type error. The three orders give 0x40, 0x42 and 0x02, and the
+    // offsets must give them in that order, with exactly one offset of the second.
+    static task find_meeting(output int meet_offset);
+      logic [6:0] got;
+      int order;
+      int last_order;
+      int found;
+      // kept when no offset meets, so that the cases below still run
+      meet_offset = -5;
+      last_order = -1;
+      found = 0;
+      for (int offset = -10; offset <= 0; offset++) begin
+        meet_trial(7'h01, 7'h3F, CAUSE_WTYPE, offset, got);
+        model.status = got;
+        order = 2;
+        for (int k = -1; k <= 1; k++)
+          if (got == meet_outcome(7'h01, 7'h3F, CAUSE_WTYPE, k))
+            order = k;
+        if (order == 2 || order < last_order) begin
+          fail($sformatf("meeting at offset %0d: STATUS %02x, expected 40, 42 or 02, in that order over the offsets",
+                         offset, got));
+        end else begin
+          last_order = order;
+          if (order == 0) begin
+            found++;
+            meet_offset = offset;
+          end
+        end
+      end
+      if (found != 1)
+        fail($sformatf("the write and the error met at one clk edge at %0d offsets, expected exactly one", found));
+      else
+        note($sformatf("overrun: the write and the error meet at offset %0d", meet_offset));
+    endtask
+
+    // The error a cycle ahead of the write, at the same clk edge, and a cycle behind it
+    static task meet_case(logic [6:0] previous, logic [6:0] written, int meet_offset, string what);
+      logic [6:0] got;
+      logic [6:0] expected;
+      string order_text;
+      for (int order = -1; order <= 1; order++) begin
+        order_text = (order < 0) ? "error a cycle first" : (order == 0) ? "same clk edge" : "write a cycle first";
+        meet_trial(previous, written, CAUSE_WTYPE, meet_offset + order, got);
+        expected = meet_outcome(previous, written, CAUSE_WTYPE, order);
+        if (got != expected)
+          fail($sformatf("%s, %s: STATUS %02x, expected %02x", what, order_text, got, expected));
+        model.status = got;
+      end
+    endtask
+
+    static task clk_reset_checking_state();
+      off_edge();
+      rst_n = 1'b0;
+      clk_domain_reset_seen();
+      hclk_wait(4);
+      ahb_check(A_STATE, STATE_VALUE | 32'd1, "STATE while rst_n is low");
+      #(rst_min_ns);
+      off_edge();
+      rst_n = 1'b1;
+      wait_state_clear();
+      ahb_check(A_STATE, STATE_VALUE, "STATE after rst_n");
+    endtask
+
+    static task test_overrun();
+      int meet_offset;
+      note("overrun: reset and revision");
+      start_from_reset();
+      ahb_check(A_STATE, STATE_VALUE, "STATE after reset");
+      ahb_wr(A_STATE, 32'hFFFF_FFFF);
+      ahb_check(A_STATE, STATE_VALUE, "STATE after a write");
+      expect_status(7'h00, "STATUS after reset");
+      ready_pct = 100;
+      valid_pct = 100;
+
+      case_start("overrun: two errors without a clear");
+      raise_error(CAUSE_LEVEL);
+      expect_status(7'h01, "one level error");
+      raise_error(CAUSE_WTYPE);
+      expect_status(7'h43, "a wire type error behind it");
+      write_status(32'h0);
+      write_status(32'hFFFF_FF80);
+      expect_status(7'h43, "writes of 0 and of bits 31:7");
+
+      case_start("overrun: writes of bit 6 to other clk-domain registers");
+
+      // field number 64 puts a 1 in bit 6 of the descriptor
+      desc_write(30, mkdesc(64, 0, 1'b0, 0));
+      ahb_wr(A_COUNT, 32'hFFFF_FFFF);
+      ahb_wr(A_COUNT + 12'd4, 32'hFFFF_FFFF);
+      expect_status(7'h43, "STATUS after writes of DESC[30] and COUNT[0]");
+
+      case_start("overrun: a write of 0x40 clears bit 6 alone");
+      write_status(32'h40);
+      expect_status(7'h03, "STATUS after a write of 0x40");
+
+      case_start("overrun: a second error of the same cause");
+      write_status(32'h7F);
+      raise_error(CAUSE_WTYPE);
+      raise_error(CAUSE_WTYPE);
+      expect_status(7'h42, "two wire type errors");
+
+      case_start("overrun: a new error while only bit 6 is set");
+      write_status(32'h3F);
+      expect_status(7'h40, "a write of 0x3F leaves bit 6");
+      raise_error(CAUSE_LEVEL);
+      expect_status(7'h41, "a level error behind bit 6 alone");
+
+      case_start("overrun: errors in back-to-back records");
+      write_status(32'h7F);
+      in_q.push_back(error_beat(CAUSE_LEVEL));
+      in_q.push_back(error_beat(CAUSE_WTYPE));
+      wait_quiet("back-to-back errors");
+      expect_status(7'h43, "two errors a cycle apart");
+
+      case_start("overrun: hclk reset with bit 6 set");
+      reset_pulse(1'b0, 1'b1, rst_min_ns);
+      wait_ahb_ready_after_reset();
+      ahb_check(A_STATE, STATE_VALUE, "STATE after hresetn");
+      expect_status(7'h43, "STATUS after hresetn");
+
+      case_start("overrun: clk reset with bit 6 set");
+      clk_reset_checking_state();
+      expect_status(7'h00, "STATUS after rst_n");
+
+      case_start("overrun: a STATUS write and a new error at one clk edge");
+      find_meeting(meet_offset);
+      meet_case(7'h00, 7'h3F, meet_offset, "write of 0x3F with STATUS 0");
+      meet_case(7'h02, 7'h3F, meet_offset, "write of 0x3F with bit 1 set, an error of the same cause");
+      meet_case(7'h40, 7'h3F, meet_offset, "write of 0x3F with only bit 6 set");
+      meet_case(7'h41, 7'h40, meet_offset, "write of 0x40 with bits 0 and 6 set");
+      meet_case(7'h40, 7'h40, meet_offset, "write of 0x40 with only bit 6 set");
+      meet_case(7'h41, 7'h7F, meet_offset, "write of 0x7F with bits 0 and 6 set");
+      check_counters("overrun");
+      check_status("overrun");
+    endtask
+
     // Resets
 
     static task small_table();
@@ -4232,6 +4517,7 @@
       "random": tb_seq::test_random();
       "errors": tb_seq::test_errors();
       "ahb": tb_seq::test_ahb();
+      "overrun": tb_seq::test_overrun();
       "resets": tb_seq::test_resets();
       "directed": tb_seq::test_directed();
       default: fail($sformatf("unknown test %s", test_name));
