--- a/rtl/pke_regs.sv
+++ b/rtl/pke_regs.sv
@@ -80,6 +80,7 @@
   logic [3:0]  irq_enable;
   logic [2:0]  oplen;
   logic [12:0] explen;
+  logic        inject_lock;
 
   // Detect handshakes
   logic write_address_fire;
@@ -100,6 +101,8 @@
   logic write_irq_enable;
   logic write_inject;
   logic write_inject_multiply;
+  logic write_injection_locked;
+  logic lock_request;
   logic write_mapped;
   logic write_start;
   logic oplen_in_range;
@@ -112,6 +115,8 @@
   assign write_irq_enable = write_apply && write_word == WORD_IRQ_ENABLE;
   assign write_inject = write_apply && write_word == WORD_INJECT;
   assign write_inject_multiply = write_apply && write_word == WORD_INJECT_MUL;
+  assign write_injection_locked = inject_lock && (write_inject || write_inject_multiply);
+  assign lock_request = write_inject && write_value[31];
   assign write_mapped = write_word <= WORD_INJECT_MUL;
   assign write_start = write_ctrl && write_value[0];
   assign oplen_in_range = write_value >= 32'd1 && write_value <= 32'd4;
@@ -182,7 +187,7 @@
       end else if (start_dropped || start_refused) begin
         s_axi_bresp <= RESP_SLVERR;
       end else if (write_apply) begin
-        if (!write_mapped || (write_oplen && !oplen_in_range) || (write_explen && !explen_in_range)) begin
+        if (!write_mapped || (write_oplen && !oplen_in_range) || (write_explen && !explen_in_range) || write_injection_locked) begin
           s_axi_bresp <= RESP_SLVERR;
         end else begin
           s_axi_bresp <= RESP_OKAY;
@@ -270,10 +275,20 @@
 
   assign irq = |(irq_status & irq_enable);
 
-  // Store the injection setup
-  // A write in the same cycle as a firing keeps the written ARM.
+  // Lock the injection until the next cfg reset
   always_ff @(posedge clk) begin
     if (!reset_n) begin
+      inject_lock <= 1'b0;
+    end else if (lock_request) begin
+      inject_lock <= 1'b1;
+    end
+  end
+
+  // Store the injection setup
+  // A write in the same cycle as a firing keeps the written ARM. The write
+  // that sets LOCK clears the setup, and it stays clear while LOCK is set.
+  always_ff @(posedge clk) begin
+    if (!reset_n || inject_lock || lock_request) begin
       inject <= 31'd0;
     end else if (write_inject) begin
       inject <= write_value[30:0];
@@ -291,7 +306,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || inject_lock || lock_request) begin
       inject_multiply <= 14'd0;
     end else if (write_inject_multiply) begin
       inject_multiply <= write_value[13:0];
@@ -319,7 +334,7 @@
       WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable};
       WORD_CYCLES: read_value = cycles;
       WORD_REPLAYS: read_value = {24'd0, replays};
-      WORD_INJECT: read_value = {1'b0, inject};
+      WORD_INJECT: read_value = {inject_lock, inject};
       WORD_INJECT_MUL: read_value = {18'd0, inject_multiply};
       default: read_mapped = 1'b0;
     endcase
