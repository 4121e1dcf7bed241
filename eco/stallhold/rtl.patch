ECO stallhold (release 1.7): the stall count hold, CTRL bit 2, against
the release 1.6 RTL in rtl/. Applied by make eco-sources to copies under
build/eco/stallhold (patch -p1). Interface description, section 8.2.
diff -u a/rtl/tdec_reg_bank.sv b/rtl/tdec_reg_bank.sv
--- a/rtl/tdec_reg_bank.sv
+++ b/rtl/tdec_reg_bank.sv
@@ -101,6 +101,7 @@
   logic                 stall_enable;
   logic                 stall_clk;
   logic [31:0]          stall_count;
+  logic                 stall_hold;
 
   // --------------------------------------------------------------------
   // Request handshake
@@ -179,7 +180,7 @@
   // Read data
   always_comb begin
     case (offset)
-      REG_CTRL:         read_value = {30'd0, enable};
+      REG_CTRL:         read_value = {29'd0, stall_hold, enable};
       REG_STATUS:       read_value = {28'd0, synced, idle};
       REG_BASE0:        read_value = {base[0], 13'd0};
       REG_BASE1:        read_value = {base[1], 13'd0};
@@ -280,6 +281,16 @@
     end
   end
 
+  // The hold is made from a spare flip-flop of the layout, whose reset is
+  // asynchronous, so it clears one edge before enable does.
+  always_ff @(posedge clk or negedge rst_sync_n) begin
+    if (!rst_sync_n) begin
+      stall_hold <= 1'b0;
+    end else if (register_write & (offset == REG_CTRL)) begin
+      stall_hold <= wdata[2];
+    end
+  end
+
   // --------------------------------------------------------------------
   // Record link stalls
   // --------------------------------------------------------------------
@@ -296,7 +307,7 @@
   end
 
   assign stall_clear  = register_write & (offset == REG_RECSTALL);
-  assign stall_enable = stall_clear | record_stall | !rst_sync_n;
+  assign stall_enable = stall_clear | (record_stall & !stall_hold) | !rst_sync_n;
 
   tdec_clock_gate u_stall_gate (
     .clk         (clk),
