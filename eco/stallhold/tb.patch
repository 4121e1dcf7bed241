ECO stallhold (release 1.7): bench changes for the stall count hold,
CTRL bit 2, against the bench in tb/. Applied by make eco-sources to
copies under build/eco/stallhold (patch -p1).

The AHB test writes its reserved-bit pattern to CTRL with bit 2 clear,
since from release 1.7 that bit holds the stall count. The new test
stallhold checks the hold against the interface description, sections
8.2, 9 and 10.

--- a/tb/tdec_tb.sv
+++ b/tb/tdec_tb.sv
@@ -369,6 +369,17 @@
   int          clear_base  [$];
   int          recstall_reads = 0;
 
+  // Stall count hold. Each hypothesis of the count is a hold state and a
+  // number: the base that the stall history is counted from while the
+  // count runs, or the value kept while it is held.
+  bit          ctrl_hold = 1'b0;
+  bit          hold_held   [$];
+  int          hold_number [$];
+  bit          next_held   [$];
+  int          next_number [$];
+  int          hold_reads  = 0;
+  int          hold_writes = 0;
+
   // ==================================================================
   // Images and test state
   // ==================================================================
@@ -1139,7 +1150,7 @@
     endtask
 
     // Stall count up to each clk_core edge. An edge that sees rst_n low
-    // is a clear of RECSTALL.
+    // clears RECSTALL and the hold.
     static function automatic void stall_step();
       int slot = core_edges % HISTORY;
       if (s_rst_n !== 1'b1) begin
@@ -1147,6 +1158,11 @@
         clear_base.delete();
         clear_edge.push_back(core_edges);
         clear_base.push_back(stall_count);
+        ctrl_hold = 1'b0;
+        hold_held.delete();
+        hold_number.delete();
+        hold_held.push_back(1'b0);
+        hold_number.push_back(stall_count);
       end
       if (s_rec_valid === 1'b1 && rec_ready_port !== 1'b1) stall_count++;
       stall_total[slot] = stall_count;
@@ -1515,9 +1531,9 @@
     endtask
 
     // Read the configuration registers and counters after a core reset
-    static task automatic check_reset_values(string what);
+    static task automatic check_reset_values(string what, logic [31:0] ctrl = 32'd0);
       logic [31:0] data;
-      reg_check(CTRL,     32'd0, what);
+      reg_check(CTRL,     ctrl, what);
       reg_check(STATUS,   32'h3, what);
       reg_check(BASE0,    32'd0, what);
       reg_check(BASE1,    32'd0, what);
@@ -1685,7 +1701,7 @@
       check_reset_values("reset value");
 
       // Read-write registers, bits not listed
-      reg_write(CTRL, 32'hFFFF_FFFC);
+      reg_write(CTRL, 32'hFFFF_FFF8);
       reg_check(CTRL, 32'd0, "CTRL reserved bits");
       reg_write(BASE0, 32'hFFFF_FFFF);
       reg_check(BASE0, 32'hFFFF_E000, "BASE0 all ones");
@@ -2734,6 +2750,486 @@
       cases_run++;
     endtask
 
+    // ------------------------------------------------------------------
+    // Stall count hold
+    // ------------------------------------------------------------------
+
+    static function automatic void hold_push(bit held, int number);
+      foreach (next_held[i]) begin
+        if (next_held[i] == held && next_number[i] == number) return;
+      end
+      next_held.push_back(held);
+      next_number.push_back(number);
+    endfunction
+
+    static function automatic void hold_commit();
+      hold_held   = next_held;
+      hold_number = next_number;
+      next_held.delete();
+      next_number.delete();
+    endfunction
+
+    // A write that acts at one edge of its window. A write to RECSTALL
+    // sets the count to 0, held or not. A CTRL write that changes bit 2
+    // leaves the stalls that close before its edge to the old hold, and
+    // those that close from its edge on to the new one.
+    static function automatic void hold_event(bit clear, bit hold, int first, int last);
+      int prior;
+      foreach (hold_held[i]) begin
+        for (int e = first; e <= last; e++) begin
+          prior = stall_total[(e - 1) % HISTORY];
+          if (clear) begin
+            hold_push(hold_held[i], hold_held[i] ? 0 : prior);
+          end else if (hold_held[i] == hold) begin
+            hold_push(hold, hold_number[i]);
+          end else begin
+            hold_push(hold, prior - hold_number[i]);
+          end
+        end
+      end
+      hold_commit();
+    endfunction
+
+    // Each count still possible gives the values of every edge inside the
+    // read. Counts that cannot give the value read are dropped, and a read
+    // on a quiet link must leave exactly one.
+    static task automatic hold_read(string what, output logic [31:0] value, input int link = LINK_ANY);
+      int    id;
+      int    slot;
+      int    first;
+      int    last;
+      int    low;
+      int    high;
+      string expected;
+
+      ahb_post(1'b0, RECSTALL, 32'd0, 3'd2, id);
+      ahb_wait(id);
+      slot  = id % RING;
+      value = request_read[slot];
+      judge(id, OKAY, $sformatf("%s: read RECSTALL", what));
+      if (request_error[slot] || request_aborted[slot]) return;
+      transfer_edges(id, first, last);
+      if (last < first || hold_held.size() == 0) begin
+        fail($sformatf("%s: no clk_core edge inside the read, or no count known", what));
+        return;
+      end
+
+      expected = "";
+      foreach (hold_held[i]) begin
+        if (hold_held[i]) begin
+          low  = hold_number[i];
+          high = hold_number[i];
+        end else begin
+          low  = stall_total[(first - 1) % HISTORY] - hold_number[i];
+          high = stall_total[(last - 1) % HISTORY] - hold_number[i];
+        end
+        if (!$isunknown(value) && int'(value) >= low && int'(value) <= high) hold_push(hold_held[i], hold_number[i]);
+        if (i < 4) begin
+          expected = {expected, (i > 0) ? ", " : "", (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)};
+        end
+      end
+      if (hold_held.size() > 4) expected = {expected, $sformatf(" and %0d more", hold_held.size() - 4)};
+      checks_done++;
+      hold_reads++;
+      if (next_held.size() == 0) begin
+        fail($sformatf("%s: RECSTALL reads %0d, expected %s (hold %0d, read at edges %0d to %0d)",
+                       what, value, expected, ctrl_hold, first, last));
+      end else begin
+        hold_commit();
+        if (link == LINK_QUIET) begin
+          check(hold_held.size() == 1, $sformatf("%s: %0d counts still possible after a read on a quiet link", what, hold_held.size()));
+        end
+      end
+      link_check(what, first, last, link);
+    endtask
+
+    static task automatic hold_ctrl(logic [1:0] enable, bit hold, string what, int link = LINK_ANY,
+                                    logic [28:0] upper = 29'd0);
+      int id;
+      int slot;
+      int first;
+      int last;
+      ctrl_pending = 1'b1;
+      ahb_post(1'b1, CTRL, {upper, hold, enable}, 3'd2, id);
+      ahb_wait(id);
+      slot = id % RING;
+      judge(id, OKAY, $sformatf("%s: write CTRL %0b", what, {hold, enable}));
+      channel_enabled[0] = enable[0];
+      channel_enabled[1] = enable[1];
+      ctrl_pending = 1'b0;
+      hold_writes++;
+      if (request_error[slot] || request_aborted[slot]) return;
+      transfer_edges(id, first, last);
+      if (last < first) begin
+        fail($sformatf("%s: no clk_core edge inside the write", what));
+        return;
+      end
+      hold_event(1'b0, hold, first, last);
+      ctrl_hold = hold;
+      link_check(what, first, last, link);
+    endtask
+
+    static task automatic hold_clear(logic [31:0] data, string what, int link = LINK_ANY);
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
+      hold_event(1'b1, ctrl_hold, first, last);
+      link_check(what, first, last, link);
+    endtask
+
+    static task automatic hold_check_ctrl(string what);
+      reg_check(CTRL, {29'd0, ctrl_hold, channel_enabled[1], channel_enabled[0]}, what);
+    endtask
+
+    // A channel whose records have all come sends its stream again
+    static function automatic void keep_streams();
+      for (int c = 0; c < 2; c++) begin
+        if (stream_running[c] && stream_position[c] >= stream_length[c] && received[c] >= expect_count[c]) begin
+          stream_position[c] = 0;
+          received[c]        = 0;
+          mismatches[c]      = 0;
+        end
+      end
+    endfunction
+
+    // rec_ready high from the next edge on
+    static task automatic quiet_link();
+      ready_mode = 0;
+      stall_left = 0;
+      repeat (2) @(posedge clk_core);
+    endtask
+
+    static task automatic stall_link(int percent);
+      keep_streams();
+      ready_mode    = 1;
+      ready_percent = percent;
+      stall_left    = 0;
+    endtask
+
+    // A record waits on the link until the next quiet_link
+    static task automatic hold_stall(int cycles);
+      keep_streams();
+      ready_mode = 1;
+      hold_link(cycles);
+    endtask
+
+    static task automatic hold_set_quiet(string what, output logic [31:0] kept);
+      keep_streams();
+      quiet_link();
+      hold_ctrl(2'b11, 1'b1, what, LINK_QUIET);
+      hold_read(what, kept, LINK_QUIET);
+    endtask
+
+    static task automatic test_stallhold();
+      logic [31:0] value;
+      logic [31:0] kept;
+      logic [31:0] status;
+      logic [31:0] data;
+      logic [2:0]  order [8];
+      logic [2:0]  swap;
+      logic [28:0] upper;
+      logic [1:0]  other;
+      bit          error;
+      bit          set_stalled;
+      bit          release_stalled;
+      int          stalls;
+      int          pick;
+
+      // Reset value
+      hold_check_ctrl("after reset");
+      hold_read("after reset", value, LINK_QUIET);
+      check(value === 32'd0, $sformatf("RECSTALL reads %08h after reset", value));
+
+      // Every CTRL value in random order, with the bits above bit 2
+      // clear, set and random
+      for (int round = 0; round < 3; round++) begin
+        for (int i = 0; i < 8; i++) order[i] = 3'(i);
+        for (int i = 7; i > 0; i--) begin
+          pick     = random_range(0, i);
+          swap     = order[i];
+          order[i] = order[pick];
+          order[pick] = swap;
+        end
+        for (int i = 0; i < 8; i++) begin
+          upper = (round == 0) ? 29'd0 : (round == 1) ? '1 : 29'(random_word());
+          hold_ctrl(order[i][1:0], order[i][2], "CTRL read-back", LINK_QUIET, upper);
+          hold_check_ctrl($sformatf("CTRL written %08h", {upper, order[i]}));
+          reg_read(STATUS, status);
+          check(status === {30'd0, ~order[i][1:0]}, $sformatf("STATUS %08h with CTRL %03b", status, order[i]));
+        end
+      end
+
+      // Every register with the hold set and both channels off
+      hold_ctrl(2'b00, 1'b1, "hold alone", LINK_QUIET);
+      check_reset_values("hold set after reset", 32'h4);
+
+      // Writes elsewhere, with bit 2 of their data the other way, leave
+      // the hold as it was
+      for (int state = 0; state < 2; state++) begin
+        hold_ctrl(2'b00, state[0], "before writes elsewhere", LINK_QUIET);
+        data = state[0] ? 32'hFFFF_FFFB : 32'h0000_0004;
+        reg_write(BASE0, data);
+        reg_write(BASE1, data);
+        reg_write(DEPTH0, state[0] ? 32'd3 : 32'd4);
+        reg_write(DEPTH1, state[0] ? 32'd8 : 32'd5);
+        reg_write(ERRFMT0, data);
+        reg_write(ERRWALK0, data);
+        reg_write(ERRFMT1, data);
+        reg_write(ERRWALK1, data);
+        reg_write(WINDOWS0, data);
+        reg_write(SPAN0, data);
+        reg_write(WINDOWS1, data);
+        reg_write(SPAN1, data);
+        hold_clear(data, "write to RECSTALL", LINK_QUIET);
+        reg_write(STATUS, data, ERROR);
+        reg_write(PARAM, data, ERROR);
+        reg_write(16'h4040, data, ERROR);
+        reg_write(16'h4100, data, ERROR);
+        ahb_access(1'b1, CTRL, data, 3'd1, ERROR, value, error);
+        ahb_access(1'b1, CTRL + 16'd2, data, 3'd2, ERROR, value, error);
+        for (int c = 0; c < 2; c++) begin
+          ahb_access(1'b1, image_address(c, 0), data, 3'd2, OKAY, value, error);
+          shadow[c][0]       = data;
+          shadow_known[c][0] = 1'b1;
+        end
+        hold_check_ctrl("after writes elsewhere");
+        reg_check(STATUS, 32'h3, "after writes elsewhere");
+      end
+
+      // Traffic of both channels
+      recstall_case(600);
+      load_images();
+      apply_config();
+      hold_ctrl(2'b11, 1'b0, "channels on", LINK_QUIET);
+      stall_link(50);
+      start_streams(2'b11, 10, 10);
+      repeat (300) @(posedge clk_core);
+      hold_read("counting", value);
+      quiet_link();
+      hold_read("counting", value, LINK_QUIET);
+      check(value > 32'd20, $sformatf("counting: RECSTALL reads %0d", value));
+
+      // Hold set and released on a quiet link, stalls between
+      for (int round = 0; round < 3; round++) begin
+        hold_set_quiet("hold set on a quiet link", kept);
+        stalls = stall_count;
+        stall_link(40);
+        for (int i = 0; i < 4; i++) begin
+          repeat (random_range(20, 200)) @(posedge clk_core);
+          hold_read("held in stalls", value);
+          check(value === kept, $sformatf("held in stalls: RECSTALL went from %0d to %0d", kept, value));
+        end
+        check(stall_count - stalls > 20, $sformatf("held in stalls: only %0d stall cycles", stall_count - stalls));
+        quiet_link();
+        hold_ctrl(2'b11, 1'b0, "hold released on a quiet link", LINK_QUIET);
+        hold_read("released on a quiet link", value, LINK_QUIET);
+        check(value === kept, $sformatf("released on a quiet link: RECSTALL went from %0d to %0d", kept, value));
+        stall_link(40);
+        repeat (random_range(100, 300)) @(posedge clk_core);
+        hold_read("counting after a release", value);
+        quiet_link();
+        hold_read("counted after a release", value, LINK_QUIET);
+        check(value > kept, $sformatf("counted after a release: RECSTALL went from %0d to %0d", kept, value));
+      end
+
+      // Hold set and released inside stall runs and outside them
+      for (int round = 0; round < 12; round++) begin
+        set_stalled     = round % 2 == 1;
+        release_stalled = round % 4 >= 2;
+        if (set_stalled) begin
+          hold_stall(random_range(2, 30));
+        end else begin
+          keep_streams();
+          quiet_link();
+        end
+        hold_ctrl(2'b11, 1'b1, "hold set", set_stalled ? LINK_STALLED : LINK_QUIET);
+        if (!set_stalled) hold_stall(random_range(2, 30));
+        hold_read("held in a stall", kept, LINK_STALLED);
+        repeat (random_range(0, 100)) @(posedge clk_core);
+        hold_read("held in a stall", value, LINK_STALLED);
+        check(value === kept, $sformatf("held in a stall: RECSTALL went from %0d to %0d", kept, value));
+        if (!release_stalled) quiet_link();
+        hold_ctrl(2'b11, 1'b0, "hold released", release_stalled ? LINK_STALLED : LINK_QUIET);
+        if (!release_stalled) hold_stall(random_range(2, 30));
+        repeat (random_range(0, 60)) @(posedge clk_core);
+        hold_read("counting in a stall", value, LINK_STALLED);
+        quiet_link();
+        hold_read("after a stall", value, LINK_QUIET);
+      end
+
+      // RECSTALL written while held, in a stall and on a quiet link
+      for (int round = 0; round < 4; round++) begin
+        hold_set_quiet("hold before a clear", kept);
+        hold_stall(random_range(2, 30));
+        if (round % 2 == 0) quiet_link();
+        hold_clear(random_word(), "clear while held", (round % 2 == 1) ? LINK_STALLED : LINK_QUIET);
+        if (round % 2 == 0) hold_stall(random_range(2, 30));
+        for (int i = 0; i < 3; i++) begin
+          repeat (random_range(0, 60)) @(posedge clk_core);
+          hold_read("held after a clear", value, LINK_STALLED);
+          check(value === 32'd0, $sformatf("held after a clear: RECSTALL reads %0d", value));
+        end
+        if (round < 2) quiet_link();
+        hold_ctrl(2'b11, 1'b0, "release after a clear", (round < 2) ? LINK_QUIET : LINK_STALLED);
+        if (round < 2) hold_stall(random_range(2, 30));
+        repeat (random_range(0, 60)) @(posedge clk_core);
+        hold_read("counting after a clear while held", value, LINK_STALLED);
+        quiet_link();
+        hold_read("counted after a clear while held", value, LINK_QUIET);
+      end
+
+      // Hold toggled, rewritten and cleared under single-cycle stalls
+      ready_mode    = 3;
+      ready_percent = 50;
+      for (int i = 0; i < 40; i++) begin
+        keep_streams();
+        pick = random_range(0, 3);
+        if (pick == 0) begin
+          hold_clear(random_word(), "clear in single-cycle stalls");
+        end else if (pick == 1) begin
+          hold_ctrl(2'b11, ctrl_hold, "bit 2 written again in single-cycle stalls");
+        end else begin
+          hold_ctrl(2'b11, !ctrl_hold, "hold toggled in single-cycle stalls");
+        end
+        repeat (random_range(0, 20)) @(posedge hclk);
+        hold_read("single-cycle stalls", value);
+        repeat (random_range(0, 20)) @(posedge hclk);
+      end
+      quiet_link();
+      hold_read("after single-cycle stalls", value, LINK_QUIET);
+      if (ctrl_hold) hold_ctrl(2'b11, 1'b0, "release after single-cycle stalls", LINK_QUIET);
+
+      // Channel 0 disabled with the hold kept and bits [1:0] then written
+      // alone, and channel 1 disabled with bit 2 at 0 while held
+      for (int c = 0; c < 2; c++) begin
+        other = (c == 0) ? 2'b10 : 2'b01;
+        hold_set_quiet("hold before a disable", kept);
+        stall_link(50);
+        repeat (random_range(50, 200)) @(posedge clk_core);
+        if (c == 0) begin
+          hold_ctrl(other, 1'b1, "channel 0 disabled, hold kept");
+          hold_check_ctrl("channel 0 disabled, hold kept");
+          repeat (300) @(posedge clk_core);
+          hold_read("held after a disable", value);
+          check(value === kept, $sformatf("held after a disable: RECSTALL went from %0d to %0d", kept, value));
+          hold_ctrl(other, 1'b0, "bits [1:0] alone");
+        end else begin
+          hold_ctrl(other, 1'b0, "channel 1 disabled with bit 2 at 0");
+          repeat (300) @(posedge clk_core);
+        end
+        hold_check_ctrl("after a write of bits [1:0] alone");
+        reg_read(STATUS, status);
+        check(status[c] === 1'b1 && status[c + 2] === 1'b0, $sformatf("STATUS %08h after channel %0d was disabled", status, c));
+        check(received[c] <= expect_count[c], $sformatf("channel %0d sent too many records before the disable", c));
+        stream_running[c] = 1'b0;
+        stall_link(50);
+        stalls = stall_count;
+        repeat (random_range(400, 800)) @(posedge clk_core);
+        hold_read("counting with one channel", value);
+        quiet_link();
+        hold_read("counted with one channel", value, LINK_QUIET);
+        check(stall_count - stalls > 5, $sformatf("counted with one channel: only %0d stall cycles", stall_count - stalls));
+
+        // The channel on again from the first sync
+        repeat (300) @(posedge clk_core);
+        hold_ctrl(2'b11, 1'b0, "channels on again", LINK_QUIET);
+        stream_position[c] = 0;
+        received[c]        = 0;
+        mismatches[c]      = 0;
+        stream_running[c]  = 1'b1;
+      end
+
+      // AHB reset with the hold set and with it clear
+      for (int round = 0; round < 2; round++) begin
+        if (round == 0) begin
+          hold_set_quiet("hold before an AHB reset", kept);
+        end else begin
+          quiet_link();
+          hold_read("before an AHB reset", kept, LINK_QUIET);
+        end
+        stall_link(40);
+        repeat (random_range(20, 100)) @(posedge clk_core);
+        ahb_reset(random_range(1, 3));
+        repeat (random_range(20, 100)) @(posedge clk_core);
+        hold_check_ctrl("after an AHB reset");
+        hold_read("after an AHB reset", value);
+        repeat (random_range(50, 100)) @(posedge clk_core);
+        quiet_link();
+        hold_read("after an AHB reset", value, LINK_QUIET);
+        check((round == 0) ? value === kept : value > kept,
+              $sformatf("after an AHB reset: RECSTALL went from %0d to %0d", kept, value));
+        if (round == 0) hold_ctrl(2'b11, 1'b0, "release after an AHB reset", LINK_QUIET);
+      end
+
+      // Core reset alone with the hold set, in a stall and on a quiet
+      // link, then both resets together
+      for (int round = 0; round < 3; round++) begin
+        hold_set_quiet("hold before a reset", kept);
+        if (round == 0) begin
+          hold_stall(random_range(20, 200));
+        end else begin
+          stall_link(50);
+          repeat (random_range(20, 200)) @(posedge clk_core);
+        end
+
+        // The fall keeps out of the first 1.5 ns after an edge and stays in
+        // its cycle, as in the RECSTALL test, so the monitor never judges
+        // trc_ready sampled at that edge against channels already marked
+        // disabled
+        #(1.5 + random_range(0, int'(core_ps) - 2333) / 1000.0);
+        expect_mode[0] = EXPECT_IGNORED;
+        expect_mode[1] = EXPECT_IGNORED;
+        if (round < 2) begin
+          core_reset(reset_min_ns + 400.0 * round);
+        end else begin
+          fork
+            ahb_reset(random_range(1, 4));
+            core_reset(60.0);
+          join
+        end
+        stop_streams();
+        expect_mode[0] = EXPECT_NONE;
+        expect_mode[1] = EXPECT_NONE;
+        wait_after_core_reset();
+        stall_left = 0;
+        check_reset_values((round < 2) ? "after a core reset with the hold set" : "after both resets with the hold set");
+        hold_read("after a reset with the hold set", value, LINK_QUIET);
+        check(value === 32'd0, $sformatf("after a reset with the hold set: RECSTALL reads %0d", value));
+
+        // Counting again with bits [1:0] set
+        apply_config();
+        hold_ctrl(2'b11, 1'b0, "channels on after a reset", LINK_QUIET);
+        start_streams(2'b11, 10, 10);
+        stall_link(50);
+        repeat (random_range(200, 500)) @(posedge clk_core);
+        hold_read("counting after a reset", value);
+        quiet_link();
+        hold_read("counted after a reset", value, LINK_QUIET);
+        check(value > 32'd0, $sformatf("counted after a reset: RECSTALL reads %0d", value));
+      end
+
+      // The case to its end with bit 2 at 0
+      stall_link(50);
+      wait_records(2'b11);
+      stop_streams();
+      quiet_link();
+      hold_read("at the end", value, LINK_QUIET);
+      stop_channels();
+      $display("RECSTALL hold: %0d reads checked, %0d CTRL writes, %0d stall cycles seen", hold_reads, hold_writes, stall_count);
+      cases_run++;
+    endtask
+
   endclass
 
   // ==================================================================
@@ -2903,6 +3399,7 @@
       "disable":      bench::test_disable();
       "review":       bench::test_review();
       "recstall":     bench::test_recstall();
+      "stallhold":    bench::test_stallhold();
       default:        bench::fail($sformatf("test %s not known", test_name));
     endcase
 
