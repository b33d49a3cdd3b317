--- a/rtl/jericho_pke.sv
+++ b/rtl/jericho_pke.sv
@@ -44,6 +44,12 @@ module jericho_pke #(
   localparam int ELEMENT_LATENCY = 5;
 
   // Resets
+  logic core_reset_synchronised;
+  logic cfg_reset_synchronised;
+  logic core_test_mode_held;
+  logic cfg_test_mode_held;
+  logic core_port_enable;
+  logic cfg_port_enable;
   logic core_reset_n;
   logic cfg_reset_n;
   logic engine_out_of_reset;
@@ -286,32 +292,52 @@ module jericho_pke #(
     .clk(core_clk),
     .test_mode(test_mode),
     .level_in(core_rst_n),
-    .level_out(core_reset_n)
+    .level_out(core_reset_n),
+    .second_stage(core_reset_synchronised)
   );
 
   pke_reset_sync u_cfg_reset_sync (
     .clk(cfg_clk),
     .test_mode(test_mode),
     .level_in(cfg_rst_n),
-    .level_out(cfg_reset_n)
+    .level_out(cfg_reset_n),
+    .second_stage(cfg_reset_synchronised)
   );
 
   pke_reset_sync u_engine_reset_sync (
     .clk(cfg_clk),
     .test_mode(test_mode),
     .level_in(core_reset_n),
-    .level_out(engine_out_of_reset)
+    .level_out(engine_out_of_reset),
+    .second_stage()
   );
 
   pke_reset_sync u_config_reset_sync (
     .clk(core_clk),
     .test_mode(test_mode),
     .level_in(cfg_reset_n),
-    .level_out(config_reset_n)
+    .level_out(config_reset_n),
+    .second_stage()
   );
 
   assign engine_in_reset = ~engine_out_of_reset;
 
+  // Open the port handshakes only outside reset
+  // Each handshake output and irq is gated with its synchroniser's second stage, so that it is low in the first
+  // cycle of a reset and no transfer is taken at the edge that clears the logic behind it. In test mode the
+  // pin bypasses the synchroniser and the gate is held open. test_mode is registered first, so that no
+  // path runs from an input pin to an output.
+  always_ff @(posedge core_clk) begin
+    core_test_mode_held <= test_mode;
+  end
+
+  always_ff @(posedge cfg_clk) begin
+    cfg_test_mode_held <= test_mode;
+  end
+
+  assign core_port_enable = core_reset_synchronised | core_test_mode_held;
+  assign cfg_port_enable = cfg_reset_synchronised | cfg_test_mode_held;
+
   // Enable the assertions once a reset has reached the registers
   // The pin joins the synchronised reset, because the synchroniser holds an unknown level until
   // the pin has passed through both stages. Only the assertions read these signals.
@@ -325,6 +351,7 @@ module jericho_pke #(
     .clk(cfg_clk),
     .reset_n(cfg_reset_n),
     .check_enable(cfg_check_enable),
+    .port_enable(cfg_port_enable),
     .s_axi_awaddr(s_axi_awaddr),
     .s_axi_awvalid(s_axi_awvalid),
     .s_axi_awready(s_axi_awready),
@@ -458,6 +485,7 @@ module jericho_pke #(
     .clk(core_clk),
     .reset_n(core_reset_n),
     .check_enable(core_check_enable),
+    .port_enable(core_port_enable),
     .op_data(op_data),
     .op_valid(op_valid),
     .op_ready(op_ready),
@@ -488,6 +516,7 @@ module jericho_pke #(
     .clk(core_clk),
     .reset_n(core_reset_n),
     .limb_count(limb_count),
+    .fault(fault),
     .pass_issue(pass_issue),
     .pass_index(pass_index),
     .pass_tag(pass_tag),
@@ -632,6 +661,7 @@ module jericho_pke #(
     .live_tags(live_tags),
     .writable_tags(writable_tags),
     .fault_seen(fault_seen),
+    .fault(fault),
     .product_a_read(tail_product_a_read),
     .product_a_write(tail_product_a_write),
     .product_a_address(tail_product_a_address),
@@ -666,6 +696,7 @@ module jericho_pke #(
     .clk(core_clk),
     .reset_n(core_reset_n),
     .check_enable(core_check_enable),
+    .port_enable(core_port_enable),
     .limb_count(limb_count),
     .job_start(load_start),
     .preread_start(preread_start),
--- a/rtl/pke_head.sv
+++ b/rtl/pke_head.sv
@@ -9,6 +9,7 @@ module pke_head #(
   input  logic                                  reset_n,
 
   input  logic [8:0]                            limb_count,
+  input  logic                                  fault,
 
   input  logic                                  pass_issue,
   input  logic [6:0]                            pass_index,
@@ -166,8 +167,9 @@ module pke_head #(
     end
   end
 
+  // Stop the prefetch of a faulted job
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || fault) begin
       prefetch_active <= 1'b0;
       prefetch_count <= '0;
     end else if (pass_issue) begin
@@ -256,6 +258,8 @@ module pke_head #(
   end
 
   // Start the stream six cycles after the first prefetch read
+  // A fault skips the stream to its last slot, which reads no bank. The faulted pass then ends at once
+  // and still closes with its last slot, as the elements expect.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       generate_active <= 1'b0;
@@ -265,7 +269,7 @@ module pke_head #(
       generate_slot <= '0;
     end else if (generate_active) begin
       generate_active <= (generate_slot != limb_count + 9'd1);
-      generate_slot <= generate_slot + 9'd1;
+      generate_slot <= fault ? limb_count + 9'd1 : generate_slot + 9'd1;
     end
   end
 
--- a/rtl/pke_operand_in.sv
+++ b/rtl/pke_operand_in.sv
@@ -4,6 +4,7 @@ module pke_operand_in (
   input  logic        clk,
   input  logic        reset_n,
   input  logic        check_enable,
+  input  logic        port_enable,
 
   input  logic [31:0] op_data,
   input  logic        op_valid,
@@ -37,6 +38,7 @@ module pke_operand_in (
   localparam logic [1:0] PHASE_EXPONENT = 2'd3;
 
   logic        loading;
+  logic        op_ready_register;
   logic [1:0]  phase;
   logic [7:0]  beat_index;
   logic [7:0]  operand_beats;
@@ -77,12 +79,12 @@ module pke_operand_in (
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       loading <= 1'b0;
-      op_ready <= 1'b0;
+      op_ready_register <= 1'b0;
       phase <= PHASE_MODULUS;
       beat_index <= '0;
     end else if (load_start) begin
       loading <= 1'b1;
-      op_ready <= 1'b1;
+      op_ready_register <= 1'b1;
       phase <= PHASE_MODULUS;
       beat_index <= '0;
     end else if (accept) begin
@@ -95,12 +97,15 @@ module pke_operand_in (
       loading <= ~final_beat;
 
       // Leave a free cycle after each exponent beat for its second word
-      op_ready <= ~final_beat & ~(phase == PHASE_EXPONENT);
+      op_ready_register <= ~final_beat & ~(phase == PHASE_EXPONENT);
     end else begin
-      op_ready <= loading;
+      op_ready_register <= loading;
     end
   end
 
+  // Close ready while the reset's synchroniser is low
+  assign op_ready = op_ready_register & port_enable;
+
   // Register the accepted beat
   always_ff @(posedge clk) begin
     if (!reset_n) begin
--- a/rtl/pke_regs.sv
+++ b/rtl/pke_regs.sv
@@ -6,6 +6,7 @@ module pke_regs #(
   input  logic        clk,
   input  logic        reset_n,
   input  logic        check_enable,
+  input  logic        port_enable,
 
   input  logic [7:0]  s_axi_awaddr,
   input  logic        s_axi_awvalid,
@@ -74,6 +75,11 @@ module pke_regs #(
   logic [5:0]  write_word;
   logic        write_data_held;
   logic [31:0] write_value;
+  logic        write_address_ready;
+  logic        write_data_ready;
+  logic        response_valid;
+  logic        read_address_ready;
+  logic        read_valid;
   logic        job_running;
   logic [3:0]  job_status;
   logic [3:0]  irq_status;
@@ -82,6 +88,13 @@ module pke_regs #(
   logic [12:0] explen;
   logic        inject_lock;
 
+  // Close every handshake output and irq while the reset's synchroniser is low
+  assign s_axi_awready = write_address_ready & port_enable;
+  assign s_axi_wready = write_data_ready & port_enable;
+  assign s_axi_bvalid = response_valid & port_enable;
+  assign s_axi_arready = read_address_ready & port_enable;
+  assign s_axi_rvalid = read_valid & port_enable;
+
   // Detect handshakes
   logic write_address_fire;
   logic write_data_fire;
@@ -151,13 +164,13 @@ module pke_regs #(
     if (!reset_n) begin
       write_address_held <= 1'b0;
       write_data_held <= 1'b0;
-      s_axi_awready <= 1'b0;
-      s_axi_wready <= 1'b0;
+      write_address_ready <= 1'b0;
+      write_data_ready <= 1'b0;
     end else begin
       write_address_held <= write_address_held_next;
       write_data_held <= write_data_held_next;
-      s_axi_awready <= !write_address_held_next && !write_closed_next;
-      s_axi_wready <= !write_data_held_next && !write_closed_next;
+      write_address_ready <= !write_address_held_next && !write_closed_next;
+      write_data_ready <= !write_data_held_next && !write_closed_next;
     end
   end
 
@@ -177,11 +190,11 @@ module pke_regs #(
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       start_request <= 1'b0;
-      s_axi_bvalid <= 1'b0;
+      response_valid <= 1'b0;
       s_axi_bresp <= RESP_OKAY;
     end else begin
       start_request <= start_request_next;
-      s_axi_bvalid <= response_valid_next;
+      response_valid <= response_valid_next;
       if (start_accepted) begin
         s_axi_bresp <= RESP_OKAY;
       end else if (start_dropped || start_refused) begin
@@ -273,7 +286,7 @@ module pke_regs #(
     end
   end
 
-  assign irq = |(irq_status & irq_enable);
+  assign irq = |(irq_status & irq_enable) & port_enable;
 
   // Lock the injection until the next cfg reset
   always_ff @(posedge clk) begin
@@ -347,11 +360,11 @@ module pke_regs #(
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      s_axi_arready <= 1'b0;
-      s_axi_rvalid <= 1'b0;
+      read_address_ready <= 1'b0;
+      read_valid <= 1'b0;
     end else begin
-      s_axi_arready <= !read_valid_next;
-      s_axi_rvalid <= read_valid_next;
+      read_address_ready <= !read_valid_next;
+      read_valid <= read_valid_next;
     end
   end
 
--- a/rtl/pke_reset_sync.sv
+++ b/rtl/pke_reset_sync.sv
@@ -4,11 +4,11 @@ module pke_reset_sync (
   input  logic clk,
   input  logic test_mode,
   input  logic level_in,
-  output logic level_out
+  output logic level_out,
+  output logic second_stage
 );
 
   logic first_stage;
-  logic second_stage;
 
   // Sample the level twice
   always_ff @(posedge clk) begin
--- a/rtl/pke_result_out.sv
+++ b/rtl/pke_result_out.sv
@@ -6,6 +6,7 @@ module pke_result_out #(
   input  logic                 clk,
   input  logic                 reset_n,
   input  logic                 check_enable,
+  input  logic                 port_enable,
 
   input  logic [8:0]           limb_count,
 
@@ -73,6 +74,7 @@ module pke_result_out #(
   logic [7:0]                   beats_accepted;
   logic [7:0]                   beat_total;
   logic                         seen_first;
+  logic                         res_valid_register;
   logic                         can_offer;
   logic                         load_beat;
   logic                         accept;
@@ -109,11 +111,13 @@ module pke_result_out #(
     stream_flip = stream_inject & (9'(issue_word) == inject_step);
   end
 
+  // End the stream with its last beat
+  // A START latches the next length while the engine is idle, so a stream left open would read past its last word.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       streaming <= 1'b0;
       issue_word <= '0;
-    end else if (job_start) begin
+    end else if (job_start || last_beat_accepted) begin
       streaming <= 1'b0;
       issue_word <= '0;
     end else if (stream_start) begin
@@ -226,21 +230,21 @@ module pke_result_out #(
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      res_valid <= 1'b0;
+      res_valid_register <= 1'b0;
       beats_loaded <= '0;
       beats_accepted <= '0;
       seen_first <= 1'b0;
     end else if (job_start || stream_start) begin
-      res_valid <= 1'b0;
+      res_valid_register <= 1'b0;
       beats_loaded <= '0;
       beats_accepted <= '0;
       seen_first <= 1'b0;
     end else begin
       if (load_beat) begin
-        res_valid <= 1'b1;
+        res_valid_register <= 1'b1;
         beats_loaded <= beats_loaded + 8'd1;
       end else if (accept) begin
-        res_valid <= 1'b0;
+        res_valid_register <= 1'b0;
       end
       if (accept) begin
         beats_accepted <= beats_accepted + 8'd1;
@@ -251,6 +255,9 @@ module pke_result_out #(
     end
   end
 
+  // Close valid while the reset's synchroniser is low
+  assign res_valid = res_valid_register & port_enable;
+
   always_ff @(posedge clk) begin
     if (load_beat) begin
       res_data <= (fifo_count != '0) ? fifo_data[fifo_read] : 32'd0;
--- a/rtl/pke_sequencer.sv
+++ b/rtl/pke_sequencer.sv
@@ -470,6 +470,9 @@ module pke_sequencer #(
       end
     end else if (fault_now || (verify_now && kind_final && verified == 8'(passes) + 8'd1)) begin
       live <= '0;
+
+      // Drop a copy start that a replay left pending, so that it never fires after the job
+      copy_pending_start <= 1'b0;
     end else if (boundary_now) begin
       next_unit <= '0;
       verified <= '0;
@@ -715,13 +718,15 @@ module pke_sequencer #(
   end
 
   // Hold each event two cycles, then at least one low
+  // A core reset lets a held event run its two cycles and still takes a trigger raised while it is
+  // asserted, because cfg_clk samples only every second core edge. START is never taken in reset.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       accept_count <= '0;
-      done_count <= '0;
-      fault_count <= '0;
-      error_count <= '0;
-      fired_count <= '0;
+      done_count <= next_event_count_in_reset(done_count, done_trigger);
+      fault_count <= next_event_count_in_reset(fault_count, fault_trigger);
+      error_count <= next_event_count_in_reset(error_count, error_trigger);
+      fired_count <= next_event_count_in_reset(fired_count, any_fired);
     end else begin
       accept_count <= next_event_count(accept_count, start_now);
       done_count <= next_event_count(done_count, done_trigger);
@@ -739,6 +744,17 @@ module pke_sequencer #(
     end
   endfunction
 
+  // Skip the low cycle after a held event in reset, so that an unknown count settles at zero
+  function automatic logic [1:0] next_event_count_in_reset(input logic [1:0] count, input logic trigger);
+    if (count == 2'd3) begin
+      return 2'd2;
+    end else if (count == 2'd0 && trigger) begin
+      return 2'd3;
+    end else begin
+      return 2'd0;
+    end
+  endfunction
+
   assign start_accept = accept_count[1];
   assign job_done_event = done_count[1];
   assign job_fault_event = fault_count[1];
--- a/rtl/pke_tail.sv
+++ b/rtl/pke_tail.sv
@@ -43,6 +43,7 @@ module pke_tail #(
   input  logic [(1<<TAG_WIDTH)-1:0]    live_tags,
   input  logic [(1<<TAG_WIDTH)-1:0]    writable_tags,
   input  logic                         fault_seen,
+  input  logic                         fault,
 
   output logic                         product_a_read,
   output logic                         product_a_write,
@@ -312,8 +313,9 @@ module pke_tail #(
   // Issue the copy reads, in full or on alternate cycles
   assign copy_issue = copy_active & (copy_rate_full | ~copy_phase);
 
+  // Stop the copy of a faulted job
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || fault) begin
       copy_active <= 1'b0;
       copy_recomputing <= 1'b0;
       copy_rate_full <= 1'b0;
