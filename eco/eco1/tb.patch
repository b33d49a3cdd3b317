--- a/tb/jericho_pke_tb.sv
+++ b/tb/jericho_pke_tb.sv
@@ -172,6 +172,8 @@
   bit result_goal_met = 1'b0;
   int operand_goal = 0;
   bit operand_goal_met = 1'b0;
+  longint bvalid_rise_core_edge = 0;
+  logic last_core_bvalid = 1'b0;
 
   // Cfg view, sampled at each cfg edge
   longint cfg_edge = 0;
@@ -199,6 +201,7 @@
   longint write_taken_core_edge = 0;
   longint bvalid_rise_edge = 0;
   longint ar_taken_edge = 0;
+  longint ar_taken_core_edge = 0;
   longint irq_rise_edge = 0;
   bit write_aborted = 1'b0;
   bit read_aborted = 1'b0;
@@ -222,6 +225,7 @@
   bit job_extra_operand = 1'b0;
   bit job_hold_last = 1'b0;
   bit job_hold_before_last = 1'b0;
+  int job_last_beat_phase = -1;
   logic [31:0] job_inject = 32'h0;
   logic [31:0] job_inject_before = 32'h0;
   bit job_exponent_junk = 1'b0;
@@ -338,12 +342,17 @@
       result_count = result_count + 1;
     end
 
+    // Time write responses in core cycles
+    if (s_axi_bvalid === 1'b1 && last_core_bvalid !== 1'b1)
+      bvalid_rise_core_edge = core_edge;
+
     result_goal_met = result_count >= result_goal;
     operand_goal_met = op_accepted >= operand_goal;
     core_pin_low_history = {core_pin_low_history[2:0], !core_rst_n};
     last_res_valid = res_valid;
     last_res_ready = res_ready;
     last_res_data = res_data;
+    last_core_bvalid = s_axi_bvalid;
 
     // Watch for hangs
     if (deadline_edge != 0 && core_edge > deadline_edge)
@@ -408,6 +417,7 @@
     if (ar_taken) begin
       read_outstanding = 1'b1;
       ar_taken_edge = cfg_edge;
+      ar_taken_core_edge = core_edge;
     end
     if (irq && !last_irq)
       irq_rise_edge = cfg_edge;
@@ -980,6 +990,7 @@
     job_extra_operand = 1'b0;
     job_hold_last = 1'b0;
     job_hold_before_last = 1'b0;
+    job_last_beat_phase = -1;
     job_inject = 32'h0;
     job_inject_before = 32'h0;
     job_exponent_junk = 1'b0;
@@ -1028,6 +1039,14 @@
         core_tick();
         continue;
       end
+
+      // Hold the last beat for a cycle to set its cfg_clk phase
+      // The beat is offered after a core edge at which cfg_clk rose when the phase is 1, after one at which it fell when 0.
+      if (!op_valid && index == case_op_beats - 1 && job_last_beat_phase >= 0 && cfg_clk != job_last_beat_phase[0]) begin
+        core_tick();
+        continue;
+      end
+
       op_data = case_operand(index);
       if (job_exponent_junk && index == case_op_beats - 1 && case_explen % 32 != 0)
         op_data = op_data | ~((32'h1 << (case_explen % 32)) - 32'h1);
@@ -1231,13 +1250,10 @@
     deadline_edge = 0;
   endtask
 
-  // Run with one injection
-  task automatic inject_job(input string name, input int stream, input int step, input int pass, input int element,
-                            input int bit_index, input int multiply, input bit repeat_on, input int outcome,
-                            input int fault_beat = 0, input int armed_before = 0);
+  // Build an armed INJECT value
+  function automatic logic [31:0] injection_word(input int stream, input int step, input int pass, input int element,
+                                                 input int bit_index, input bit repeat_on);
     logic [31:0] inject;
-    string label;
-    job_defaults();
     inject = 32'h0;
     inject[0] = 1'b1;
     inject[1] = repeat_on;
@@ -1246,7 +1262,16 @@
     inject[20:12] = step[8:0];
     inject[27:21] = pass[6:0];
     inject[30:28] = element[2:0];
-    job_inject = inject;
+    return inject;
+  endfunction
+
+  // Run with one injection
+  task automatic inject_job(input string name, input int stream, input int step, input int pass, input int element,
+                            input int bit_index, input int multiply, input bit repeat_on, input int outcome,
+                            input int fault_beat = 0, input int armed_before = 0);
+    string label;
+    job_defaults();
+    job_inject = injection_word(stream, step, pass, element, bit_index, repeat_on);
     job_inject_before = armed_before;
     job_inject_multiply = multiply;
     job_outcome = outcome;
@@ -2446,6 +2471,425 @@
     cfg_reset_across_done();
   endtask
 
+  // Injection lock
+  localparam logic [31:0] INJECT_LOCK = 32'h8000_0000;
+  longint lock_delay = 0;
+  longint lock_response_offset = 0;
+
+  // Specified pass start after the last operand beat
+  function automatic longint specified_pass_start(input int oplen, input int multiply, input int pass);
+    return 8 + multiply * specified_multiply(oplen) + pass * (64 * oplen + 6);
+  endfunction
+
+  // Write INJECT and find the first core cycle in which its response is offered
+  task automatic timed_inject_write(input logic [31:0] value, input logic [1:0] expected, input string what,
+                                    output longint issue_edge, output longint response_edge);
+    if (cfg_clk !== 1'b1)
+      report($sformatf("%s: bench offers the write away from a cfg edge", what));
+    issue_edge = core_edge;
+    bvalid_rise_core_edge = 0;
+    write_expect(ADDR_INJECT, value, expected, what);
+    response_edge = bvalid_rise_core_edge;
+  endtask
+
+  // Clear LOCK with a cfg reset of minimum length
+  task automatic clear_lock(input string label);
+    cfg_reset_pulse(4);
+    read_expect(ADDR_INJECT, 32'h0, 32'hFFFF_FFFF, {label, ": INJECT after the cfg reset"});
+    read_expect(ADDR_INJECT_MUL, 32'h0, 32'hFFFF_FFFF, {label, ": INJECT_MUL after the cfg reset"});
+  endtask
+
+  // Check the locked view of INJECT and INJECT_MUL
+  task automatic check_locked(input string what);
+    read_expect(ADDR_INJECT, INJECT_LOCK, 32'hFFFF_FFFF, {what, ": INJECT while locked"});
+    read_expect(ADDR_INJECT_MUL, 32'h0, 32'hFFFF_FFFF, {what, ": INJECT_MUL while locked"});
+  endtask
+
+  // LOCK write over armed fields
+  task automatic lock_clears_fields();
+    logic [31:0] armed;
+    longint issue_edge;
+    longint response_edge;
+    string label;
+    label = "lock step 1";
+    $display("%s: a LOCK write clears every other INJECT field and INJECT_MUL", label);
+    armed = injection_word(STREAM_N, 3, 8, 0, 2, 1'b1);
+    read_expect(ADDR_INJECT, 32'h0, 32'hFFFF_FFFF, {label, ": INJECT at reset"});
+    write_expect(ADDR_INJECT_MUL, 32'h2A5A, OKAY, label);
+    write_expect(ADDR_INJECT, armed, OKAY, label);
+    read_expect(ADDR_INJECT_MUL, 32'h2A5A, 32'h3FFF, {label, ": INJECT_MUL before the lock"});
+    read_expect(ADDR_INJECT, armed, 32'hFFFF_FFFF, {label, ": INJECT before the lock"});
+
+    // Lock with every field set
+    cfg_tick();
+    timed_inject_write(32'hFFFF_FFFF, OKAY, {label, ": LOCK write"}, issue_edge, response_edge);
+    lock_delay = response_edge - issue_edge;
+    check_locked(label);
+    $display("%s: LOCK written over INJECT %h and INJECT_MUL 2a5a, response %0d core cycles after the cfg edge of the write",
+             label, armed, lock_delay);
+    stop_on_error();
+  endtask
+
+  // Writes while locked
+  task automatic locked_writes();
+    logic [31:0] inject_values [5];
+    logic [31:0] multiply_values [3];
+    string label;
+    label = "lock step 2";
+    $display("%s: INJECT and INJECT_MUL refuse writes while locked, other registers take them", label);
+    inject_values = '{INJECT_LOCK, 32'hFFFF_FFFF, 32'h0000_0003, 32'h7FFF_FFFF, 32'h0};
+    multiply_values = '{32'h3FFF, 32'h1, 32'h0};
+
+    // Refused writes change nothing
+    foreach (inject_values[i]) begin
+      write_expect(ADDR_INJECT, inject_values[i], SLVERR, $sformatf("%s: INJECT %h", label, inject_values[i]));
+      check_locked($sformatf("%s: after INJECT %h", label, inject_values[i]));
+    end
+    foreach (multiply_values[i]) begin
+      write_expect(ADDR_INJECT_MUL, multiply_values[i], SLVERR, $sformatf("%s: INJECT_MUL %h", label, multiply_values[i]));
+      check_locked($sformatf("%s: after INJECT_MUL %h", label, multiply_values[i]));
+    end
+    write_expect(ADDR_INJECT | 8'h3, 32'h0000_0001, SLVERR, {label, ": INJECT with low address bits"});
+    write_expect(ADDR_INJECT_MUL | 8'h1, 32'h0000_0005, SLVERR, {label, ": INJECT_MUL with low address bits"});
+    read_expect(ADDR_INJECT | 8'h1, INJECT_LOCK, 32'hFFFF_FFFF, {label, ": INJECT with low address bits"});
+    check_locked({label, ": after low address bits"});
+
+    // Other registers answer as before
+    write_expect(ADDR_OPLEN, 32'h3, OKAY, {label, ": OPLEN"});
+    read_expect(ADDR_OPLEN, 32'h3, 32'h7, {label, ": OPLEN"});
+    write_expect(ADDR_OPLEN, 32'h0, SLVERR, {label, ": OPLEN 0"});
+    read_expect(ADDR_OPLEN, 32'h3, 32'h7, {label, ": OPLEN after OPLEN 0"});
+    write_expect(ADDR_EXPLEN, 32'd77, OKAY, {label, ": EXPLEN"});
+    read_expect(ADDR_EXPLEN, 32'd77, 32'h1FFF, {label, ": EXPLEN"});
+    write_expect(ADDR_IRQ_ENABLE, 32'h5, OKAY, {label, ": IRQ_ENABLE"});
+    read_expect(ADDR_IRQ_ENABLE, 32'h5, 32'hF, {label, ": IRQ_ENABLE"});
+    write_expect(ADDR_IRQ_STATUS, 32'hF, OKAY, {label, ": IRQ_STATUS"});
+    write_expect(ADDR_ID, 32'h0, OKAY, {label, ": ID is read-only"});
+    write_expect(8'h30, 32'h8000_0000, SLVERR, {label, ": unmapped write"});
+    write_expect(ADDR_OPLEN, 32'h1, OKAY, label);
+    write_expect(ADDR_EXPLEN, 32'h1, OKAY, label);
+    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY, label);
+    check_locked({label, ": after the other registers"});
+    $display("%s: %0d INJECT and %0d INJECT_MUL writes refused, OPLEN, EXPLEN and IRQ_ENABLE written", label,
+             $size(inject_values) + 1, $size(multiply_values) + 1);
+    stop_on_error();
+  endtask
+
+  // Run a small job with an armed injection and write LOCK into it
+  // The LOCK response is aimed at the cycle that lies offset cycles after the last operand beat. A response can only rise
+  // at a cfg edge, so the last beat is held for a cycle when the parity needs it.
+  task automatic lock_job(input string label, input logic [31:0] inject, input int multiply, input longint offset,
+                          input int outcome);
+    longint target_edge;
+    longint issue_edge;
+    longint response_edge;
+    logic [31:0] replays;
+    job_defaults();
+    job_inject = inject;
+    job_inject_multiply = multiply;
+    job_outcome = outcome;
+    job_last_beat_phase = (offset - lock_delay + 1) % 2 == 0 ? 1 : 0;
+    configure_job("small1024_e1");
+
+    // Leave INJECT out of check_job, because it reads locked after the job
+    job_inject = 32'h0;
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    post_collect();
+    start_job(label);
+
+    // Offer the LOCK write so that its response rises in the target cycle
+    wait (result_armed || job_stop);
+    core_tick();
+    target_edge = load_done_edge + offset;
+    core_wait(target_edge - lock_delay - core_edge);
+    timed_inject_write(INJECT_LOCK | inject, OKAY, {label, ": LOCK write"}, issue_edge, response_edge);
+    lock_response_offset = response_edge - load_done_edge;
+    if (response_edge != target_edge)
+      report($sformatf("%s: LOCK response first offered %0d cycles after the last operand beat, aimed at %0d", label,
+                       lock_response_offset, offset));
+
+    // Name the fire or its absence before the general checks
+    wait_streams();
+    read_register(ADDR_REPLAYS, replays, label);
+    if (replays !== 32'(outcome == OUTCOME_REPLAY))
+      report($sformatf("%s: REPLAYS %0d with the LOCK response %0d cycles after the last operand beat, expected %0d", label,
+                       replays, lock_response_offset, outcome == OUTCOME_REPLAY));
+    check_job(label);
+    check_locked({label, ": after the job"});
+    deadline_edge = 0;
+    job_defaults();
+  endtask
+
+  // LOCK inside a job ahead of an armed REPEAT injection, and the same injection without LOCK
+  task automatic lock_before_injection();
+    logic [31:0] inject;
+    longint offset;
+    string label;
+    label = "lock step 3";
+    inject = injection_word(STREAM_N, 3, 8, 0, 2, 1'b1);
+    offset = specified_pass_start(1, 1, 5);
+    $display("%s: LOCK in multiply 1 disables a REPEAT injection on stream %0d armed for multiply 3", label, STREAM_N);
+    clear_lock(label);
+    lock_job({label, ": small1024_e1 locked before a REPEAT injection"}, inject, 3, offset, OUTCOME_CLEAN);
+    $display("%s: LOCK response %0d cycles after the last operand beat, REPLAYS %0d, CYCLES %0d", label,
+             lock_response_offset, job_replays, job_cycles);
+    stop_on_error();
+
+    // Without the lock the same injection faults the job
+    $display("%s: the same injection with LOCK cleared by a cfg reset", label);
+    clear_lock(label);
+    inject_job("small1024_e1", STREAM_N, 3, 8, 0, 2, 3, 1'b1, OUTCOME_FAULT);
+    stop_on_error();
+  endtask
+
+  // LOCK response one cycle before and in the first cycle of the target pass
+  task automatic lock_at_pass_start(input string label, input int stream, input int step, input int pass, input int element,
+                                    input int bit_index, input int multiply);
+    logic [31:0] inject;
+    longint start;
+    inject = injection_word(stream, step, pass, element, bit_index, 1'b1);
+    start = specified_pass_start(1, multiply, pass);
+    for (int late = 0; late < 2; late++) begin
+      $display("%s: REPEAT injection on stream %0d step %0d pass %0d element %0d multiply %0d, LOCK response aimed at %s",
+               label, stream, step, pass, element, multiply,
+               pick(late != 0, "the pass start", "the cycle before the pass start"));
+      clear_lock(label);
+      lock_job($sformatf("%s: small1024_e1 stream %0d w %0s", label, stream, pick(late != 0, "= start + 1", "= start")), inject,
+               multiply, start + late, late != 0 ? OUTCOME_REPLAY : OUTCOME_CLEAN);
+      $display("%s: w %0d, pass start %0d (cycles after the last operand beat), REPLAYS %0d, CYCLES %0d of %0d specified, %s",
+               label, lock_response_offset, start, job_replays, job_cycles,
+               specified_cycles(1, 1, late), pick(job_replays != 0, "fired", "no fire"));
+      stop_on_error();
+    end
+  endtask
+
+  // Core reset alone keeps LOCK
+  task automatic lock_through_core_reset();
+    logic [31:0] value;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    string label;
+    label = "lock step 5";
+    $display("%s: a core reset of 8 cycles during a job keeps LOCK", label);
+    job_defaults();
+    configure_job("small1024_e1");
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    res_ready = 1'b1;
+    start_job(label);
+    wait (result_armed || job_stop);
+    core_tick();
+    core_wait(2000);
+    $display("%s: core reset at core cycle %0d", label, core_edge);
+    post_core_reset(0, 8);
+    wait_core_reset();
+
+    // Read and write INJECT in the first cycle after the reset
+    read_request_expected = INJECT_LOCK;
+    read_request_mask = 32'hFFFF_FFFF;
+    read_request_label = {label, ": INJECT in the first cycle after the core reset"};
+    post_read(ADDR_INJECT);
+    write_request_expected = SLVERR;
+    write_request_label = {label, ": INJECT write in the first cycle after the core reset"};
+    post_write(ADDR_INJECT, injection_word(STREAM_SUM, 5, 3, 0, 7, 1'b0));
+    wait_write(response);
+    wait_read(value, read_response);
+    write_expect(ADDR_INJECT_MUL, 32'h2, SLVERR, {label, ": INJECT_MUL after the core reset"});
+    check_locked({label, ": after the core reset"});
+
+    // Close the aborted job
+    core_wait(40);
+    job_stop = 1'b1;
+    wait_streams();
+    res_ready = 1'b0;
+    check_aborted(label);
+    write_expect(ADDR_IRQ_STATUS, 32'hF, OKAY, label);
+    deadline_edge = 0;
+    $display("%s: INJECT read %h and INJECT write answered %b after the core reset", label, value, response);
+    stop_on_error();
+  endtask
+
+  // Cfg reset alone clears LOCK
+  task automatic lock_cleared_by_cfg_reset();
+    logic [31:0] value;
+    logic [31:0] written;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    longint read_edge;
+    longint apply_edge;
+    string label;
+    label = "lock step 6";
+    $display("%s: a cfg reset of 4 cycles during a job clears LOCK", label);
+    check_locked({label, ": before the cfg reset"});
+    job_defaults();
+    configure_job("small1024_e1");
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    post_collect();
+    start_job(label);
+    wait (result_armed || job_stop);
+    core_tick();
+    core_wait(2000);
+    $display("%s: cfg reset at core cycle %0d", label, core_edge);
+    cfg_reset_pulse(4);
+
+    // Read and write INJECT in the first cycle after the reset, with ARM clear so that the running job takes nothing
+    written = 32'h0ABC_DEF0;
+    write_request_expected = OKAY;
+    write_request_label = {label, ": INJECT write in the first cycle after the cfg reset"};
+    post_write(ADDR_INJECT, written);
+    post_read(ADDR_INJECT);
+    wait_write(response);
+    wait_read(value, read_response);
+    read_edge = ar_taken_edge;
+    apply_edge = bvalid_rise_edge;
+    if (read_response !== OKAY)
+      report($sformatf("%s: INJECT read in the first cycle after the cfg reset answered %b", label, read_response));
+    else if (read_edge < apply_edge && value !== 32'h0)
+      report($sformatf("%s: INJECT read at cfg edge %0d, before the write applied at %0d, returned %h, expected 0", label,
+                       read_edge, apply_edge - 1, value));
+    else if (read_edge >= apply_edge && value !== written)
+      report($sformatf("%s: INJECT read at cfg edge %0d, after the write applied at %0d, returned %h, expected %h", label,
+                       read_edge, apply_edge - 1, value, written));
+    read_expect(ADDR_INJECT, written, 32'hFFFF_FFFF, {label, ": INJECT after the cfg reset"});
+    write_expect(ADDR_INJECT_MUL, 32'h1555, OKAY, {label, ": INJECT_MUL after the cfg reset"});
+    read_expect(ADDR_INJECT_MUL, 32'h1555, 32'h3FFF, {label, ": INJECT_MUL after the cfg reset"});
+    write_expect(ADDR_INJECT, 32'h0, OKAY, label);
+    write_expect(ADDR_INJECT_MUL, 32'h0, OKAY, label);
+    read_expect(ADDR_OPLEN, 32'h1, 32'h7, {label, ": OPLEN after the cfg reset"});
+
+    // The job runs on to its result
+    wait_streams();
+    check_job(label);
+    deadline_edge = 0;
+    $display("%s: INJECT read %h and INJECT write of %h answered %b after the cfg reset", label, value, written, response);
+    stop_on_error();
+
+    // An injection fires again
+    inject_job("small1024_e1", STREAM_SUM, 5, 3, 0, 7, 2, 1'b0, OUTCOME_REPLAY);
+    $display("%s: single injection after the cfg reset, REPLAYS %0d", label, job_replays);
+    stop_on_error();
+  endtask
+
+  // LOCK written in the cfg cycle in which a single injection clears ARM
+  // A first job polls INJECT to find the cfg edge at which ARM clears, and the LOCK write is then aimed at that edge and
+  // at its neighbours. The borrow is used because its pass has taken the injection long before these writes, so it must
+  // fire in every one of the jobs.
+  task automatic lock_against_fire();
+    logic [31:0] inject;
+    logic [31:0] value;
+    longint start;
+    longint armed_edge;
+    longint cleared_edge;
+    int polls;
+    string label;
+    label = "lock step 7";
+    $display("%s: LOCK written in the cycle in which a single borrow injection fires", label);
+    inject = injection_word(STREAM_BORROW, 0, (64 + elements - 1) / elements - 1, 0, 0, 1'b0);
+    start = specified_pass_start(1, 4, (64 + elements - 1) / elements - 1);
+
+    // Find the edge at which ARM clears
+    job_defaults();
+    job_inject = inject;
+    job_inject_multiply = 4;
+    job_outcome = OUTCOME_REPLAY;
+    job_last_beat_phase = 1;
+    configure_job("small1024_e1");
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    post_collect();
+    start_job(label);
+    wait (result_armed || job_stop);
+    core_tick();
+    core_wait(load_done_edge + start - core_edge);
+    value = inject;
+    armed_edge = 0;
+    polls = 0;
+    while (value[0] && polls < 64 && !job_stop) begin
+      armed_edge = ar_taken_core_edge;
+      read_register(ADDR_INJECT, value, label);
+      polls = polls + 1;
+    end
+    cleared_edge = ar_taken_core_edge;
+    if (value[0])
+      abandon($sformatf("%s: ARM still set after %0d polls from the pass start", label, polls));
+    wait_streams();
+    check_job({label, ": ARM polled"});
+    armed_edge = armed_edge - load_done_edge - start;
+    cleared_edge = cleared_edge - load_done_edge - start;
+    $display("%s: ARM read 1 at cycle %0d and 0 at cycle %0d after the pass start", label, armed_edge, cleared_edge);
+
+    // Aim the LOCK write at each cfg edge from before the last read of ARM set to that of ARM clear
+    for (longint apply_edge = armed_edge - 2; apply_edge <= cleared_edge; apply_edge = apply_edge + 2) begin
+      clear_lock(label);
+      lock_job($sformatf("%s: small1024_e1 borrow, LOCK applied at cycle %0d after the pass start", label, apply_edge), inject,
+               4, start + apply_edge + 1, OUTCOME_REPLAY);
+      write_expect(ADDR_INJECT, inject, SLVERR, {label, ": INJECT after the lock"});
+      check_locked(label);
+      $display("%s: w %0d, pass start %0d, REPLAYS %0d", label, lock_response_offset, start, job_replays);
+      stop_on_error();
+    end
+  endtask
+
+  // Both resets together clear LOCK
+  task automatic lock_cleared_by_both_resets();
+    logic [31:0] value;
+    logic [1:0] read_response;
+    string label;
+    label = "lock step 8";
+    $display("%s: both resets together clear LOCK", label);
+    check_locked({label, ": before the resets"});
+    cfg_tick();
+    cfg_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    cfg_wait(4);
+    cfg_rst_n = 1'b1;
+    core_rst_n = 1'b1;
+
+    // Read INJECT in the first cycle after the resets, then write it
+    read_request_expected = 32'h0;
+    read_request_mask = 32'hFFFF_FFFF;
+    read_request_label = {label, ": INJECT in the first cycle after the resets"};
+    post_read(ADDR_INJECT);
+    wait_read(value, read_response);
+    write_expect(ADDR_INJECT_MUL, 32'h3, OKAY, {label, ": INJECT_MUL after the resets"});
+    write_expect(ADDR_INJECT, 32'h0000_0F00, OKAY, {label, ": INJECT after the resets"});
+    read_expect(ADDR_INJECT, 32'h0000_0F00, 32'hFFFF_FFFF, {label, ": INJECT after the resets"});
+    read_expect(ADDR_INJECT_MUL, 32'h3, 32'h3FFF, {label, ": INJECT_MUL after the resets"});
+    write_expect(ADDR_INJECT, 32'h0, OKAY, label);
+    write_expect(ADDR_INJECT_MUL, 32'h0, OKAY, label);
+    $display("%s: INJECT read %h after the resets", label, value);
+    stop_on_error();
+  endtask
+
+  // Fault-injection lock
+  task automatic test_lock();
+    int limbs;
+    int passes;
+    load_case("small1024_e1");
+    limbs = case_limbs;
+    passes = (limbs + elements - 1) / elements;
+    lock_clears_fields();
+    locked_writes();
+    lock_before_injection();
+
+    // Borrow of the last pass, and the last element's sum at the last limb step of its last pass
+    $display("lock step 4: LOCK response at the edge of a pass start, %0d passes a multiply, %0d cycles a multiply", passes,
+             specified_multiply(1));
+    lock_at_pass_start("lock step 4, borrow", STREAM_BORROW, 0, passes - 1, 0, 0, 2);
+    lock_at_pass_start("lock step 4, element sum", STREAM_SUM, limbs + 1, limbs / elements - 1, elements - 1, 9, 3);
+
+    lock_through_core_reset();
+    lock_cleared_by_cfg_reset();
+    lock_against_fire();
+    lock_cleared_by_both_resets();
+  endtask
+
   // Main sequence
   initial begin : main
     logic [31:0] value;
@@ -2485,6 +2929,7 @@
       "resets": test_selected = 5;
       "host": test_selected = 6;
       "case": test_selected = 7;
+      "lock": test_selected = 8;
       default: abandon($sformatf("unknown test %s", test_name));
     endcase
     wait (test_finished);
@@ -2555,5 +3000,13 @@
       test_finished = 1'b1;
     end
   end
+
+  initial begin : lock_test
+    wait (test_selected != 0);
+    if (test_selected == 8) begin
+      test_lock();
+      test_finished = 1'b1;
+    end
+  end
 
 endmodule
