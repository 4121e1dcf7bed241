ECO recstall (release 1.2): the record link's stall counter RECSTALL at
0x403C, against the release 1.1 RTL in rtl/. Applied by make eco-sources
to copies under build/eco/recstall (patch -p1). Interface description,
sections 7.2, 7.3, 8 and 9.
diff -ru a/rtl/tdec.sv b/rtl/tdec.sv
--- a/rtl/tdec.sv
+++ b/rtl/tdec.sv
@@ -233,7 +233,9 @@
     .img_word           (img_word),
     .img_wdata          (img_wdata),
     .img_done           (img_done),
-    .img_rdata          (img_rdata)
+    .img_rdata          (img_rdata),
+    .rec_valid          (rec_valid),
+    .rec_ready          (rec_ready)
   );
 
 endmodule
diff -ru a/rtl/tdec_ahb_slave.sv b/rtl/tdec_ahb_slave.sv
--- a/rtl/tdec_ahb_slave.sv
+++ b/rtl/tdec_ahb_slave.sv
@@ -97,7 +97,8 @@
 
   assign start      = (state == STATE_IDLE) & hsel & hready & htrans[1];
   assign bad_format = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
-  assign unmapped   = haddr[15] | (haddr[14] & ((haddr[13:6] != 8'd0) | (haddr[5:2] == 4'hF)));
+  // Every offset from 0x4000 to 0x403C names a register
+  assign unmapped   = haddr[15] | (haddr[14] & (haddr[13:6] != 8'd0));
   assign reject     = bad_format | unmapped | !core_ready;
 
   assign complete = (state == STATE_WAIT) & acknowledge_sync & core_ready;
diff -ru a/rtl/tdec_reg_bank.sv b/rtl/tdec_reg_bank.sv
--- a/rtl/tdec_reg_bank.sv
+++ b/rtl/tdec_reg_bank.sv
@@ -36,7 +36,11 @@
   output logic [1:0][WORD_W-1:0]  img_word,
   output logic [1:0][31:0]        img_wdata,
   input  logic [1:0]              img_done,
-  input  logic [1:0][31:0]        img_rdata
+  input  logic [1:0][31:0]        img_rdata,
+
+  // Record link, for the stall counter
+  input  logic                    rec_valid,
+  input  logic                    rec_ready
 );
 
   // Register offsets, address bits [5:2]
@@ -55,6 +59,7 @@
   localparam logic [3:0] REG_SPAN0    = 4'hC;
   localparam logic [3:0] REG_WINDOWS1 = 4'hD;
   localparam logic [3:0] REG_SPAN1    = 4'hE;
+  localparam logic [3:0] REG_RECSTALL = 4'hF;
 
   localparam logic [DEPTH_W-1:0] DEPTH_RESET = DEPTH_W'(RAS_DEPTH);
 
@@ -91,6 +96,11 @@
   logic [1:0][15:0]     walk_count;
   logic [1:0][31:0]     windows;
   logic [1:0][31:0]     span;
+  logic                 record_stall;
+  logic                 stall_clear;
+  logic                 stall_enable;
+  logic                 stall_clk;
+  logic [31:0]          stall_count;
 
   // --------------------------------------------------------------------
   // Request handshake
@@ -184,6 +194,7 @@
       REG_SPAN0:        read_value = span[0];
       REG_WINDOWS1:     read_value = windows[1];
       REG_SPAN1:        read_value = span[1];
+      REG_RECSTALL:     read_value = stall_count;
       default:          read_value = 32'd0;
     endcase
   end
@@ -269,6 +280,39 @@
     end
   end
 
+  // --------------------------------------------------------------------
+  // Record link stalls
+  // --------------------------------------------------------------------
+
+  // The stall condition is registered on its way to the counter, so the
+  // count lags the link by one cycle. A write clears the counter and wins
+  // over a count in the same cycle; the count wraps modulo 2^32.
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      record_stall <= 1'b0;
+    end else begin
+      record_stall <= rec_valid & !rec_ready;
+    end
+  end
+
+  assign stall_clear  = register_write & (offset == REG_RECSTALL);
+  assign stall_enable = stall_clear | record_stall | !rst_sync_n;
+
+  tdec_clock_gate u_stall_gate (
+    .clk         (clk),
+    .enable      (stall_enable),
+    .test_enable (scan_en),
+    .gated_clk   (stall_clk)
+  );
+
+  always_ff @(posedge stall_clk) begin
+    if (!rst_sync_n | stall_clear) begin
+      stall_count <= '0;
+    end else begin
+      stall_count <= stall_count + 32'd1;
+    end
+  end
+
   // --------------------------------------------------------------------
   // Per-channel registers and image requests
   // --------------------------------------------------------------------
