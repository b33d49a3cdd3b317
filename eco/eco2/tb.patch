--- a/tb/jericho_pke_tb.sv
+++ b/tb/jericho_pke_tb.sv
@@ -166,6 +166,7 @@ module jericho_pke_tb;
   bit result_seen = 1'b0;
   longint load_done_edge = 0;
   longint first_result_edge = 0;
+  longint last_result_edge = 0;
   int result_count = 0;
   logic [31:0] result_beats [0:255];
   int result_goal = 0;
@@ -229,6 +230,7 @@ module jericho_pke_tb;
   logic [31:0] job_inject = 32'h0;
   logic [31:0] job_inject_before = 32'h0;
   bit job_exponent_junk = 1'b0;
+  bit job_even_modulus = 1'b0;
   logic [31:0] job_inject_multiply = 32'h0;
   int job_outcome = 0;
   int job_fault_beat = 0;
@@ -340,6 +342,7 @@ module jericho_pke_tb;
       if (result_count < 256)
         result_beats[result_count] = res_data;
       result_count = result_count + 1;
+      last_result_edge = core_edge;
     end
 
     // Time write responses in core cycles
@@ -994,6 +997,7 @@ module jericho_pke_tb;
     job_inject = 32'h0;
     job_inject_before = 32'h0;
     job_exponent_junk = 1'b0;
+    job_even_modulus = 1'b0;
     job_inject_multiply = 32'h0;
     job_outcome = OUTCOME_CLEAN;
     job_fault_beat = 0;
@@ -1050,6 +1054,8 @@ module jericho_pke_tb;
       op_data = case_operand(index);
       if (job_exponent_junk && index == case_op_beats - 1 && case_explen % 32 != 0)
         op_data = op_data | ~((32'h1 << (case_explen % 32)) - 32'h1);
+      if (job_even_modulus && index == 0)
+        op_data[0] = 1'b0;
       op_valid = 1'b1;
       core_tick();
       if (op_taken) begin
@@ -1317,10 +1323,41 @@ module jericho_pke_tb;
     run_job("exp2048_e3");
   endtask
 
-  // Operand lengths
+  // Longer job with a single injection on the first stream word past the previous job's result
+  // INJECT is read between the START response and the first operand beat, where no result read of this job can have
+  // taken it.
+  task automatic longer_job(input string name, input int step);
+    logic [31:0] value;
+    string label;
+    label = $sformatf("%s with a stream 9 injection on word %0d", name, step);
+    job_defaults();
+    job_inject = injection_word(STREAM_RESULT, step, 0, 0, 13, 1'b0);
+    job_outcome = OUTCOME_STREAM_REPLAY;
+    configure_job(name);
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    start_job(label);
+    read_register(ADDR_INJECT, value, label);
+    if (value[30:0] !== job_inject[30:0])
+      report($sformatf("%s: INJECT reads %h after the START response, before any operand beat, expected %h", label, value,
+                       job_inject));
+    $display("%s: INJECT %h before the first operand beat", label, value);
+    post_feed();
+    post_collect();
+    wait_streams();
+    check_job(label);
+    deadline_edge = 0;
+    job_defaults();
+  endtask
+
+  // Operand lengths, then steps to longer jobs with a stream injection on the word past the shorter result
   task automatic test_lengths();
     run_job("len3072_e1");
     run_job("len4096_e17");
+    run_job("small1024_e1", "small1024_e1 ahead of a 2048-bit job");
+    longer_job("mul2048_e1", 32);
+    longer_job("len3072_e1", 64);
+    longer_job("len4096_e17", 96);
     run_job("len3072_e45");
   endtask
 
@@ -2457,6 +2494,222 @@ module jericho_pke_tb;
     stop_on_error();
   endtask
 
+  // Step to the drive point after a core edge c, choosing whether edge c+1 is a cfg_clk edge
+  task automatic core_phase(input bit cfg_next);
+    core_tick();
+    if ((cfg_clk == 1'b0) != cfg_next)
+      core_tick();
+  endtask
+
+  // Run a job up to its last beat and leave that beat waiting
+  task automatic hold_last_beat(input string name, input string label);
+    job_defaults();
+    job_hold_before_last = 1'b1;
+    configure_job(name);
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    post_collect();
+    start_job(label);
+    wait_streams();
+    while (!seen_res_valid)
+      core_tick();
+    job_hold_before_last = 1'b0;
+  endtask
+
+  // Core reset while the last beat waits, with res_ready raised in the first cycle after the synchroniser
+  // The pin falls between core edges c and c+1, so the engine is cleared at edge c+3 and res_valid must be low in cycle
+  // c+2. A beat taken at edge c+3 would leave the job aborted with every beat delivered.
+  task automatic core_reset_at_held_beat(input bit cfg_next);
+    string label;
+    logic valid_at_clear;
+    logic taken_at_clear;
+    label = $sformatf("core reset with the last beat waiting, edge c+1 %s cfg_clk edge", pick(cfg_next, "a", "not a"));
+    hold_last_beat("small1024_e1", label);
+    core_phase(cfg_next);
+    core_rst_n = 1'b0;
+    core_wait(2);
+    res_ready = 1'b1;
+    core_tick();
+    valid_at_clear = seen_res_valid;
+    taken_at_clear = res_taken;
+    res_ready = 1'b0;
+    result_window = 1'b0;
+    operands_open = 1'b0;
+    core_wait(5);
+    core_rst_n = 1'b1;
+    core_wait(40);
+    job_stop = 1'b1;
+    wait_streams();
+    if (valid_at_clear !== 1'b0 || taken_at_clear)
+      report($sformatf("%s: res_valid %b in cycle c+2 with res_ready high, so the last beat was %s at the clearing edge c+3",
+                       label, valid_at_clear, pick(taken_at_clear, "taken", "offered")));
+    if (result_count != case_res_beats - 1)
+      report($sformatf("%s: %0d result beats delivered, expected %0d", label, result_count, case_res_beats - 1));
+    for (int i = 0; i < result_count && i < case_res_beats - 1; i++)
+      if (result_beats[i] !== case_result(i))
+        report($sformatf("%s: result beat %0d is %h, expected %h", label, i, result_beats[i], case_result(i)));
+    check_aborted(label);
+    $display("%s: res_valid %b in cycle c+2, %0d beats delivered", label, valid_at_clear, result_count);
+    deadline_edge = 0;
+    stop_on_error();
+  endtask
+
+  // Core reset during the operand load, with op_valid high throughout
+  task automatic core_reset_in_load(input bit cfg_next);
+    string label;
+    logic ready_at_clear;
+    logic taken_at_clear;
+    logic valid_at_clear;
+    int beats;
+    label = $sformatf("core reset during the operand load, edge c+1 %s cfg_clk edge", pick(cfg_next, "a", "not a"));
+    job_defaults();
+    configure_job("small1024_e1");
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    res_ready = 1'b1;
+    start_job(label);
+    wait_operands(20);
+    core_phase(cfg_next);
+    core_rst_n = 1'b0;
+    core_wait(2);
+    valid_at_clear = op_valid;
+    core_tick();
+    ready_at_clear = seen_op_ready;
+    taken_at_clear = op_taken;
+    beats = op_accepted;
+    operands_open = 1'b0;
+    result_window = 1'b0;
+    core_wait(5);
+    core_rst_n = 1'b1;
+    core_wait(40);
+    job_stop = 1'b1;
+    wait_streams();
+    res_ready = 1'b0;
+    if (valid_at_clear !== 1'b1)
+      report($sformatf("%s: bench left op_valid low in cycle c+2", label));
+    if (ready_at_clear !== 1'b0 || taken_at_clear)
+      report($sformatf("%s: op_ready %b in cycle c+2, so an operand beat was %s at the clearing edge c+3", label,
+                       ready_at_clear, pick(taken_at_clear, "taken", "offered")));
+    if (op_accepted != beats)
+      report($sformatf("%s: %0d operand beats taken by the clearing edge, %0d in all", label, beats, op_accepted));
+    check_aborted(label);
+    $display("%s: op_ready %b in cycle c+2, %0d operand beats taken", label, ready_at_clear, op_accepted);
+    deadline_edge = 0;
+    stop_on_error();
+  endtask
+
+  // Cfg reset with every request offered in the first cycle after the synchroniser
+  // irq is raised beforehand by the ABORTED event that a core reset test leaves pending. The pin falls between cfg edges
+  // c and c+1, after the core edge between them when late is set.
+  task automatic cfg_reset_at_requests(input bit late);
+    string label;
+    logic [31:0] pending;
+    logic [2:0] ready_before;
+    logic irq_before;
+    logic [2:0] taken_at_clear;
+    logic irq_at_clear;
+    label = $sformatf("cfg reset with requests offered in cycle c+2, pin falling %s", pick(late, "mid cycle", "after edge c"));
+    read_register(ADDR_IRQ_STATUS, pending, label);
+    write_expect(ADDR_IRQ_ENABLE, 32'hF, OKAY, label);
+    cfg_tick();
+    if (late)
+      core_tick();
+    ready_before = {s_axi_awready, s_axi_wready, s_axi_arready};
+    irq_before = irq;
+    cfg_rst_n = 1'b0;
+    cfg_wait(2);
+    s_axi_awaddr = ADDR_IRQ_ENABLE;
+    s_axi_wdata = 32'h5;
+    s_axi_araddr = ADDR_ID;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_arvalid = 1'b1;
+    cfg_tick();
+    taken_at_clear = {aw_taken, w_taken, ar_taken};
+    irq_at_clear = seen_irq;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    cfg_tick();
+    cfg_rst_n = 1'b1;
+    if (ready_before !== 3'b111 || irq_before !== 1'b1 || pending[IRQ_ABORTED] !== 1'b1)
+      report($sformatf("%s: awready wready arready %b and irq %b before the reset with IRQ_STATUS %h, expected all high", label,
+                       ready_before, irq_before, pending));
+    if (taken_at_clear !== 3'b000 || irq_at_clear !== 1'b0)
+      report($sformatf("%s: awready wready arready %b and irq %b in cycle c+2, expected all low so that nothing is taken at the clearing edge c+3",
+                       label, taken_at_clear, irq_at_clear));
+    check_reset_values(label, 1'b0);
+    $display("%s: awready wready arready %b and irq %b in cycle c+2", label, taken_at_clear, irq_at_clear);
+    stop_on_error();
+  endtask
+
+  // Cfg reset with a write response and read data waiting, both taken from cycle c+2
+  task automatic cfg_reset_at_responses(input bit late);
+    string label;
+    logic [31:0] pending;
+    logic [2:0] valid_before;
+    logic [2:0] valid_at_clear;
+    label = $sformatf("cfg reset with responses waiting, pin falling %s", pick(late, "mid cycle", "after edge c"));
+    read_register(ADDR_IRQ_STATUS, pending, label);
+
+    // Leave the write response to IRQ_ENABLE and the read data of ID waiting
+    cfg_tick();
+    s_axi_awaddr = ADDR_IRQ_ENABLE;
+    s_axi_wdata = 32'hF;
+    s_axi_araddr = ADDR_ID;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_arvalid = 1'b1;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    for (int i = 0; i < 40 && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid); i++) begin
+      cfg_tick();
+      if (aw_taken)
+        s_axi_awvalid = 1'b0;
+      if (w_taken)
+        s_axi_wvalid = 1'b0;
+      if (ar_taken)
+        s_axi_arvalid = 1'b0;
+    end
+    for (int i = 0; i < 40 && !(s_axi_bvalid && s_axi_rvalid); i++)
+      cfg_tick();
+    cfg_tick();
+    if (late)
+      core_tick();
+    valid_before = {s_axi_bvalid, s_axi_rvalid, irq};
+    cfg_rst_n = 1'b0;
+    cfg_wait(2);
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    cfg_tick();
+    valid_at_clear = {b_taken, r_taken, seen_irq};
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    cfg_tick();
+    cfg_rst_n = 1'b1;
+    if (valid_before !== 3'b111 || pending[IRQ_ABORTED] !== 1'b1)
+      report($sformatf("%s: bvalid rvalid irq %b before the reset with IRQ_STATUS %h, expected all high", label, valid_before,
+                       pending));
+    if (valid_at_clear !== 3'b000)
+      report($sformatf("%s: bvalid rvalid irq %b in cycle c+2, expected all low so that no response is taken at the clearing edge c+3",
+                       label, valid_at_clear));
+    check_reset_values(label, 1'b0);
+    $display("%s: bvalid rvalid irq %b in cycle c+2", label, valid_at_clear);
+    stop_on_error();
+  endtask
+
+  // Handshake outputs and irq at the edge at which each reset clears its domain
+  task automatic reset_port_edges();
+    for (int phase = 0; phase < 2; phase++) begin
+      core_reset_at_held_beat(phase != 0);
+      cfg_reset_at_requests(phase != 0);
+      core_reset_in_load(phase != 0);
+      cfg_reset_at_responses(phase != 0);
+    end
+  endtask
+
   // Resets alone and together, in mid-traffic and around crossings
   task automatic test_resets();
     for (int phase = 0; phase < 3; phase++)
@@ -2469,6 +2722,7 @@ module jericho_pke_tb;
     core_reset_across_start();
     cfg_reset_across_start();
     cfg_reset_across_done();
+    reset_port_edges();
   endtask
 
   // Injection lock
@@ -2890,6 +3144,358 @@ module jericho_pke_tb;
     lock_cleared_by_both_resets();
   endtask
 
+  // Core reset one edge after the last beat is taken
+  // The pin falls between core edges c and c+1 and res_ready rises in cycle c+1, so the last beat is taken at edge c+2
+  // and the engine is cleared at edge c+3. The job has ended by then, whichever edge cfg_clk shares.
+  task automatic reset_after_last_beat(input bit cfg_next);
+    string label;
+    logic [31:0] status;
+    logic [31:0] pending;
+    bit taken;
+    label = $sformatf("core reset as the last beat is taken, edge c+1 %s cfg_clk edge", pick(cfg_next, "a", "not a"));
+    hold_last_beat("small1024_e1", label);
+    write_expect(ADDR_IRQ_ENABLE, 32'hF, OKAY, label);
+    core_phase(cfg_next);
+    core_rst_n = 1'b0;
+    core_tick();
+    res_ready = 1'b1;
+    core_tick();
+    taken = res_taken;
+    res_ready = 1'b0;
+    core_tick();
+    result_window = 1'b0;
+    operands_open = 1'b0;
+    core_wait(5);
+    core_rst_n = 1'b1;
+    core_wait(40);
+    job_stop = 1'b1;
+    wait_streams();
+    if (!taken)
+      report($sformatf("%s: last beat not taken at edge c+2", label));
+    compare_beats(label);
+
+    // The job ended at edge c+2, before the clearing edge
+    cfg_wait(8);
+    read_status(status, label);
+    read_register(ADDR_IRQ_STATUS, pending, label);
+    if (status[5:0] !== (6'h1 << STATUS_DONE) || pending[3:0] !== (4'h1 << IRQ_DONE))
+      report($sformatf("%s: STATUS %h and IRQ_STATUS %h after the last beat was taken one edge before the clearing edge, expected DONE and no ABORTED",
+                       label, status, pending));
+    read_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, {label, ": CYCLES cleared"});
+    read_expect(ADDR_REPLAYS, 32'h0, 32'h0000_00FF, {label, ": REPLAYS cleared"});
+    check_irq(label);
+    write_expect(ADDR_IRQ_STATUS, 32'hF, OKAY, label);
+    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY, label);
+    $display("%s: STATUS %h, IRQ_STATUS %h", label, status, pending);
+    deadline_edge = 0;
+    stop_on_error();
+  endtask
+
+  // Events met by a core reset
+  localparam int NEAR_ERROR = 0;
+  localparam int NEAR_FAULT = 1;
+  localparam int NEAR_FIRED = 2;
+
+  // Run a small job and let the core reset pin fall a number of cycles after its first result cycle
+  // The first result cycle lies CYCLES after the last operand beat, whose parity sets whether edge c+1 is a cfg_clk edge.
+  task automatic reset_near_event(input int kind, input int offset, input bit cfg_next, output bit seen);
+    string label;
+    longint target;
+    logic [31:0] expected;
+    logic [31:0] status;
+    logic [31:0] pending;
+    logic [31:0] inject;
+    label = $sformatf("core reset %0d cycles after the first result cycle, edge c+1 %s cfg_clk edge", offset,
+                      pick(cfg_next, "a", "not a"));
+    job_defaults();
+    case (kind)
+      NEAR_ERROR: job_even_modulus = 1'b1;
+      NEAR_FAULT: begin
+        job_inject = injection_word(STREAM_RESULT, 31, 0, 0, 7, 1'b1);
+        job_outcome = OUTCOME_STREAM_FAULT;
+      end
+      default: begin
+        job_inject = injection_word(STREAM_RESULT, 31, 0, 0, 7, 1'b0);
+        job_outcome = OUTCOME_STREAM_REPLAY;
+      end
+    endcase
+    configure_job("small1024_e1");
+    job_last_beat_phase = int'(cfg_next) ^ int'((specified_cycles(case_oplen, case_explen, 0) + offset) & 1);
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    res_ready = 1'b1;
+    start_job(label);
+
+    // Let the pin fall in the chosen cycle
+    wait (result_armed || job_stop);
+    core_tick();
+    target = load_done_edge + specified_cycles(case_oplen, case_explen, 0) + offset;
+    if (core_edge >= target)
+      abandon($sformatf("%s: bench reached core cycle %0d after the target %0d", label, core_edge, target));
+    core_wait(target - core_edge);
+    if ((cfg_clk == 1'b0) != cfg_next)
+      abandon($sformatf("%s: bench missed the cfg_clk phase", label));
+    post_core_reset(0, 8);
+    wait_core_reset();
+    core_wait(40);
+    job_stop = 1'b1;
+    wait_streams();
+    res_ready = 1'b0;
+
+    // Beats before the reset are right or zero
+    for (int i = 0; i < result_count && i < case_res_beats; i++) begin
+      expected = kind == NEAR_ERROR ? 32'h0 : case_result(i);
+      if (result_beats[i] !== expected && result_beats[i] !== 32'h0)
+        report($sformatf("%s: result beat %0d is %h, expected %h or zero", label, i, result_beats[i], expected));
+    end
+
+    // Read the outcome, with ARM standing for the injection-fired event
+    cfg_wait(8);
+    read_status(status, label);
+    read_register(ADDR_IRQ_STATUS, pending, label);
+    read_register(ADDR_INJECT, inject, label);
+    write_expect(ADDR_INJECT, 32'h0, OKAY, label);
+    seen = kind == NEAR_ERROR ? pending[IRQ_ERROR] : kind == NEAR_FAULT ? pending[IRQ_FAULT] : !inject[0];
+    $display("%s: STATUS %h, IRQ_STATUS %h, INJECT %h, %s", label, status[5:0], pending[3:0], inject,
+             pick(seen, "event shown", "no event"));
+    deadline_edge = 0;
+    stop_on_error();
+    job_defaults();
+  endtask
+
+  // Find the first reset offset that shows the event, by bisection
+  task automatic event_boundary(input int kind, input bit cfg_next, input int first, input int last, input string label,
+                                output int boundary);
+    int low;
+    int high;
+    int middle;
+    bit seen;
+    low = first;
+    high = last;
+    reset_near_event(kind, low, cfg_next, seen);
+    if (seen) begin
+      report($sformatf("%s: event shown already for a reset %0d cycles after the first result cycle", label, low));
+      boundary = low;
+      return;
+    end
+    reset_near_event(kind, high, cfg_next, seen);
+    if (!seen) begin
+      report($sformatf("%s: event not shown even for a reset %0d cycles after the first result cycle", label, high));
+      boundary = high + 1;
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      reset_near_event(kind, middle, cfg_next, seen);
+      if (seen)
+        high = middle;
+      else
+        low = middle;
+    end
+    boundary = high;
+  endtask
+
+  // Core reset around an event, in both cfg_clk phases
+  // The engine runs the same in both phases, so the first reset offset at which the event shows must be the same too.
+  task automatic reset_across_event(input int kind, input int first, input int last);
+    string names [3];
+    string label;
+    int boundary [2];
+    names = '{"ERROR of an even modulus", "FAULT of a stored error in result word 31",
+              "firing of a single injection on result word 31"};
+    label = $sformatf("core reset across the %s", names[kind]);
+    for (int phase = 1; phase >= 0; phase--) begin
+      $display("%s: bisecting %0d to %0d cycles after the first result cycle, edge c+1 %s cfg_clk edge", label, first, last,
+               pick(phase != 0, "a", "not a"));
+      event_boundary(kind, phase != 0, first, last, label, boundary[phase]);
+    end
+    if (boundary[0] != boundary[1])
+      report($sformatf("%s: event shown for a reset from %0d cycles after the first result cycle with edge c+1 a cfg_clk edge, but from %0d without",
+                       label, boundary[1], boundary[0]));
+    $display("%s: event shown from a reset %0d cycles after the first result cycle with edge c+1 a cfg_clk edge, %0d without",
+             label, boundary[1], boundary[0]);
+    stop_on_error();
+  endtask
+
+  // Core reset at the edges of job events
+  task automatic test_reset_events();
+    reset_after_last_beat(1'b1);
+    reset_after_last_beat(1'b0);
+    reset_across_event(NEAR_ERROR, -160, -32);
+    reset_across_event(NEAR_FAULT, 0, 64);
+    reset_across_event(NEAR_FIRED, 0, 64);
+  endtask
+
+  // Jobs started right after a faulted job
+  longint fault_last_edge = 0;
+
+  // Run a job that a REPEAT injection faults, taking its beats at full rate
+  // The next job's lengths are written while this one computes, and INJECT is cleared once FAULT shows. The task returns
+  // once the last zero beat is taken, and keeps the number of the edge that took it in fault_last_edge.
+  task automatic faulted_job(input string name, input logic [31:0] inject, input int multiply, input string next_name,
+                             input string label);
+    logic [31:0] status;
+    int beats;
+    job_defaults();
+    job_inject = inject;
+    job_inject_multiply = multiply;
+    job_outcome = OUTCOME_FAULT;
+    configure_job(name);
+    beats = case_res_beats;
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    res_ready = 1'b1;
+    start_job(label);
+
+    // Write the next job's lengths once the operands are in
+    wait_operands(case_op_beats);
+    load_case(next_name);
+    write_expect(ADDR_OPLEN, case_oplen, OKAY, label);
+    write_expect(ADDR_EXPLEN, case_explen, OKAY, label);
+
+    // Clear the injection once FAULT shows
+    status = 32'h0;
+    while (!status[STATUS_FAULT] && result_count < beats && !job_stop)
+      read_status(status, label);
+    if (!status[STATUS_FAULT])
+      abandon($sformatf("%s: no FAULT in STATUS before the last beat, so the job did not fault", label));
+    if (!status[STATUS_BUSY])
+      report($sformatf("%s: STATUS %h once FAULT shows, expected BUSY with FAULT", label, status));
+    write_expect(ADDR_INJECT, 32'h0, OKAY, label);
+
+    // Take the last zero beat
+    wait_results(beats);
+    fault_last_edge = last_result_edge;
+    for (int i = 0; i < beats; i++)
+      if (result_beats[i] !== 32'h0)
+        report($sformatf("%s: result beat %0d is %h, expected zero after FAULT", label, i, result_beats[i]));
+    result_window = 1'b0;
+    $display("%s: FAULT, %0d zero beats, the last at core cycle %0d", label, result_count, fault_last_edge);
+    deadline_edge = 0;
+    stop_on_error();
+  endtask
+
+  // Start a job a number of core cycles after the faulted job's last beat
+  // START is offered in cycle t + delay - 1, where t is the edge that took the last beat, so that the write is taken at
+  // the first cfg_clk edge from t + delay on.
+  task automatic start_after_fault(input string name, input int delay, input string label);
+    logic [1:0] response;
+    logic [31:0] status;
+    logic [31:0] pending;
+    longint offset;
+    job_defaults();
+    load_case(name);
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    if (core_edge + 1 >= fault_last_edge + delay)
+      abandon($sformatf("%s: bench reached core cycle %0d, too late for START %0d cycles after the last beat at %0d", label,
+                        core_edge, delay, fault_last_edge));
+    core_wait(fault_last_edge + delay - 1 - core_edge);
+    post_write(ADDR_CTRL, 32'h1);
+    wait_write(response);
+    offset = write_taken_core_edge - fault_last_edge;
+    if (response !== OKAY)
+      report($sformatf("%s: START taken %0d cycles after the faulted job's last beat answered %b", label, offset, response));
+    job_started = 1'b1;
+
+    // The faulted job's events stay pending, and the new job runs alone
+    read_status(status, label);
+    if (status[5:0] !== (6'h1 << STATUS_BUSY))
+      report($sformatf("%s: STATUS %h after START, expected BUSY only", label, status));
+    read_register(ADDR_IRQ_STATUS, pending, label);
+    if (pending[3:0] !== ((4'h1 << IRQ_DONE) | (4'h1 << IRQ_FAULT)))
+      report($sformatf("%s: IRQ_STATUS %h after START, expected DONE and FAULT of the faulted job", label, pending));
+    write_expect(ADDR_IRQ_STATUS, 32'hF, OKAY, label);
+    $display("%s: START taken %0d cycles after the faulted job's last beat", label, offset);
+    post_collect();
+    wait_streams();
+    check_job(label);
+    deadline_edge = 0;
+  endtask
+
+  // Faulted job, then a job started a number of cycles after its last beat
+  task automatic restart_case(input string first, input int stream, input int step, input int pass, input int multiply,
+                              input string second, input int delay);
+    string label;
+    label = $sformatf("%s stream %0d step %0d pass %0d multiply %0d repeat", first, stream, step, pass, multiply);
+    faulted_job(first, injection_word(stream, step, pass, 0, 5, 1'b1), multiply, second, label);
+    start_after_fault(second, delay, $sformatf("%s after %s, START aimed %0d cycles after the last beat", second, label, delay));
+  endtask
+
+  // Injection armed after a faulted job ends
+  // The copy of multiply 2 faults on a stored error in N word 63, and a single pre-read injection on word 63 is armed 16
+  // cycles after the last beat. With no job running it must stay armed, and the next job must take it.
+  task automatic inject_after_fault();
+    string label;
+    logic [31:0] inject;
+    logic [31:0] value;
+    int polls;
+    label = "mul2048_e2 stream 7 step 63 multiply 2 repeat";
+    faulted_job("mul2048_e2", injection_word(STREAM_COPY_N, 63, 0, 0, 5, 1'b1), 2, "mul2048_e1", label);
+
+    // Arm the pre-read injection and watch it with no job running
+    inject = injection_word(STREAM_PREREAD, 63, 0, 0, 9, 1'b0);
+    core_wait(fault_last_edge + 16 - core_edge);
+    write_expect(ADDR_INJECT_MUL, 32'h0, OKAY, label);
+    write_expect(ADDR_INJECT, inject, OKAY, label);
+    value = inject;
+    polls = 0;
+    while (value[0] && core_edge < fault_last_edge + 800) begin
+      read_register(ADDR_INJECT, value, label);
+      polls = polls + 1;
+    end
+    if (value[30:0] !== inject[30:0])
+      report($sformatf("%s: INJECT reads %h at core cycle %0d with no job running, %0d cycles after the last beat, expected %h",
+                       label, value, core_edge, core_edge - fault_last_edge, inject));
+    $display("%s: pre-read injection armed 16 cycles after the last beat, INJECT %h after %0d polls", label, value, polls);
+    stop_on_error();
+
+    // The next job takes it
+    label = "mul2048_e1 with the pre-read injection armed after a faulted job";
+    job_defaults();
+    job_outcome = OUTCOME_REPLAY;
+    configure_job("mul2048_e1");
+    job_inject = inject;
+    open_job();
+    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
+    post_feed();
+    post_collect();
+    start_job(label);
+    wait_streams();
+    check_job(label);
+    deadline_edge = 0;
+    job_defaults();
+  endtask
+
+  // Jobs after faulted jobs
+  task automatic test_restart();
+    int delays [6];
+    delays = '{2, 3, 5, 8, 13, 20};
+
+    // Stored error in exponent word 0, START at several delays after the last zero beat
+    foreach (delays[i])
+      restart_case("small1024_e1", STREAM_EXPONENT, 0, 0, 0, "fault1024", delays[i]);
+
+    // Stored errors on the pass streams and the copy
+    restart_case("small1024_e1", STREAM_T, 3, 1, 1, "fault1024", 2);
+    restart_case("small1024_e1", STREAM_B, 4, 8, 2, "fault1024", 3);
+    restart_case("small1024_e1", STREAM_A, 0, 8, 2, "fault1024", 2);
+    restart_case("small1024_e1", STREAM_SUM, 2, 8, 1, "fault1024", 2);
+    restart_case("small1024_e1", STREAM_COPY_T, 6, 0, 3, "fault1024", 2);
+    restart_case("small1024_e1", STREAM_COPY_N, 13, 0, 1, "fault1024", 12);
+    restart_case("small1024_e1", STREAM_BORROW, 0, 0, 2, "fault1024", 2);
+
+    // 2048 bits, where the window is longer
+    restart_case("mul2048_e2", STREAM_EXPONENT, 0, 0, 0, "mul2048_e1", 2);
+    restart_case("mul2048_e2", STREAM_EXPONENT, 0, 0, 0, "mul2048_e1", 48);
+    restart_case("mul2048_e2", STREAM_COPY_T, 40, 0, 1, "mul2048_e1", 2);
+    restart_case("mul2048_e2", STREAM_BORROW, 0, 0, 3, "mul2048_e1", 20);
+    inject_after_fault();
+  endtask
+
   // Main sequence
   initial begin : main
     logic [31:0] value;
@@ -2930,6 +3536,8 @@ module jericho_pke_tb;
       "host": test_selected = 6;
       "case": test_selected = 7;
       "lock": test_selected = 8;
+      "restart": test_selected = 9;
+      "reset_events": test_selected = 10;
       default: abandon($sformatf("unknown test %s", test_name));
     endcase
     wait (test_finished);
@@ -3009,4 +3617,20 @@ module jericho_pke_tb;
     end
   end
 
+  initial begin : restart_test
+    wait (test_selected != 0);
+    if (test_selected == 9) begin
+      test_restart();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin : reset_events_test
+    wait (test_selected != 0);
+    if (test_selected == 10) begin
+      test_reset_events();
+      test_finished = 1'b1;
+    end
+  end
+
 endmodule
