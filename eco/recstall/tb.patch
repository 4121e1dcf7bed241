ECO recstall (release 1.2): bench changes for the record link stall
counter RECSTALL at 0x403C.

The unmapped-address check of the AHB test no longer reads or writes
0x403C, because from release 1.2 that offset names RECSTALL and gets an
OKAY response (interface description, section 7.3). 0x40FC takes its
place in the list. RECSTALL joins the reset values, and the new test
recstall checks its count, clear and reset against sections 8.1 and 9.

--- a/tb/tdec_tb.sv
+++ b/tb/tdec_tb.sv
@@ -27,11 +27,13 @@
   localparam logic [15:0] SPAN0    = 16'h4030;
   localparam logic [15:0] WINDOWS1 = 16'h4034;
   localparam logic [15:0] SPAN1    = 16'h4038;
+  localparam logic [15:0] RECSTALL = 16'h403C;
 
   localparam int IMAGE_WORDS = 2048;
   localparam int MAX_STREAM  = 32768;
   localparam int MAX_RECORDS = 16384;
   localparam int RING        = 1024;
+  localparam int HISTORY     = 4096;
 
   // Expected AHB responses
   localparam int OKAY   = 0;
@@ -48,6 +50,11 @@
   localparam int EXPECT_LIST    = 1;
   localparam int EXPECT_IGNORED = 2;
 
+  // Link state demanded of a RECSTALL transfer
+  localparam int LINK_ANY     = 0;
+  localparam int LINK_QUIET   = 1;
+  localparam int LINK_STALLED = 2;
+
   // Round-robin check: a stall this long with a short next block
   // leaves a record waiting in both channels.
   localparam int RR_STALL     = 450;
@@ -328,6 +335,15 @@
   int          rr_first;
   int          last_record_edge = 0;
 
+  // Stall history by clk_core edge, and the edges at which RECSTALL may
+  // have been cleared last, each with the stall count before it
+  int          stall_count = 0;
+  int          stall_total [HISTORY];
+  realtime     stall_time  [HISTORY];
+  int          clear_edge  [$];
+  int          clear_base  [$];
+  int          recstall_reads = 0;
+
   // ==================================================================
   // Images and test state
   // ==================================================================
@@ -406,6 +422,7 @@
         SPAN0:    return "SPAN0";
         WINDOWS1: return "WINDOWS1";
         SPAN1:    return "SPAN1";
+        RECSTALL: return "RECSTALL";
         default:  return $sformatf("0x%04h", address);
       endcase
     endfunction
@@ -956,6 +973,21 @@
       end
     endtask
 
+    // Stall count up to each clk_core edge. An edge that sees rst_n low
+    // is a clear of RECSTALL.
+    static function automatic void stall_step();
+      int slot = core_edges % HISTORY;
+      if (s_rst_n !== 1'b1) begin
+        clear_edge.delete();
+        clear_base.delete();
+        clear_edge.push_back(core_edges);
+        clear_base.push_back(stall_count);
+      end
+      if (s_rec_valid === 1'b1 && rec_ready_port !== 1'b1) stall_count++;
+      stall_total[slot] = stall_count;
+      stall_time[slot]  = $realtime - 1.0;
+    endfunction
+
     static task automatic monitor_step();
       bit          moved;
       int          ch;
@@ -1053,6 +1085,9 @@
       end else if (ready_mode == 2 && random_word() % 1500 == 0) begin
         stall_left = RR_STALL + 20;
         rec_ready  = 1'b0;
+      end else if (ready_mode == 3) begin
+        // Single-cycle lows only
+        rec_ready = rec_ready !== 1'b1 || random_percent(ready_percent);
       end else begin
         rec_ready = random_percent(ready_percent);
       end
@@ -1332,6 +1367,7 @@
       reg_check(SPAN0,    32'd0, what);
       reg_check(WINDOWS1, 32'd0, what);
       reg_check(SPAN1,    32'd0, what);
+      reg_check(RECSTALL, 32'd0, what);
     endtask
 
     // ==================================================================
@@ -1519,10 +1555,10 @@
       reg_check(STATUS, 32'h3, "STATUS after a refused write");
       reg_check(PARAM, ras_depth, "PARAM after a refused write");
 
-      // Unmapped and unnamed addresses
+      // Unmapped addresses
       for (int k = 0; k < 8; k++) begin
         logic [15:0] address;
-        address = (k == 0) ? 16'h403C : (k == 1) ? 16'h4040 : (k == 2) ? 16'h4044 : (k == 3) ? 16'h4FFC
+        address = (k == 0) ? 16'h40FC : (k == 1) ? 16'h4040 : (k == 2) ? 16'h4044 : (k == 3) ? 16'h4FFC
                 : (k == 4) ? 16'h5000 : (k == 5) ? 16'h8000 : (k == 6) ? 16'hC000 : 16'hFFFC;
         ahb_access(1'b0, address, 32'd0, 3'd2, ERROR, data, error);
         ahb_access(1'b1, address, 32'h0000_0003, 3'd2, ERROR, data, error);
@@ -2245,6 +2281,293 @@
       test_image_intact(intact);
     endtask
 
+    // ------------------------------------------------------------------
+    // Record link stall counter
+    // ------------------------------------------------------------------
+
+    // One record per sync and stop pair, 9 to 48 instructions long
+    static function automatic void recstall_case(int records);
+      logic [31:0] base;
+      logic [31:0] last;
+      clear_case("recstall");
+      for (int c = 0; c < 2; c++) begin
+        base = (c == 0) ? 32'h0000_0000 : 32'h0000_2000;
+        config_base[c] = base;
+        add_image(c, 64, 131, 32'h0001_0001);
+        for (int r = 0; r < records; r++) begin
+          last = base + 32'h110 + 32'(2 * ((r * 7 + c * 13) % 40));
+          pack_sync(c, base + 32'h100);
+          pack_address(c, last, 1'b0);
+          add_record(c, 3'd4, (last - base - 32'h100) / 2 + 1, last, base + 32'h100);
+        end
+        pack_flush(c);
+        config_errfmt[c]  = 0;
+        config_errwalk[c] = 0;
+      end
+    endfunction
+
+    // clk_core edges strictly inside a transfer
+    static task automatic transfer_edges(int id, output int first, output int last);
+      int slot = id % RING;
+      while (stall_time[core_edges % HISTORY] <= request_end[slot]) begin
+        @(posedge clk_core);
+        #2;
+      end
+      first = 0;
+      last  = -1;
+      for (int e = core_edges; e > 0 && e > core_edges - HISTORY + 1; e--) begin
+        if (stall_time[e % HISTORY] <= request_start[slot]) break;
+        if (stall_time[e % HISTORY] < request_end[slot]) begin
+          if (last < 0) last = e;
+          first = e;
+        end
+      end
+    endtask
+
+    static function automatic void link_check(string what, int first, int last, int link);
+      int stalls = stall_total[(last - 1) % HISTORY] - stall_total[(first - 1) % HISTORY];
+      if (link == LINK_QUIET) begin
+        check(stalls == 0, $sformatf("%s: the link stalled %0d times during the transfer", what, stalls));
+      end else if (link == LINK_STALLED) begin
+        check(stalls > 0, $sformatf("%s: the link never stalled during the transfer", what));
+      end
+    endfunction
+
+    // Every clear edge still possible, with every edge inside the read,
+    // gives an admissible value. Clear edges that cannot give the value
+    // read are dropped, so later reads must agree with one clear edge.
+    static task automatic recstall_read(string what, output logic [31:0] value, input int link = LINK_ANY);
+      int id;
+      int slot;
+      int first;
+      int last;
+      int low;
+      int high;
+      int kept_edge [$];
+      int kept_base [$];
+
+      ahb_post(1'b0, RECSTALL, 32'd0, 3'd2, id);
+      ahb_wait(id);
+      slot  = id % RING;
+      value = request_read[slot];
+      judge(id, OKAY, $sformatf("%s: read RECSTALL", what));
+      if (request_error[slot] || request_aborted[slot]) return;
+      transfer_edges(id, first, last);
+      if (last < first || clear_edge.size() == 0) begin
+        fail($sformatf("%s: no clk_core edge inside the read, or no clear or reset seen", what));
+        return;
+      end
+
+      low  = stall_total[(first - 1) % HISTORY] - clear_base[clear_base.size() - 1];
+      high = stall_total[(last - 1) % HISTORY] - clear_base[0];
+      foreach (clear_edge[i]) begin
+        if (!$isunknown(value)
+            && int'(value) >= stall_total[(first - 1) % HISTORY] - clear_base[i]
+            && int'(value) <= stall_total[(last - 1) % HISTORY] - clear_base[i]) begin
+          kept_edge.push_back(clear_edge[i]);
+          kept_base.push_back(clear_base[i]);
+        end
+      end
+      checks_done++;
+      recstall_reads++;
+      if (kept_edge.size() == 0) begin
+        fail($sformatf("%s: RECSTALL reads %0d, %0d to %0d expected (cleared at edges %0d to %0d, read at edges %0d to %0d)",
+                       what, value, low, high, clear_edge[0], clear_edge[clear_edge.size() - 1], first, last));
+      end else begin
+        clear_edge = kept_edge;
+        clear_base = kept_base;
+      end
+      link_check(what, first, last, link);
+    endtask
+
+    static task automatic recstall_write(logic [31:0] data, string what, int link = LINK_ANY);
+      int id;
+      int slot;
+      int first;
+      int last;
+      ahb_post(1'b1, RECSTALL, data, 3'd2, id);
+      ahb_wait(id);
+      slot = id % RING;
+      judge(id, OKAY, $sformatf("%s: write RECSTALL", what));
+      if (request_error[slot] || request_aborted[slot]) return;
+      transfer_edges(id, first, last);
+      if (last < first) begin
+        fail($sformatf("%s: no clk_core edge inside the write", what));
+        return;
+      end
+      clear_edge.delete();
+      clear_base.delete();
+      for (int e = first; e <= last; e++) begin
+        clear_edge.push_back(e);
+        clear_base.push_back(stall_total[(e - 1) % HISTORY]);
+      end
+      link_check(what, first, last, link);
+    endtask
+
+    // Hold rec_ready low from the next edge, and return once a record
+    // has waited on the link for the given number of cycles
+    static task automatic hold_link(int cycles);
+      int start = core_edges;
+      stall_left = 1 << 30;
+      while (stall_total[core_edges % HISTORY] == stall_total[(core_edges - 1) % HISTORY]) begin
+        @(posedge clk_core);
+        #2;
+        if (core_edges - start > 5000) begin
+          fail("no record came to wait on the link");
+          return;
+        end
+      end
+      repeat (cycles) @(posedge clk_core);
+    endtask
+
+    static task automatic test_recstall();
+      logic [31:0] value;
+      logic [31:0] previous;
+      logic [31:0] data;
+      logic [31:0] windows;
+      logic [31:0] span;
+      bit          error;
+
+      // Reset value and clear
+      recstall_read("after reset", value, LINK_QUIET);
+      check(value === 32'd0, $sformatf("RECSTALL reads %08h after reset", value));
+      recstall_write(32'hFFFF_FFFF, "write of ones", LINK_QUIET);
+      recstall_read("after a write of ones", value, LINK_QUIET);
+
+      // Idle link with rec_ready mostly low
+      ready_mode    = 1;
+      ready_percent = 20;
+      repeat (1500) @(posedge clk_core);
+      set_ctrl(2'b11);
+      repeat (1500) @(posedge clk_core);
+      recstall_read("idle link", value, LINK_QUIET);
+      check(value === 32'd0, $sformatf("idle link: RECSTALL reads %08h", value));
+      stop_channels();
+
+      recstall_case(200);
+      load_images();
+      apply_config();
+
+      // Records with rec_ready high
+      ready_mode = 0;
+      set_ctrl(2'b11);
+      start_streams(2'b11, 0, 0);
+      wait_records(2'b11);
+      recstall_read("records with rec_ready high", value, LINK_QUIET);
+      check(value === 32'd0, $sformatf("records with rec_ready high: RECSTALL reads %08h", value));
+
+      // Single-cycle stalls, read while they happen
+      ready_mode    = 3;
+      ready_percent = 50;
+      start_streams(2'b11, 10, 10);
+      while (!records_complete(2'b11)) begin
+        recstall_read("single-cycle stalls", value);
+        repeat (random_range(0, 20)) @(posedge hclk);
+      end
+      wait_records(2'b11);
+      recstall_read("after single-cycle stalls", previous, LINK_QUIET);
+      check(previous > 32'd100, $sformatf("single-cycle stalls: RECSTALL reads %0d", previous));
+
+      // Refused transfers and other clears
+      ahb_access(1'b1, RECSTALL, 32'd0, 3'd1, ERROR, data, error);
+      ahb_access(1'b0, RECSTALL, 32'd0, 3'd0, ERROR, data, error);
+      ahb_access(1'b1, RECSTALL + 16'd2, 32'd0, 3'd2, ERROR, data, error);
+      ahb_access(1'b1, 16'h4040, 32'd0, 3'd2, ERROR, data, error);
+      ahb_access(1'b0, 16'h4040, 32'd0, 3'd2, ERROR, data, error);
+      reg_write(SPAN1, 32'd0);
+      reg_write(ERRWALK1, 32'd0);
+      recstall_read("after refused writes and other clears", value, LINK_QUIET);
+      check(value === previous, $sformatf("RECSTALL reads %0d after refused writes, %0d before", value, previous));
+      reg_read(WINDOWS0, windows);
+      reg_read(SPAN0, span);
+      check(windows > 1, $sformatf("WINDOWS0 reads %0d", windows));
+      recstall_write(32'h0000_0001, "clear on a quiet link", LINK_QUIET);
+      recstall_read("after a clear", value, LINK_QUIET);
+      check(value === 32'd0, $sformatf("RECSTALL reads %0d after a clear on a quiet link", value));
+      reg_check(WINDOWS0, windows, "after a write to RECSTALL");
+      reg_check(SPAN0, span, "after a write to RECSTALL");
+
+      // Reads and clears inside long holds
+      ready_mode    = 1;
+      ready_percent = 100;
+      start_streams(2'b11, 5, 5);
+      for (int hold = 0; hold < 6; hold++) begin
+        hold_link(random_range(5, 40));
+        if (hold % 2 == 0) begin
+          recstall_read("read in a stall", value, LINK_STALLED);
+        end else begin
+          recstall_write(random_word(), "clear in a stall", LINK_STALLED);
+        end
+        repeat (random_range(0, 60)) @(posedge clk_core);
+        recstall_read("second read in a stall", value, LINK_STALLED);
+        repeat (random_range(0, 300)) @(posedge clk_core);
+        stall_left = 0;
+        repeat (random_range(30, 60)) @(posedge clk_core);
+        recstall_read("after a stall", value, LINK_QUIET);
+        check(clear_base.size() > 0 && clear_base[0] == clear_base[clear_base.size() - 1],
+              "exact read after a stall left more than one clear edge");
+      end
+      wait_records(2'b11);
+      recstall_read("after long holds", value, LINK_QUIET);
+
+      // Both channels disabled with a record left waiting
+      start_streams(2'b11, 0, 0);
+      hold_link(100);
+      set_ctrl(2'b00);
+      stop_streams();
+      recstall_read("channels disabled, record waiting", previous, LINK_STALLED);
+      repeat (400) @(posedge clk_core);
+      recstall_read("channels disabled, record waiting", value, LINK_STALLED);
+      check(value - previous >= 32'd400, $sformatf("RECSTALL went from %0d to %0d over 400 stalled cycles", previous, value));
+      reg_read(STATUS, data);
+      check(data[1:0] === 2'b11, $sformatf("STATUS %08h with both channels disabled", data));
+      stall_left = 0;
+      repeat (400) @(posedge clk_core);
+      for (int c = 0; c < 2; c++) begin
+        check(received[c] > 0 && received[c] <= expect_count[c],
+              $sformatf("channel %0d sent %0d records around the disable", c, received[c]));
+      end
+      recstall_read("after the waiting records moved", value, LINK_QUIET);
+
+      // Core reset in a stall, short and long
+      for (int round = 0; round < 2; round++) begin
+        apply_config();
+        set_ctrl(2'b11);
+        start_streams(2'b11, 0, 0);
+        hold_link(random_range(20, 200));
+
+        // Keep the fall out of the first 1.5 ns after an edge, because the
+        // monitor would judge the ready sampled at that edge against
+        // channels already marked disabled
+        #(1.5 + random_range(0, 11000) / 1000.0);
+        expect_mode[0] = EXPECT_IGNORED;
+        expect_mode[1] = EXPECT_IGNORED;
+        core_reset(40.0 + 400.0 * round);
+        stop_streams();
+        expect_mode[0] = EXPECT_NONE;
+        expect_mode[1] = EXPECT_NONE;
+        wait_after_core_reset();
+        stall_left = 0;
+        recstall_read("after a core reset in a stall", value, LINK_QUIET);
+        check(value === 32'd0, $sformatf("RECSTALL reads %0d after a core reset in a stall", value));
+        check_reset_values("after a core reset in a stall");
+      end
+
+      // Count from reset under mixed back-pressure
+      apply_config();
+      ready_mode    = 2;
+      ready_percent = 60;
+      set_ctrl(2'b11);
+      start_streams(2'b11, 10, 10);
+      wait_records(2'b11);
+      stop_streams();
+      recstall_read("counted from reset", value, LINK_QUIET);
+      check(value > 32'd100, $sformatf("counted from reset: RECSTALL reads %0d", value));
+      stop_channels();
+      $display("RECSTALL: %0d reads checked, %0d stall cycles seen", recstall_reads, stall_count);
+      cases_run++;
+    endtask
+
   endclass
 
   // ==================================================================
@@ -2314,6 +2637,7 @@
     edges_released = (s_rst_n === 1'b1) ? edges_released + 1 : 0;
     if (checks_on) bench::monitor_step();
     for (int c = 0; c < 2; c++) bench::ingress_step(c);
+    bench::stall_step();
     bench::ready_step();
     trc_valid_port = trc_valid;
     trc_data_port  = trc_data;
@@ -2407,6 +2731,7 @@
       "stack":        bench::test_case_list("");
       "disable":      bench::test_disable();
       "review":       bench::test_review();
+      "recstall":     bench::test_recstall();
       default:        bench::fail($sformatf("test %s not known", test_name));
     endcase
 
