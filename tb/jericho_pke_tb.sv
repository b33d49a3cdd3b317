// Jericho-PKE top-level testbench

`timescale 1ns/1ps

module jericho_pke_tb;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_CTRL = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_OPLEN = 8'h10;
  localparam logic [7:0] ADDR_EXPLEN = 8'h14;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h18;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h1C;
  localparam logic [7:0] ADDR_CYCLES = 8'h20;
  localparam logic [7:0] ADDR_REPLAYS = 8'h24;
  localparam logic [7:0] ADDR_INJECT = 8'h28;
  localparam logic [7:0] ADDR_INJECT_MUL = 8'h2C;

  // Constants
  localparam logic [31:0] ID_VALUE = 32'h4A50_4B01;
  localparam logic [31:0] CASE_MAGIC = 32'h4A50_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int CASE_WORDS = 1024;
  localparam int CASE_HEADER = 16;

  // STATUS bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_FAULT = 2;
  localparam int STATUS_ERROR = 3;
  localparam int STATUS_ABORTED = 4;
  localparam int STATUS_ENGINE_RESET = 5;

  // IRQ_STATUS bits
  localparam int IRQ_DONE = 0;
  localparam int IRQ_FAULT = 1;
  localparam int IRQ_ERROR = 2;
  localparam int IRQ_ABORTED = 3;

  // Injection streams
  localparam int STREAM_T = 0;
  localparam int STREAM_B = 1;
  localparam int STREAM_N = 2;
  localparam int STREAM_A = 3;
  localparam int STREAM_SUM = 4;
  localparam int STREAM_TAIL = 5;
  localparam int STREAM_COPY_T = 6;
  localparam int STREAM_COPY_N = 7;
  localparam int STREAM_PREREAD = 8;
  localparam int STREAM_RESULT = 9;
  localparam int STREAM_EXPONENT = 10;
  localparam int STREAM_BORROW = 11;

  // Job outcomes
  localparam int OUTCOME_CLEAN = 0;
  localparam int OUTCOME_REPLAY = 1;
  localparam int OUTCOME_STREAM_REPLAY = 2;
  localparam int OUTCOME_FAULT = 3;
  localparam int OUTCOME_STREAM_FAULT = 4;
  localparam int OUTCOME_NO_FIRE = 5;

  // Clock timing, set from +period_ns
  real core_period_ns = 7.518;
  real drive_ns = 1.5;

  // Pins
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic [31:0] op_data = 32'h0;
  logic        op_valid = 1'b0;
  logic        op_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [7:0]  s_axi_awaddr = 8'h00;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [7:0]  s_axi_araddr = 8'h00;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;

  jericho_pke dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq)
  );

  // Run control
  string test_name = "workload";
  int seed = 1;
  bit keep_going = 1'b0;
  int error_count = 0;
  bit checks_on = 1'b0;
  bit run_closed = 1'b0;
  longint run_limit = 0;
  longint deadline_edge = 0;
  string deadline_label = "";
  int elements = 4;
  int test_selected = 0;
  bit test_finished = 1'b0;

  // Core view, sampled at each core edge
  longint core_edge = 0;
  logic op_taken = 1'b0;
  logic res_taken = 1'b0;
  logic seen_op_ready = 1'b0;
  logic seen_res_valid = 1'b0;
  logic last_res_valid = 1'b0;
  logic last_res_ready = 1'b0;
  logic [31:0] last_res_data = 32'h0;
  logic [3:0] core_pin_low_history = 4'h0;
  longint test_mode_edge = 0;
  int op_accepted = 0;
  int op_expected = 0;
  bit operands_open = 1'b0;
  bit result_window = 1'b0;
  bit result_armed = 1'b0;
  bit result_seen = 1'b0;
  longint load_done_edge = 0;
  longint first_result_edge = 0;
  int result_count = 0;
  logic [31:0] result_beats [0:255];
  int result_goal = 0;
  bit result_goal_met = 1'b0;
  int operand_goal = 0;
  bit operand_goal_met = 1'b0;

  // Cfg view, sampled at each cfg edge
  longint cfg_edge = 0;
  logic aw_taken = 1'b0;
  logic w_taken = 1'b0;
  logic b_taken = 1'b0;
  logic ar_taken = 1'b0;
  logic r_taken = 1'b0;
  logic [1:0] taken_bresp = 2'b00;
  logic [31:0] taken_rdata = 32'h0;
  logic [1:0] taken_rresp = 2'b00;
  logic seen_irq = 1'b0;
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic [1:0] last_bresp = 2'b00;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [31:0] last_rdata = 32'h0;
  logic [1:0] last_rresp = 2'b00;
  logic last_irq = 1'b0;
  logic [3:0] cfg_pin_low_history = 4'h0;
  bit write_address_in = 1'b0;
  bit write_data_in = 1'b0;
  bit read_outstanding = 1'b0;
  longint write_taken_core_edge = 0;
  longint bvalid_rise_edge = 0;
  longint ar_taken_edge = 0;
  longint irq_rise_edge = 0;
  bit write_aborted = 1'b0;
  bit read_aborted = 1'b0;

  // Current case
  logic [31:0] case_image [0:CASE_WORDS-1];
  string case_name = "";
  int case_oplen = 0;
  int case_explen = 0;
  int case_limbs = 0;
  int case_op_beats = 0;
  int case_res_beats = 0;
  bit case_even = 1'b0;

  // Job settings
  int job_gap_percent = 0;
  int job_ready_percent = 100;
  int job_first_stall = 0;
  int job_stall_beat = 0;
  int job_stall_cycles = 0;
  bit job_extra_operand = 1'b0;
  bit job_hold_last = 1'b0;
  bit job_hold_before_last = 1'b0;
  logic [31:0] job_inject = 32'h0;
  logic [31:0] job_inject_before = 32'h0;
  bit job_exponent_junk = 1'b0;
  logic [31:0] job_inject_multiply = 32'h0;
  int job_outcome = 0;
  int job_fault_beat = 0;
  int job_error_mark = 0;
  bit job_stop = 1'b0;
  bit job_started = 1'b0;

  // Job results
  longint job_cycles = 0;
  longint job_port_cycles = 0;
  int job_replays = 0;

  // Report a mismatch and go on
  function automatic void report(input string message);
    error_count = error_count + 1;
    if (error_count <= 300)
      $display("MISMATCH at core cycle %0d: %s", core_edge, message);
  endfunction

  // Close the run with its verdict
  function automatic void close_run();
    if (run_closed)
      return;
    run_closed = 1'b1;
    $display("FIGURE cycles %0d", core_edge);
    $display("test %s: %0d core cycles simulated, %0d mismatches", test_name, core_edge, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", error_count);
    $finish;
  endfunction

  // Stop at once when the bench cannot go on
  function automatic void abandon(input string message);
    report(message);
    close_run();
  endfunction

  // Stop after the first failing job unless asked to go on
  function automatic void stop_on_error();
    if (error_count > 0 && !keep_going)
      close_run();
  endfunction

  // Pick one of two words without padding
  function automatic string pick(input bit condition, input string when_true, input string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  // Set the watchdog of the current wait
  function automatic void set_deadline(input longint cycles, input string label);
    deadline_edge = core_edge + cycles;
    deadline_label = label;
  endfunction

  // Sample the core ports
  function automatic void sample_core();
    bit reset_near;
    core_edge = core_edge + 1;
    seen_op_ready = op_ready;
    seen_res_valid = res_valid;
    op_taken = op_valid && op_ready;
    res_taken = res_valid && res_ready;
    reset_near = !core_rst_n || core_pin_low_history != 4'h0;
    if (test_mode)
      test_mode_edge = core_edge;

    // Check the stream rules
    // The reset rule assumes the synchronisers, so it rests while test_mode is high and for a while after.
    if (checks_on) begin
      if (core_pin_low_history[2] && core_edge > test_mode_edge + 8 && (op_ready !== 1'b0 || res_valid !== 1'b0))
        report($sformatf("op_ready %b res_valid %b while the engine is in reset", op_ready, res_valid));
      if (!reset_near && last_res_valid && !last_res_ready) begin
        if (res_valid !== 1'b1)
          report("res_valid fell before its beat was taken");
        else if (res_data !== last_res_data)
          report($sformatf("res_data changed from %h to %h while res_ready was low", last_res_data, res_data));
      end
      if (op_taken && !operands_open)
        report($sformatf("operand beat %h taken outside a job's load", op_data));
      if (res_taken && !result_window)
        report($sformatf("result beat %h delivered outside a job", res_data));
      if (res_valid && result_window && operands_open && op_accepted < op_expected)
        report("res_valid high before the last operand beat was taken");
      if (op_valid && op_ready === 1'bx)
        report("op_ready unknown");
      if (res_valid === 1'bx || (res_valid && ^res_data === 1'bx))
        report("res_valid or res_data unknown");
    end

    // Time the job at the ports
    if (result_armed && res_valid) begin
      first_result_edge = core_edge;
      result_armed = 1'b0;
      result_seen = 1'b1;
    end
    if (op_taken) begin
      op_accepted = op_accepted + 1;
      if (op_accepted == op_expected) begin
        load_done_edge = core_edge;
        result_armed = 1'b1;
        operands_open = 1'b0;
      end
    end
    if (res_taken) begin
      if (result_count < 256)
        result_beats[result_count] = res_data;
      result_count = result_count + 1;
    end

    result_goal_met = result_count >= result_goal;
    operand_goal_met = op_accepted >= operand_goal;
    core_pin_low_history = {core_pin_low_history[2:0], !core_rst_n};
    last_res_valid = res_valid;
    last_res_ready = res_ready;
    last_res_data = res_data;

    // Watch for hangs
    if (deadline_edge != 0 && core_edge > deadline_edge)
      abandon($sformatf("watchdog: %s did not finish by core cycle %0d", deadline_label, deadline_edge));
    if (run_limit != 0 && core_edge > run_limit)
      abandon($sformatf("watchdog: run longer than %0d core cycles", run_limit));
  endfunction

  // Sample the AXI ports and irq
  function automatic void sample_cfg();
    bit reset_near;
    cfg_edge = cfg_edge + 1;
    reset_near = !cfg_rst_n || cfg_pin_low_history != 4'h0;
    aw_taken = s_axi_awvalid && s_axi_awready;
    w_taken = s_axi_wvalid && s_axi_wready;
    b_taken = s_axi_bvalid && s_axi_bready;
    ar_taken = s_axi_arvalid && s_axi_arready;
    r_taken = s_axi_rvalid && s_axi_rready;
    seen_irq = irq;

    // Check the AXI rules
    if (checks_on) begin
      if (cfg_pin_low_history[2] && core_edge > test_mode_edge + 8 &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
           s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0))
        report($sformatf("AXI ready or valid or irq high while the registers are in reset (aw %b w %b ar %b b %b r %b irq %b)",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      if (!reset_near) begin
        if (s_axi_bvalid === 1'bx || s_axi_rvalid === 1'bx || s_axi_awready === 1'bx || s_axi_wready === 1'bx ||
            s_axi_arready === 1'bx || irq === 1'bx)
          report("AXI control output or irq unknown");
        if (last_bvalid && !last_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp))
          report("bvalid or bresp changed before the response was taken");
        if (last_rvalid && !last_rready && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp))
          report("rvalid, rdata or rresp changed before the read data were taken");
        if (s_axi_bvalid && !(write_address_in && write_data_in))
          report("bvalid without a write address and data");
        if (s_axi_rvalid && !read_outstanding)
          report("rvalid without a read address");
      end
    end

    // Follow the transactions, responses first so that a request taken at the same edge stays open
    if (b_taken) begin
      taken_bresp = s_axi_bresp;
      write_address_in = 1'b0;
      write_data_in = 1'b0;
    end
    if (r_taken) begin
      taken_rdata = s_axi_rdata;
      taken_rresp = s_axi_rresp;
      read_outstanding = 1'b0;
    end
    if (aw_taken)
      write_address_in = 1'b1;
    if (w_taken)
      write_data_in = 1'b1;
    if ((aw_taken || w_taken) && write_address_in && write_data_in)
      write_taken_core_edge = core_edge;
    if (s_axi_bvalid && !last_bvalid)
      bvalid_rise_edge = cfg_edge;
    if (ar_taken) begin
      read_outstanding = 1'b1;
      ar_taken_edge = cfg_edge;
    end
    if (irq && !last_irq)
      irq_rise_edge = cfg_edge;
    if (!cfg_rst_n) begin
      write_address_in = 1'b0;
      write_data_in = 1'b0;
      read_outstanding = 1'b0;
    end

    cfg_pin_low_history = {cfg_pin_low_history[2:0], !cfg_rst_n};
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
    last_irq = irq;
  endfunction

  // Generate the clocks
  // cfg_clk toggles on every core_clk rising edge, so that each of its rising edges is a core_clk rising edge.
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.518;
    drive_ns = 0.2 * core_period_ns;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Sample the ports at each rising edge
  // The sample is taken before any register of the block updates at that edge, so it holds the values just before the
  // edge, as a neighbour's flip-flops see them. cfg_clk has already toggled when this runs.
  always @(posedge core_clk) begin
    sample_core();
    if (cfg_clk)
      sample_cfg();
  end

  // Step to the drive point after the next edge
  task automatic core_tick();
    @(posedge core_clk);
    #(drive_ns);
  endtask

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(drive_ns);
  endtask

  // Wait a number of edges, ending at a drive point
  task automatic core_wait(input longint count);
    if (count > 3) begin
      core_tick();
      #((count - 3) * core_period_ns);
      core_tick();
      core_tick();
    end
    else begin
      repeat (count) core_tick();
    end
  endtask

  task automatic cfg_wait(input longint count);
    repeat (count) cfg_tick();
  endtask

  // Wait for a number of result or operand beats
  // Every wait names module variables only, so that each inlined copy shares one trigger.
  task automatic wait_results(input int count);
    result_goal = count;
    result_goal_met = result_count >= count;
    wait (result_goal_met || job_stop);
  endtask

  task automatic wait_operands(input int count);
    operand_goal = count;
    operand_goal_met = op_accepted >= count;
    wait ((operand_goal_met && job_started) || job_stop);
  endtask

  // Serve requests from one process each
  // A task with timing is copied into every caller by the simulator, and a long process with a fork in it can be split
  // wrongly, so each long task runs in one server process. Callers post their arguments, go on, and wait on a module flag.
  event server_request;
  event server_done;
  bit write_pending = 1'b0;
  logic [7:0] write_request_address = 8'h00;
  logic [31:0] write_request_data = 32'h0;
  int write_request_delays [3] = '{0, 0, 0};
  logic [1:0] write_result = 2'b00;
  logic [1:0] write_request_expected = 2'b00;
  string write_request_label = "";
  bit read_pending = 1'b0;
  logic [7:0] read_request_address = 8'h00;
  int read_request_delays [2] = '{0, 0};
  logic [31:0] read_result = 32'h0;
  logic [1:0] read_result_response = 2'b00;
  logic [31:0] read_request_expected = 32'h0;
  logic [31:0] read_request_mask = 32'h0;
  string read_request_label = "";
  bit feed_pending = 1'b0;
  bit collect_pending = 1'b0;
  bit check_pending = 1'b0;
  string check_request_label = "";
  bit job_pending = 1'b0;
  string job_request_name = "";
  string job_request_label = "";
  bit core_reset_pending = 1'b0;
  int core_reset_delay = 0;
  int core_reset_length = 8;
  longint core_reset_edge = 0;
  bit last_beat_pending = 1'b0;
  int last_beat_delay = 0;
  longint last_beat_edge = 0;

  // Post a write and go on
  task automatic post_write(input logic [7:0] address, input logic [31:0] data, input int address_delay = 0,
                            input int data_delay = 0, input int response_delay = 0);
    if (write_pending)
      abandon("bench: two AXI writes at once");
    write_request_address = address;
    write_request_data = data;
    write_request_delays = '{address_delay, data_delay, response_delay};
    write_pending = 1'b1;
    -> server_request;
  endtask

  task automatic wait_write(output logic [1:0] response);
    while (write_pending)
      @(server_done);
    response = write_result;
  endtask

  // Write one register
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                           input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    post_write(address, data, address_delay, data_delay, response_delay);
    wait_write(response);
  endtask

  // Post a read and go on
  task automatic post_read(input logic [7:0] address, input int address_delay = 0, input int data_delay = 0);
    if (read_pending)
      abandon("bench: two AXI reads at once");
    read_request_address = address;
    read_request_delays = '{address_delay, data_delay};
    read_pending = 1'b1;
    -> server_request;
  endtask

  task automatic wait_read(output logic [31:0] data, output logic [1:0] response);
    while (read_pending)
      @(server_done);
    data = read_result;
    response = read_result_response;
  endtask

  // Read one register
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int address_delay = 0, input int data_delay = 0);
    post_read(address, address_delay, data_delay);
    wait_read(data, response);
  endtask

  // Post the operand and result streams
  task automatic post_feed();
    if (feed_pending)
      abandon("bench: two operand feeds at once");
    feed_pending = 1'b1;
    -> server_request;
  endtask

  task automatic post_collect();
    if (collect_pending)
      abandon("bench: two result collectors at once");
    collect_pending = 1'b1;
    -> server_request;
  endtask

  task automatic wait_streams();
    while (feed_pending || collect_pending)
      @(server_done);
  endtask

  // Post a core reset pulse after a delay in core cycles
  task automatic post_core_reset(input int delay, input int length);
    core_reset_delay = delay;
    core_reset_length = length;
    core_reset_pending = 1'b1;
    -> server_request;
  endtask

  task automatic wait_core_reset();
    while (core_reset_pending)
      @(server_done);
  endtask

  // Post the acceptance of a held last beat after a delay in core cycles
  task automatic post_last_beat(input int delay);
    last_beat_delay = delay;
    last_beat_pending = 1'b1;
    -> server_request;
  endtask

  task automatic wait_last_beat();
    while (last_beat_pending)
      @(server_done);
  endtask

  initial begin : write_server
    forever begin
      while (!write_pending)
        @(server_request);
      perform_write(write_request_address, write_request_data, write_result, write_request_delays[0], write_request_delays[1],
                    write_request_delays[2]);
      if (!write_aborted)
        check_write(write_request_address, write_request_data, write_result);
      write_request_label = "";
      write_pending = 1'b0;
      -> server_done;
    end
  end

  initial begin : read_server
    forever begin
      while (!read_pending)
        @(server_request);
      perform_read(read_request_address, read_result, read_result_response, read_request_delays[0], read_request_delays[1]);
      if (!read_aborted)
        check_read(read_request_address, read_result, read_result_response);
      read_request_label = "";
      read_request_mask = 32'h0;
      read_pending = 1'b0;
      -> server_done;
    end
  end

  initial begin : feed_server
    forever begin
      while (!feed_pending)
        @(server_request);
      perform_feed();
      feed_pending = 1'b0;
      -> server_done;
    end
  end

  initial begin : collect_server
    forever begin
      while (!collect_pending)
        @(server_request);
      perform_collect();
      collect_pending = 1'b0;
      -> server_done;
    end
  end

  initial begin : check_server
    forever begin
      while (!check_pending)
        @(server_request);
      perform_check(check_request_label);
      check_pending = 1'b0;
      -> server_done;
    end
  end

  initial begin : job_server
    forever begin
      while (!job_pending)
        @(server_request);
      perform_job(job_request_name, job_request_label);
      job_pending = 1'b0;
      -> server_done;
    end
  end

  // Pulse the core reset for a number of core edges, closing the job's windows once it takes effect
  initial begin : core_reset_server
    forever begin
      while (!core_reset_pending)
        @(server_request);
      core_wait(core_reset_delay);
      core_reset_edge = core_edge + 1;
      core_rst_n = 1'b0;
      for (int i = 0; i < core_reset_length; i++) begin
        core_tick();
        if (i == 2) begin
          operands_open = 1'b0;
          result_window = 1'b0;
        end
      end
      core_rst_n = 1'b1;
      core_reset_pending = 1'b0;
      -> server_done;
    end
  end

  // Take a held last beat
  initial begin : last_beat_server
    forever begin
      while (!last_beat_pending)
        @(server_request);
      core_wait(last_beat_delay);
      res_ready = 1'b1;
      core_tick();
      last_beat_edge = core_edge;
      res_ready = 1'b0;
      last_beat_pending = 1'b0;
      -> server_done;
    end
  end

  // Drive one write transaction
  task automatic perform_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                               input int address_delay, input int data_delay, input int response_delay);
    bit address_done;
    bit data_done;
    int address_wait;
    int data_wait;
    int response_wait;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    address_wait = address_delay;
    data_wait = data_delay;
    response_wait = response_delay;
    cycles = 0;
    response = 2'bxx;
    write_aborted = 1'b0;
    forever begin
      if (!address_done && address_wait == 0) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && data_wait == 0) begin
        s_axi_wdata = data;
        s_axi_wvalid = 1'b1;
      end
      if (address_done && data_done && response_wait == 0)
        s_axi_bready = 1'b1;
      cfg_tick();
      if (!cfg_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        write_aborted = 1'b1;
        return;
      end
      if (s_axi_bready && b_taken) begin
        response = taken_bresp;
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_awvalid && aw_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      else if (!address_done && address_wait > 0) begin
        address_wait = address_wait - 1;
      end
      if (s_axi_wvalid && w_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      else if (!data_done && data_wait > 0) begin
        data_wait = data_wait - 1;
      end
      if (address_done && data_done && response_wait > 0)
        response_wait = response_wait - 1;
      cycles = cycles + 1;
      if (cycles > 5000)
        abandon($sformatf("watchdog: write to %h got no response", address));
    end
  endtask

  // Drive one read transaction
  task automatic perform_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                              input int address_delay, input int data_delay);
    bit address_done;
    int address_wait;
    int data_wait;
    int cycles;
    address_done = 1'b0;
    address_wait = address_delay;
    data_wait = data_delay;
    cycles = 0;
    data = 32'hx;
    response = 2'bxx;
    read_aborted = 1'b0;
    forever begin
      if (!address_done && address_wait == 0) begin
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
      end
      if (address_done && data_wait == 0)
        s_axi_rready = 1'b1;
      cfg_tick();
      if (!cfg_rst_n) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        read_aborted = 1'b1;
        return;
      end
      if (s_axi_rready && r_taken) begin
        data = taken_rdata;
        response = taken_rresp;
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_arvalid && ar_taken) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      else if (!address_done && address_wait > 0) begin
        address_wait = address_wait - 1;
      end
      else if (address_done && data_wait > 0) begin
        data_wait = data_wait - 1;
      end
      cycles = cycles + 1;
      if (cycles > 5000)
        abandon($sformatf("watchdog: read of %h got no data", address));
    end
  endtask

  // Write and expect a response
  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected, input string what);
    logic [1:0] response;
    write_request_expected = expected;
    write_request_label = what;
    axi_write(address, data, response);
  endtask

  // Read and expect OKAY
  task automatic read_register(input logic [7:0] address, output logic [31:0] data, input string what);
    logic [1:0] response;
    read_request_mask = 32'h0;
    read_request_label = what;
    axi_read(address, data, response);
  endtask

  // Read and compare under a mask
  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [1:0] response;
    read_request_expected = expected;
    read_request_mask = mask;
    read_request_label = what;
    axi_read(address, data, response);
  endtask

  // Read STATUS, whose bits are checked by the read server
  task automatic read_status(output logic [31:0] status, input string what);
    read_register(ADDR_STATUS, status, what);
  endtask

  // Check a write response
  function automatic void check_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] response);
    if (write_request_label != "" && response !== write_request_expected)
      report($sformatf("%s: write of %h to %h answered %b, expected %b", write_request_label, data, address, response,
                       write_request_expected));
    write_request_label = "";
  endfunction

  // Check read data
  function automatic void check_read(input logic [7:0] address, input logic [31:0] data, input logic [1:0] response);
    if (read_request_label != "") begin
      if (response !== OKAY)
        report($sformatf("%s: read of %h answered %b", read_request_label, address, response));
      else if (^data === 1'bx)
        report($sformatf("%s: read of %h returned unknown bits %h", read_request_label, address, data));
      else if ((data & read_request_mask) !== (read_request_expected & read_request_mask))
        report($sformatf("%s: register %h reads %h, expected %h under mask %h", read_request_label, address, data,
                         read_request_expected, read_request_mask));
    end

    // Check the STATUS bits that never meet
    if (address[7:2] == ADDR_STATUS[7:2] && response === OKAY) begin
      if (data[STATUS_BUSY] && (data[STATUS_DONE] || data[STATUS_ABORTED] || data[STATUS_ENGINE_RESET]))
        report($sformatf("%s: STATUS %h shows BUSY with DONE, ABORTED or ENGINE_RESET", read_request_label, data));
      if (data[31:6] != 0)
        report($sformatf("%s: STATUS %h has bits above ENGINE_RESET", read_request_label, data));
    end
    read_request_label = "";
    read_request_mask = 32'h0;
  endfunction

  // Check irq against IRQ_STATUS and IRQ_ENABLE
  task automatic check_irq(input string what);
    logic [31:0] pending;
    logic [31:0] enable;
    read_register(ADDR_IRQ_STATUS, pending, what);
    read_register(ADDR_IRQ_ENABLE, enable, what);
    cfg_tick();
    if (seen_irq !== |(pending[3:0] & enable[3:0]))
      report($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, seen_irq, pending, enable));
  endtask

  // Cycle counts from the specification
  function automatic longint specified_cycles(input int oplen, input int explen, input int replays);
    longint limbs;
    longint passes;
    longint interval;
    longint multiply;
    limbs = 64 * oplen;
    passes = (limbs + elements - 1) / elements;
    interval = limbs + 6;
    multiply = passes * interval + limbs / 2 + 12 * elements + 40;
    return (2 * explen + 3) * multiply + limbs / 2 + 64 + replays * 2 * interval;
  endfunction

  function automatic longint specified_multiply(input int oplen);
    longint limbs;
    limbs = 64 * oplen;
    return ((limbs + elements - 1) / elements) * (limbs + 6) + limbs / 2 + 12 * elements + 40;
  endfunction

  // Load a case file
  task automatic load_case(input string name);
    for (int i = 0; i < CASE_WORDS; i++)
      case_image[i] = 32'h0;
    $readmemh({"tests/cases/", name, ".hex"}, case_image);
    case_name = name;
    if (case_image[0] !== CASE_MAGIC)
      abandon($sformatf("case %s: magic %h, expected %h", name, case_image[0], CASE_MAGIC));
    case_oplen = int'(case_image[1]);
    case_explen = int'(case_image[2]);
    case_limbs = 64 * case_oplen;
    case_op_beats = int'(case_image[3]);
    case_res_beats = int'(case_image[4]);
    case_even = case_image[8][0];
    if (case_oplen < 1 || case_oplen > 4 || case_explen < 1 || case_explen > 4096)
      abandon($sformatf("case %s: OPLEN %0d or EXPLEN %0d out of range", name, case_oplen, case_explen));
    if (case_op_beats != 3 * case_limbs / 2 + (case_explen + 31) / 32 || case_res_beats != case_limbs / 2)
      abandon($sformatf("case %s: %0d operand and %0d result beats do not fit its lengths", name, case_op_beats, case_res_beats));
    if (longint'(case_image[5 + elements - 3]) != specified_cycles(case_oplen, case_explen, 0))
      report($sformatf("case %s: file gives %0d cycles for %0d elements, the formula %0d", name, case_image[5 + elements - 3],
                       elements, specified_cycles(case_oplen, case_explen, 0)));
  endtask

  function automatic logic [31:0] case_operand(input int index);
    return case_image[CASE_HEADER + index];
  endfunction

  function automatic logic [31:0] case_result(input int index);
    return case_image[CASE_HEADER + case_op_beats + index];
  endfunction

  // Exponent bit i of the current case
  function automatic bit exponent_bit(input int index);
    logic [31:0] word;
    word = case_operand(3 * case_limbs / 2 + index / 32);
    return word[index % 32];
  endfunction

  // Return the job settings to plain traffic
  function automatic void job_defaults();
    job_gap_percent = 0;
    job_ready_percent = 100;
    job_first_stall = 0;
    job_stall_beat = 0;
    job_stall_cycles = 0;
    job_extra_operand = 1'b0;
    job_hold_last = 1'b0;
    job_hold_before_last = 1'b0;
    job_inject = 32'h0;
    job_inject_before = 32'h0;
    job_exponent_junk = 1'b0;
    job_inject_multiply = 32'h0;
    job_outcome = OUTCOME_CLEAN;
    job_fault_beat = 0;
  endfunction

  // Write the job's lengths and injection
  task automatic configure_job(input string name, input bit clear_events = 1'b1);
    load_case(name);
    write_expect(ADDR_OPLEN, case_oplen, OKAY, name);
    write_expect(ADDR_EXPLEN, case_explen, OKAY, name);
    if (clear_events)
      write_expect(ADDR_IRQ_STATUS, 32'hF, OKAY, name);
    if (job_inject_before != 0)
      write_expect(ADDR_INJECT, job_inject_before, OKAY, name);
    if (job_inject[0]) begin
      write_expect(ADDR_INJECT_MUL, job_inject_multiply, OKAY, name);
      write_expect(ADDR_INJECT, job_inject, OKAY, name);
    end
  endtask

  // Open the bench's view of a new job
  function automatic void open_job();
    op_expected = case_op_beats;
    op_accepted = 0;
    operands_open = 1'b1;
    result_count = 0;
    result_window = 1'b1;
    result_armed = 1'b0;
    result_seen = 1'b0;
    load_done_edge = 0;
    first_result_edge = 0;
    job_stop = 1'b0;
    job_started = 1'b0;
    job_error_mark = error_count;
  endfunction

  // Offer the operand beats
  task automatic perform_feed();
    int index;
    index = 0;
    while (index < case_op_beats && !job_stop) begin
      if (!op_valid && job_gap_percent > 0 && $urandom_range(99) < job_gap_percent) begin
        core_tick();
        continue;
      end
      op_data = case_operand(index);
      if (job_exponent_junk && index == case_op_beats - 1 && case_explen % 32 != 0)
        op_data = op_data | ~((32'h1 << (case_explen % 32)) - 32'h1);
      op_valid = 1'b1;
      core_tick();
      if (op_taken) begin
        index = index + 1;
        op_valid = 1'b0;
      end
    end

    // Offer one beat too many
    if (job_extra_operand && !job_stop) begin
      op_data = 32'hDEAD_BEEF;
      op_valid = 1'b1;
      core_wait(24);
    end
    op_valid = 1'b0;
  endtask

  // Take the result beats
  task automatic perform_collect();
    int count;
    bit stalled;
    logic [31:0] status;
    count = job_hold_before_last ? case_res_beats - 1 : case_res_beats;
    stalled = 1'b0;
    if (job_ready_percent >= 100 && job_first_stall == 0 && job_stall_cycles == 0 && !job_hold_last &&
        !job_hold_before_last) begin
      res_ready = 1'b1;
      wait_results(count);
      core_tick();
    end
    else begin
      res_ready = 1'b0;
      wait (seen_res_valid || job_stop);
      core_tick();
      if (job_first_stall > 0)
        core_wait(job_first_stall);
      while (result_count < count && !job_stop) begin
        if (job_hold_last && result_count == count - 1) begin
          res_ready = 1'b0;
          while (!seen_res_valid && !job_stop)
            core_tick();
          cfg_wait(8);
          read_status(status, "last beat held");
          if (!status[STATUS_FAULT] || !status[STATUS_BUSY] || status[STATUS_DONE])
            report($sformatf("%s: STATUS %h while the last beat of a faulted stream is offered, expected BUSY and FAULT",
                             case_name, status));
          res_ready = 1'b1;
          core_tick();
          continue;
        end
        if (job_stall_cycles > 0 && !stalled && result_count >= job_stall_beat) begin
          res_ready = 1'b0;
          core_wait(job_stall_cycles);
          stalled = 1'b1;
        end
        res_ready = $urandom_range(99) < job_ready_percent;
        core_tick();
      end
    end

    // Leave the last beat waiting, or look for beats past the last
    if (job_hold_before_last) begin
      res_ready = 1'b0;
      return;
    end
    res_ready = 1'b1;
    core_wait(32);
    res_ready = 1'b0;
  endtask

  // Start the job and check that it runs
  task automatic start_job(input string label);
    logic [1:0] response;
    logic [31:0] status;
    axi_write(ADDR_CTRL, 32'h1, response);
    if (response !== OKAY)
      report($sformatf("%s: START answered %b", label, response));
    read_status(status, label);
    if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_ABORTED] || status[STATUS_ENGINE_RESET] ||
        (status[STATUS_FAULT] && job_outcome < OUTCOME_FAULT))
      report($sformatf("%s: STATUS %h after START", label, status));
    job_started = 1'b1;
  endtask

  // Check one finished job
  task automatic check_job(input string label);
    check_request_label = label;
    check_pending = 1'b1;
    -> server_request;
    while (check_pending)
      @(server_done);
  endtask

  task automatic perform_check(input string label);
    int wrong;
    int first_wrong;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] pending;
    longint cycles_expected;
    int replays_expected;
    bit faulted;
    faulted = job_outcome == OUTCOME_FAULT || job_outcome == OUTCOME_STREAM_FAULT;

    // Compare the result beats
    if (result_count != case_res_beats)
      report($sformatf("%s: %0d result beats, expected %0d", label, result_count, case_res_beats));
    wrong = 0;
    first_wrong = -1;
    for (int i = 0; i < case_res_beats && i < result_count && i < 256; i++) begin
      expected = case_result(i);
      if (case_even && expected != 32'h0)
        report($sformatf("%s: case file expects beat %0d %h of an even modulus", label, i, expected));
      if (job_outcome == OUTCOME_FAULT || (job_outcome == OUTCOME_STREAM_FAULT && i >= job_fault_beat))
        expected = 32'h0;
      if (result_beats[i] !== expected) begin
        wrong = wrong + 1;
        if (first_wrong < 0)
          first_wrong = i;
      end
    end
    if (wrong > 0)
      report($sformatf("%s: %0d result beats wrong, first beat %0d is %h, expected %h", label, wrong, first_wrong,
                       result_beats[first_wrong],
                       (job_outcome == OUTCOME_FAULT || (job_outcome == OUTCOME_STREAM_FAULT && first_wrong >= job_fault_beat)) ?
                       32'h0 : case_result(first_wrong)));
    if (op_accepted != case_op_beats)
      report($sformatf("%s: %0d operand beats taken, expected %0d", label, op_accepted, case_op_beats));
    result_window = 1'b0;
    operands_open = 1'b0;

    // Check the registers
    read_status(status, label);
    if (status[5:0] !== {1'b0, 1'b0, case_even, faulted, 1'b1, 1'b0})
      report($sformatf("%s: STATUS %h after the job, expected %h", label, status,
                       {26'h0, 1'b0, 1'b0, case_even, faulted, 1'b1, 1'b0}));
    read_register(ADDR_IRQ_STATUS, pending, label);
    if (pending[3:0] !== {1'b0, case_even, faulted, 1'b1})
      report($sformatf("%s: IRQ_STATUS %h after the job, expected %h", label, pending, {28'h0, 1'b0, case_even, faulted, 1'b1}));
    check_irq(label);
    read_register(ADDR_CYCLES, value, label);
    job_cycles = longint'(value);
    read_register(ADDR_REPLAYS, value, label);
    job_replays = int'(value);
    job_port_cycles = result_seen ? first_result_edge - load_done_edge : -1;
    replays_expected = (job_outcome == OUTCOME_REPLAY || job_outcome == OUTCOME_STREAM_REPLAY) ? 1 : 0;
    cycles_expected = specified_cycles(case_oplen, case_explen, job_outcome == OUTCOME_REPLAY ? 1 : 0);
    if (!faulted) begin
      if (job_cycles != cycles_expected)
        report($sformatf("%s: CYCLES %0d, expected %0d", label, job_cycles, cycles_expected));
      if (job_port_cycles != cycles_expected)
        report($sformatf("%s: %0d cycles from the last operand beat to res_valid, expected %0d", label, job_port_cycles,
                         cycles_expected));
      if (value !== replays_expected)
        report($sformatf("%s: REPLAYS %h, expected %0d", label, value, replays_expected));
    end
    else if (value > 1) begin
      report($sformatf("%s: REPLAYS %h in a faulted job", label, value));
    end

    // Check that a single injection disarmed itself
    if (job_inject[0]) begin
      read_register(ADDR_INJECT, value, label);
      expected = (job_inject[1] || job_outcome == OUTCOME_NO_FIRE) ? job_inject : {job_inject[31:1], 1'b0};
      if (value[30:0] !== expected[30:0])
        report($sformatf("%s: INJECT reads %h after the job, expected %h", label, value, expected));
      write_expect(ADDR_INJECT, 32'h0, OKAY, label);
    end

    $display("job %s: %0d beats, CYCLES %0d, at the ports %0d, REPLAYS %0d, STATUS %h, %s", label, result_count, job_cycles,
             job_port_cycles, job_replays, status, pick(error_count == job_error_mark, "ok", "mismatches"));
    stop_on_error();
  endtask

  // Run one job from configuration to checks
  task automatic run_job(input string name, input string label = "");
    job_request_name = name;
    job_request_label = label;
    job_pending = 1'b1;
    -> server_request;
    while (job_pending)
      @(server_done);
  endtask

  task automatic perform_job(input string name, input string label);
    string title;
    title = label == "" ? name : label;
    configure_job(name);
    open_job();
    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 8 * case_op_beats + 64 * case_res_beats +
                 job_first_stall + job_stall_cycles + 20000, title);
    post_feed();
    post_collect();
    start_job(title);
    wait_streams();
    check_job(title);
    deadline_edge = 0;
  endtask

  // Run with one injection
  task automatic inject_job(input string name, input int stream, input int step, input int pass, input int element,
                            input int bit_index, input int multiply, input bit repeat_on, input int outcome,
                            input int fault_beat = 0, input int armed_before = 0);
    logic [31:0] inject;
    string label;
    job_defaults();
    inject = 32'h0;
    inject[0] = 1'b1;
    inject[1] = repeat_on;
    inject[5:2] = stream[3:0];
    inject[11:6] = bit_index[5:0];
    inject[20:12] = step[8:0];
    inject[27:21] = pass[6:0];
    inject[30:28] = element[2:0];
    job_inject = inject;
    job_inject_before = armed_before;
    job_inject_multiply = multiply;
    job_outcome = outcome;
    job_fault_beat = fault_beat;
    job_hold_last = outcome == OUTCOME_STREAM_FAULT;
    label = $sformatf("%s stream %0d step %0d pass %0d element %0d bit %0d multiply %0d%s%s%s", name, stream, step, pass, element,
                      bit_index, multiply, pick(repeat_on, " repeat", ""),
                      pick(outcome == OUTCOME_NO_FIRE, " never matching", ""),
                      pick(armed_before != 0, " over an armed injection", ""));
    run_job(name, label);
    job_defaults();
  endtask

  // Workload: two exponentiations and an even modulus
  task automatic test_workload();
    longint first;
    longint second;
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DONE, OKAY, "workload");
    run_job("exp1024_a");
    first = job_cycles;
    run_job("exp1024_b");
    second = job_cycles;
    run_job("even1024");
    if (job_cycles != first)
      report($sformatf("even1024: CYCLES %0d differs from exp1024_a's %0d", job_cycles, first));
    $display("FIGURE exp1024_first_cycles %0d", first);
    $display("FIGURE exp1024_second_cycles %0d", second);
  endtask

  // Multiply time at 2048 bits
  task automatic test_mul2048();
    longint one_bit_cycles;
    longint two_bit_cycles;
    run_job("mul2048_e1");
    one_bit_cycles = job_cycles;
    run_job("mul2048_e2");
    two_bit_cycles = job_cycles;
    if ((two_bit_cycles - one_bit_cycles) != 2 * specified_multiply(2))
      report($sformatf("mul2048: CYCLES differ by %0d, expected two multiplies of %0d", two_bit_cycles - one_bit_cycles,
                       specified_multiply(2)));
    $display("FIGURE mul2048_cycles %0d", (two_bit_cycles - one_bit_cycles) / 2);
    $display("FIGURE elements %0d", elements);
    run_job("exp2048_e3");
  endtask

  // Operand lengths
  task automatic test_lengths();
    run_job("len3072_e1");
    run_job("len4096_e17");
    run_job("len3072_e45");
  endtask

  // Read every register at its reset value
  task automatic check_reset_values(input string what, input bit after_core_reset);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    read_expect(ADDR_CONFIG, {24'h0, 4'h4, 4'(elements)}, 32'h0000_00FF, what);
    read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(ADDR_OPLEN, 32'h1, 32'h0000_0007, what);
    read_expect(ADDR_EXPLEN, 32'h1, 32'h0000_1FFF, what);
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h0000_000F, what);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'h0000_000F, what);
    read_expect(ADDR_INJECT, 32'h0, 32'h7FFF_FFFF, what);
    if (after_core_reset) begin
      read_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
      read_expect(ADDR_REPLAYS, 32'h0, 32'h0000_00FF, what);
    end
    cfg_tick();
    if (seen_irq !== 1'b0)
      report($sformatf("%s: irq high after reset", what));
  endtask

  // Injection list
  localparam int MAX_INJECTIONS = 160;
  int injection_count = 0;
  string injection_case [MAX_INJECTIONS];
  int injection_field [MAX_INJECTIONS][10];

  function automatic void add_injection(input string name, input int stream, input int step, input int pass, input int element,
                                        input int bit_index, input int multiply, input bit repeat_on, input int outcome,
                                        input int fault_beat = 0, input int armed_before = 0);
    if (injection_count >= MAX_INJECTIONS)
      return;
    injection_case[injection_count] = name;
    injection_field[injection_count] = '{stream, step, pass, element, bit_index, multiply, int'(repeat_on), outcome, fault_beat,
                                         armed_before};
    injection_count = injection_count + 1;
  endfunction

  // Injections
  // The list takes passes 1, 8 and the last pass (15 with four elements) for the pass streams, with limb steps spread over 0 to
  // 24, and the tail, copy, borrow, exponent and result streams. Left out to keep the run short: every step 0 to 24 of every
  // pass stream (three to five steps a pass and stream are taken), elements other than 0 and the last, injections during
  // the overlap on passes other than 1, 8 and the last, persistent errors on the element sum, tail and borrow, element
  // counts other than the built one, and the forced all-ones product-bank read (a port-level bench flips one bit only).
  task automatic test_faults();
    int limbs;
    int passes;
    int last_pass;
    int words;
    int pass_list [3];
    int sum_steps [3][3];
    int t_steps [3][2];
    int b_steps [3];
    int n_steps [3];
    int limb_list [3];
    int product_for [2];
    int square_for [2];
    string bit_case [2];
    string candidates [3];
    string pass_case;

    // Find a product and a square of each exponent-bit value, in the shortest case that has one
    product_for = '{-1, -1};
    square_for = '{-1, -1};
    bit_case = '{"", ""};
    candidates = '{"small1024_e1", "fault1024", "exp1024_a"};
    foreach (candidates[c]) begin
      load_case(candidates[c]);
      for (int k = 0; k < case_explen; k++) begin
        if (product_for[exponent_bit(case_explen - 1 - k)] < 0) begin
          product_for[exponent_bit(case_explen - 1 - k)] = 2 + 2 * k;
          square_for[exponent_bit(case_explen - 1 - k)] = 3 + 2 * k;
          bit_case[exponent_bit(case_explen - 1 - k)] = candidates[c];
        end
      end
    end
    if (product_for[0] < 0 || product_for[1] < 0)
      abandon("no case has exponent bits of both values");

    load_case("small1024_e1");
    limbs = case_limbs;
    words = limbs / 2;
    passes = (limbs + elements - 1) / elements;
    last_pass = passes - 1;
    pass_list = '{1, 8, last_pass < 15 ? last_pass : 15};
    sum_steps = '{'{0, 3, 17}, '{1, 9, 24}, '{4, 2, 12}};
    t_steps = '{'{1, 24}, '{0, 4}, '{9, 3}};
    b_steps = '{4, 17, 0};
    n_steps = '{9, 3, 24};
    limb_list = '{0, elements - 1, 1};

    // Pass streams: three element sums, two T reads and one read each of b, n and a multiplier limb a pass
    for (int p = 0; p < 3; p++) begin
      pass_case = p == 1 ? "fault1024" : "small1024_e1";
      for (int s = 0; s < 3; s++)
        add_injection(pass_case, STREAM_SUM, sum_steps[p][s], pass_list[p], 0, (5 * s + 7 * p) % 18, 1 + (s + p) % 3, 1'b0,
                      OUTCOME_REPLAY);
      for (int s = 0; s < 2; s++)
        add_injection(pass_case, STREAM_T, t_steps[p][s], pass_list[p], 0, (19 * s + 11 * p) % 48, 1 + (s + p + 1) % 3, 1'b0,
                      OUTCOME_REPLAY);
      add_injection(pass_case, STREAM_B, b_steps[p], pass_list[p], 0, (13 * p + 30) % 48, 1 + p, 1'b0, OUTCOME_REPLAY);
      add_injection(pass_case, STREAM_N, n_steps[p], pass_list[p], 0, (17 * p + 5) % 48, 3 - p, 1'b0, OUTCOME_REPLAY);
      add_injection(pass_case, STREAM_A, limb_list[p], pass_list[p], 0, (9 * p + 40) % 48, 2 + p % 2, 1'b0, OUTCOME_REPLAY);
    end

    // A longer operand
    add_injection("mul2048_e1", STREAM_SUM, 5, 20, 0, 7, 2, 1'b0, OUTCOME_REPLAY);
    add_injection("mul2048_e1", STREAM_COPY_N, 50, (128 + elements - 1) / elements - 1, 0, 29, 3, 1'b0, OUTCOME_REPLAY);

    // Last element and the corner operands
    add_injection("fault1024", STREAM_SUM, 2, 8, elements - 1, 17, 3, 1'b0, OUTCOME_REPLAY);
    add_injection("corner1024", STREAM_N, 3, 8, 0, 40, 3, 1'b0, OUTCOME_REPLAY);
    add_injection("corner1024", STREAM_SUM, 0, 1, 0, 16, 4, 1'b0, OUTCOME_REPLAY);

    // Last three limb steps of the last pass, element sum and tail
    add_injection(bit_case[1], STREAM_SUM, limbs - 1, last_pass, 0, 1, square_for[1], 1'b0, OUTCOME_REPLAY);
    add_injection(bit_case[0], STREAM_SUM, limbs, last_pass, 0, 3, product_for[0], 1'b0, OUTCOME_REPLAY);
    add_injection(bit_case[1], STREAM_SUM, limbs + 1, last_pass, 0, 5, product_for[1], 1'b0, OUTCOME_REPLAY);
    add_injection(bit_case[1], STREAM_TAIL, limbs - 2, last_pass, 0, 0, product_for[1], 1'b0, OUTCOME_REPLAY);
    add_injection(bit_case[1], STREAM_TAIL, limbs - 1, last_pass, 0, 3, square_for[1], 1'b0, OUTCOME_REPLAY);
    add_injection(bit_case[0], STREAM_TAIL, limbs, last_pass, 0, 6, square_for[0], 1'b0, OUTCOME_REPLAY);

    // Copy reads for a product and a square of each bit value, the first and the final multiply
    add_injection(bit_case[0], STREAM_COPY_T, 0, last_pass, 0, 7, product_for[0], 1'b0, OUTCOME_REPLAY);
    add_injection(bit_case[0], STREAM_COPY_N, words - 1, last_pass, 0, 44, square_for[0], 1'b0, OUTCOME_REPLAY);
    add_injection(bit_case[1], STREAM_COPY_N, 13, last_pass, 0, 31, product_for[1], 1'b0, OUTCOME_REPLAY);
    add_injection(bit_case[1], STREAM_COPY_T, 21, last_pass, 0, 27, square_for[1], 1'b0, OUTCOME_REPLAY);
    add_injection("small1024_e1", STREAM_COPY_T, 9, last_pass, 0, 1, 4, 1'b0, OUTCOME_REPLAY);
    add_injection("fault1024", STREAM_COPY_N, 17, last_pass, 0, 20, 0, 1'b0, OUTCOME_REPLAY);

    // Borrow register, exponent read, result pre-read and result stream read
    add_injection(bit_case[1], STREAM_BORROW, 0, last_pass, 0, 0, product_for[1], 1'b0, OUTCOME_REPLAY);
    add_injection("fault1024", STREAM_BORROW, 0, last_pass, 0, 0, 6, 1'b0, OUTCOME_REPLAY);
    add_injection("fault1024", STREAM_EXPONENT, 0, 0, 0, 1, 0, 1'b0, OUTCOME_REPLAY);
    add_injection("fault1024", STREAM_PREREAD, 0, 0, 0, 3, 0, 1'b0, OUTCOME_REPLAY);
    add_injection("small1024_e1", STREAM_PREREAD, 20, 0, 0, 33, 0, 1'b0, OUTCOME_REPLAY);
    add_injection("fault1024", STREAM_RESULT, 20, 0, 0, 5, 0, 1'b0, OUTCOME_STREAM_REPLAY);

    // Fields that match no event, and an armed injection overwritten before it fires
    add_injection("small1024_e1", STREAM_SUM, 3, passes, 0, 4, 2, 1'b0, OUTCOME_NO_FIRE);
    add_injection("small1024_e1", STREAM_T, 2, 1, 0, 9, 5, 1'b0, OUTCOME_NO_FIRE);
    add_injection("small1024_e1", STREAM_N, 300, 8, 0, 12, 3, 1'b0, OUTCOME_NO_FIRE);
    add_injection("small1024_e1", STREAM_SUM, 2, 8, 7, 3, 3, 1'b0, OUTCOME_NO_FIRE);
    add_injection("small1024_e1", STREAM_EXPONENT, 5, 0, 0, 2, 0, 1'b0, OUTCOME_NO_FIRE);
    add_injection("small1024_e1", STREAM_RESULT, 40, 0, 0, 2, 0, 1'b0, OUTCOME_NO_FIRE);
    add_injection("small1024_e1", STREAM_N, 6, 8, 0, 13, 2, 1'b0, OUTCOME_REPLAY, 0, 32'h0FE0_0011);

    // Persistent errors
    add_injection("fault1024", STREAM_N, 3, 8, 0, 2, 4, 1'b1, OUTCOME_FAULT);
    add_injection("small1024_e1", STREAM_COPY_T, 6, last_pass, 0, 10, 3, 1'b1, OUTCOME_FAULT);
    add_injection("fault1024", STREAM_EXPONENT, 0, 0, 0, 6, 0, 1'b1, OUTCOME_FAULT);
    add_injection("small1024_e1", STREAM_PREREAD, 7, 0, 0, 35, 0, 1'b1, OUTCOME_FAULT);
    add_injection("fault1024", STREAM_RESULT, 20, 0, 0, 21, 0, 1'b1, OUTCOME_STREAM_FAULT, 20);

    // Run the clean corner case, the list, and a clean job after it
    $display("faults: %0d injections, %0d passes a multiply", injection_count, passes);
    run_job("corner1024", "corner1024 clean");
    for (int i = 0; i < injection_count; i++)
      inject_job(injection_case[i], injection_field[i][0], injection_field[i][1], injection_field[i][2], injection_field[i][3],
                 injection_field[i][4], injection_field[i][5], injection_field[i][6] != 0, injection_field[i][7],
                 injection_field[i][8], injection_field[i][9]);
    run_job("corner1024", "corner1024 after faults");

    // Borrow injection during a copy replay
    borrow_in_copy_replay(1);
    borrow_in_copy_replay(2);

    // Clear DONE and FAULT one at a time with irq enabled for FAULT
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_FAULT, OKAY, "IRQ_ENABLE");
    inject_job("small1024_e1", STREAM_B, 5, 3, 0, 11, 3, 1'b1, OUTCOME_FAULT);
    write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_DONE, OKAY, "IRQ_STATUS clear DONE");
    read_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_FAULT, 32'hF, "IRQ_STATUS clear DONE");
    check_irq("FAULT pending");
    write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_FAULT, OKAY, "IRQ_STATUS clear FAULT");
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS clear FAULT");
    check_irq("FAULT cleared");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE");
  endtask

  // Borrow injection armed after a copy mismatch, before the copy replay reloads the borrow registers
  // The replay's borrow pass is the only borrow register load of that multiply still to come, and it must take the
  // injection. The write run then meets a split pair as the job's second mismatch, so the job faults with one replay and
  // ARM clear. A job that ends with ARM still set never tested the reload, and fails.
  task automatic borrow_in_copy_replay(input int multiply);
    logic [31:0] inject;
    logic [31:0] value;
    logic [31:0] status;
    string label;
    int polls;
    longint cleared_edge;
    label = $sformatf("small1024_e1 borrow armed during the copy replay of multiply %0d", multiply);
    job_defaults();
    inject = 32'h0;
    inject[0] = 1'b1;
    inject[5:2] = 4'(STREAM_COPY_T);
    inject[11:6] = 6'd5;
    job_inject = inject;
    job_inject_multiply = multiply;
    configure_job("small1024_e1");
    job_inject = 32'h0;
    open_job();
    set_deadline(3 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
    post_feed();
    post_collect();
    start_job(label);

    // Wait for the copy read flip, then arm the borrow register of the same multiply
    value = inject;
    polls = 0;
    while (value[0] && polls < 3000 && !job_stop) begin
      read_register(ADDR_INJECT, value, label);
      polls = polls + 1;
    end
    if (value[0])
      report($sformatf("%s: copy read injection still armed after %0d polls", label, polls));
    cleared_edge = core_edge;
    inject[5:2] = 4'(STREAM_BORROW);
    write_expect(ADDR_INJECT, inject, OKAY, label);
    $display("%s: copy read flip seen at core cycle %0d, borrow armed at %0d", label, cleared_edge, write_taken_core_edge);

    // Check that the borrow injection fired and faulted the job
    wait_streams();
    read_status(status, label);
    read_register(ADDR_INJECT, value, label);
    if (value[0] !== 1'b0 || !status[STATUS_FAULT])
      report($sformatf("%s: INJECT %h and STATUS %h after the job, so the borrow injection did not fire in the copy replay",
                       label, value, status));
    write_expect(ADDR_INJECT, 32'h0, OKAY, label);
    job_outcome = OUTCOME_FAULT;
    check_job(label);
    if (job_replays != 1)
      report($sformatf("%s: REPLAYS %0d, expected the one copy replay before the fault", label, job_replays));
    deadline_edge = 0;
    job_defaults();
  endtask

  // Host interface
  task automatic test_host();
    logic [31:0] value;
    logic [1:0] response;
    logic [31:0] status;
    logic [7:0] unmapped [6];

    // Reset values and address decoding
    check_reset_values("reset values", 1'b1);
    read_expect(8'h03, ID_VALUE, 32'hFFFF_FFFF, "low address bits");
    read_expect(8'h11, 32'h1, 32'h7, "low address bits");
    unmapped = '{8'h30, 8'h34, 8'h40, 8'h7C, 8'h80, 8'hFC};
    for (int i = 0; i < 6; i++) begin
      axi_read(unmapped[i], value, response);
      if (response !== SLVERR || value !== 32'h0)
        report($sformatf("unmapped read of %h answered %b with %h", unmapped[i], response, value));
      write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR, "unmapped write");
    end
    check_reset_values("after unmapped writes", 1'b1);

    // Lengths in range and out of range
    for (int length = 1; length <= 4; length++) begin
      write_expect(ADDR_OPLEN, length, OKAY, "OPLEN");
      read_expect(ADDR_OPLEN, length, 32'h7, "OPLEN");
    end
    write_expect(ADDR_OPLEN, 32'h2, OKAY, "OPLEN");
    write_expect(ADDR_OPLEN, 32'h0, SLVERR, "OPLEN 0");
    write_expect(ADDR_OPLEN, 32'h5, SLVERR, "OPLEN 5");
    write_expect(ADDR_OPLEN, 32'h7, SLVERR, "OPLEN 7");
    write_expect(ADDR_OPLEN, 32'h9, SLVERR, "OPLEN 9");
    write_expect(ADDR_OPLEN, 32'h8000_0001, SLVERR, "OPLEN upper bits");
    read_expect(ADDR_OPLEN, 32'h2, 32'h7, "OPLEN after refused writes");
    write_expect(ADDR_EXPLEN, 32'd4096, OKAY, "EXPLEN 4096");
    read_expect(ADDR_EXPLEN, 32'd4096, 32'h1FFF, "EXPLEN 4096");
    write_expect(ADDR_EXPLEN, 32'd1234, OKAY, "EXPLEN 1234");
    write_expect(ADDR_EXPLEN, 32'd0, SLVERR, "EXPLEN 0");
    write_expect(ADDR_EXPLEN, 32'd4097, SLVERR, "EXPLEN 4097");
    write_expect(ADDR_EXPLEN, 32'd8191, SLVERR, "EXPLEN 8191");
    write_expect(ADDR_EXPLEN, 32'h0001_0001, SLVERR, "EXPLEN upper bits");
    read_expect(ADDR_EXPLEN, 32'd1234, 32'h1FFF, "EXPLEN after refused writes");
    write_expect(ADDR_EXPLEN, 32'd1, OKAY, "EXPLEN 1");
    read_expect(ADDR_EXPLEN, 32'd1, 32'h1FFF, "EXPLEN 1");

    // Read-write, read-only and write-only registers
    for (int i = 0; i < 4; i++) begin
      write_expect(ADDR_IRQ_ENABLE, 32'h5 << (i % 2), OKAY, "IRQ_ENABLE");
      read_expect(ADDR_IRQ_ENABLE, 32'h5 << (i % 2), 32'hF, "IRQ_ENABLE");
    end
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE");
    write_expect(ADDR_INJECT, 32'h7FFF_FFFE, OKAY, "INJECT");
    read_expect(ADDR_INJECT, 32'h7FFF_FFFE, 32'h7FFF_FFFF, "INJECT");
    write_expect(ADDR_INJECT, 32'h2AAA_AAAA, OKAY, "INJECT");
    read_expect(ADDR_INJECT, 32'h2AAA_AAAA, 32'h7FFF_FFFF, "INJECT");
    write_expect(ADDR_INJECT, 32'h0, OKAY, "INJECT");
    write_expect(ADDR_INJECT_MUL, 32'h3FFF, OKAY, "INJECT_MUL");
    read_expect(ADDR_INJECT_MUL, 32'h3FFF, 32'h3FFF, "INJECT_MUL");
    write_expect(ADDR_INJECT_MUL, 32'h1555, OKAY, "INJECT_MUL");
    read_expect(ADDR_INJECT_MUL, 32'h1555, 32'h3FFF, "INJECT_MUL");
    write_expect(ADDR_INJECT_MUL, 32'h0, OKAY, "INJECT_MUL");
    write_expect(ADDR_ID, 32'h0, OKAY, "ID is read-only");
    write_expect(ADDR_CONFIG, 32'h0, OKAY, "CONFIG is read-only");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, OKAY, "STATUS is read-only");
    write_expect(ADDR_CYCLES, 32'h1234_5678, OKAY, "CYCLES is read-only");
    write_expect(ADDR_REPLAYS, 32'hFF, OKAY, "REPLAYS is read-only");
    write_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL with START 0");
    write_expect(ADDR_CTRL, 32'hFFFF_FFFE, OKAY, "CTRL with START 0");
    write_expect(ADDR_OPLEN, 32'h1, OKAY, "OPLEN");
    check_reset_values("after read-only writes", 1'b1);

    // No job without START
    op_data = 32'h1234_5678;
    op_valid = 1'b1;
    core_wait(40);
    if (op_accepted != 0 || seen_op_ready)
      report("operand beat taken with no job started");
    op_valid = 1'b0;

    // Write orders and response back-pressure
    axi_write(ADDR_IRQ_ENABLE, 32'h3, response, 3, 0, 0);
    if (response !== OKAY)
      report("write with the address first refused");
    read_expect(ADDR_IRQ_ENABLE, 32'h3, 32'hF, "address before data");
    axi_write(ADDR_IRQ_ENABLE, 32'hC, response, 0, 4, 2);
    if (response !== OKAY)
      report("write with the data first refused");
    read_expect(ADDR_IRQ_ENABLE, 32'hC, 32'hF, "data before address");
    axi_write(ADDR_IRQ_ENABLE, 32'h9, response, 1, 1, 5);
    if (response !== OKAY)
      report("write with late response taken refused");
    axi_read(ADDR_IRQ_ENABLE, value, response, 2, 6);
    if (response !== OKAY || value[3:0] !== 4'h9)
      report($sformatf("read with late data taken: %h %b", value, response));
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE");
    host_collisions();
    axi_overlap();

    // Stream back-pressure with an extra operand beat offered
    job_defaults();
    job_gap_percent = 35;
    job_ready_percent = 55;
    job_first_stall = 700;
    job_stall_beat = 11;
    job_stall_cycles = 300;
    job_extra_operand = 1'b1;
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DONE, OKAY, "IRQ_ENABLE");
    run_job("exp1024_b", "exp1024_b back-pressure");
    job_defaults();

    // START while busy, and new lengths while busy
    busy_job();

    // Exponent bits at and above E in the last exponent beat
    job_defaults();
    job_exponent_junk = 1'b1;
    run_job("small1024_e1", "small1024_e1 with exponent bits above E set");
    job_defaults();

    // Even modulus: W1C of single bits and irq enables
    run_job("even1024");
    for (int enable = 0; enable < 16; enable++) begin
      write_expect(ADDR_IRQ_ENABLE, enable, OKAY, "IRQ_ENABLE");
      check_irq($sformatf("IRQ_ENABLE %h", enable));
    end
    write_expect(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS write 0");
    read_expect(ADDR_IRQ_STATUS, 32'h5, 32'hF, "IRQ_STATUS write 0");
    write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_ERROR, OKAY, "IRQ_STATUS clear ERROR");
    read_expect(ADDR_IRQ_STATUS, 32'h1, 32'hF, "IRQ_STATUS clear ERROR");
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_ERROR, OKAY, "IRQ_ENABLE");
    check_irq("ERROR cleared");
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DONE, OKAY, "IRQ_ENABLE");
    check_irq("DONE pending");
    write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_DONE, OKAY, "IRQ_STATUS clear DONE");
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS clear DONE");
    check_irq("all cleared");
    read_status(status, "STATUS after W1C");
    if (status[5:0] !== 6'b001010)
      report($sformatf("STATUS %h changed by IRQ_STATUS writes", status));

    // W1C against a new DONE event
    clear_against_done();
  endtask

  // Wait a bounded number of cfg cycles for a response or read address handshake
  localparam int UNTIL_B = 0;
  localparam int UNTIL_AR = 1;
  localparam int UNTIL_R = 2;

  task automatic cfg_until(input int which, input string what);
    for (int i = 0; i < 40; i++) begin
      cfg_tick();
      if ((which == UNTIL_B && b_taken) || (which == UNTIL_AR && ar_taken) || (which == UNTIL_R && r_taken))
        return;
    end
    abandon($sformatf("watchdog: %s", what));
  endtask

  // A second write or read waits until the first response has been taken
  task automatic axi_overlap();
    logic [31:0] value;
    bit address_done;
    bit data_done;

    // Leave the response of a first write waiting
    cfg_tick();
    s_axi_awaddr = ADDR_IRQ_ENABLE;
    s_axi_wdata = 32'h6;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    for (int i = 0; i < 40 && !(address_done && data_done); i++) begin
      cfg_tick();
      if (aw_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    while (!s_axi_bvalid)
      cfg_tick();

    // Offer a second write while the first response waits
    s_axi_wdata = 32'h9;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int i = 0; i < 6; i++) begin
      cfg_tick();
      if (aw_taken || w_taken)
        report("second write taken while the first response was pending");
    end

    // Take the first response, then the second write completes
    s_axi_bready = 1'b1;
    cfg_tick();
    if (!b_taken || taken_bresp !== OKAY)
      report($sformatf("first write response %b, taken %b", taken_bresp, b_taken));
    s_axi_bready = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    for (int i = 0; i < 40 && !(address_done && data_done); i++) begin
      if (aw_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (!(address_done && data_done))
        cfg_tick();
    end
    s_axi_bready = 1'b1;
    cfg_until(UNTIL_B, "second write response");
    s_axi_bready = 1'b0;
    read_expect(ADDR_IRQ_ENABLE, 32'h9, 32'hF, "second write after the first response");

    // Leave the data of a first read waiting and offer a second read
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    cfg_until(UNTIL_AR, "first read address");
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid)
      cfg_tick();
    s_axi_araddr = ADDR_IRQ_ENABLE;
    s_axi_arvalid = 1'b1;
    for (int i = 0; i < 6; i++) begin
      cfg_tick();
      if (ar_taken)
        report("second read taken while the first read data were pending");
    end
    s_axi_rready = 1'b1;
    cfg_tick();
    if (!r_taken || taken_rdata !== ID_VALUE)
      report($sformatf("first read returned %h, taken %b", taken_rdata, r_taken));
    s_axi_rready = 1'b0;
    if (!ar_taken)
      cfg_until(UNTIL_AR, "second read address");
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    cfg_until(UNTIL_R, "second read data");
    s_axi_rready = 1'b0;
    if (taken_rdata[3:0] !== 4'h9)
      report($sformatf("second read returned %h, expected 9", taken_rdata));
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE");
  endtask

  // Reads and writes of one register in the same cycle
  task automatic host_collisions();
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] old_value;
    logic [31:0] written;
    longint read_edge;
    longint apply_edge;
    bit same_edge_seen;
    same_edge_seen = 1'b0;
    old_value = 32'h2;
    write_expect(ADDR_OPLEN, old_value, OKAY, "collision setup");
    for (int offset = 0; offset < 6; offset++) begin
      written = old_value == 32'h2 ? 32'h3 : 32'h2;
      cfg_tick();
      post_write(ADDR_OPLEN, written);
      post_read(ADDR_OPLEN, offset);
      wait_write(response);
      wait_read(value, read_response);
      read_edge = ar_taken_edge;
      apply_edge = bvalid_rise_edge;
      if (response !== OKAY || read_response !== OKAY)
        report($sformatf("collision offset %0d: responses %b and %b", offset, response, read_response));

      // The write takes effect at the edge that raises bvalid
      if (read_edge < apply_edge && value[2:0] !== old_value[2:0])
        report($sformatf("collision offset %0d: read at cfg edge %0d, write applied at %0d, read %h, expected the old %h",
                         offset, read_edge, apply_edge - 1, value, old_value));
      if (read_edge >= apply_edge && value[2:0] !== written[2:0])
        report($sformatf("collision offset %0d: read at cfg edge %0d after the write applied at %0d, read %h, expected %h",
                         offset, read_edge, apply_edge - 1, value, written));
      if (read_edge == apply_edge - 1)
        same_edge_seen = 1'b1;
      if (offset == 0 && value[2:0] !== old_value[2:0])
        report($sformatf("read together with a write returned %h, expected the old %h", value, old_value));
      $display("collision: read at cfg edge %0d, write applied at %0d, read %h after writing %h over %h", read_edge,
               apply_edge - 1, value[2:0], written[2:0], old_value[2:0]);
      read_expect(ADDR_OPLEN, written, 32'h7, "after collision");
      old_value = written;
    end
    if (!same_edge_seen)
      report("no read met the edge at which a write took effect");

    // Different registers in the same cycle
    cfg_tick();
    post_write(ADDR_EXPLEN, 32'd77);
    post_read(ADDR_OPLEN);
    wait_write(response);
    wait_read(value, read_response);
    if (response !== OKAY || read_response !== OKAY || value[2:0] !== old_value[2:0])
      report($sformatf("write EXPLEN with read OPLEN: %b %b %h", response, read_response, value));
    read_expect(ADDR_EXPLEN, 32'd77, 32'h1FFF, "EXPLEN after a parallel read");
    write_expect(ADDR_OPLEN, 32'h1, OKAY, "collision cleanup");
    write_expect(ADDR_EXPLEN, 32'h1, OKAY, "collision cleanup");
  endtask

  // START while busy and length writes during a job
  task automatic busy_job();
    logic [1:0] response;
    logic [31:0] status;
    string label;
    label = "small1024_e1 busy";
    job_defaults();
    configure_job("small1024_e1");
    open_job();
    set_deadline(3 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
    post_feed();
    post_collect();
    start_job(label);
    wait (result_armed || job_stop);
    core_tick();
    core_wait(500);
    axi_write(ADDR_CTRL, 32'h1, response);
    if (response !== SLVERR)
      report($sformatf("%s: START while busy answered %b", label, response));
    write_expect(ADDR_OPLEN, 32'h4, OKAY, "OPLEN while busy");
    write_expect(ADDR_EXPLEN, 32'd4096, OKAY, "EXPLEN while busy");
    read_expect(ADDR_OPLEN, 32'h4, 32'h7, "OPLEN while busy");
    read_status(status, label);
    if (!status[STATUS_BUSY])
      report($sformatf("%s: STATUS %h during compute", label, status));
    wait_streams();
    check_job(label);
    read_expect(ADDR_EXPLEN, 32'd4096, 32'h1FFF, "EXPLEN after the busy job");
    deadline_edge = 0;
  endtask

  // Run a small job up to its last beat and leave that beat waiting
  task automatic job_to_last_beat(input string label);
    job_defaults();
    job_hold_before_last = 1'b1;
    configure_job("small1024_e1");
    open_job();
    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
    post_feed();
    post_collect();
    start_job(label);
    wait_streams();
    while (!seen_res_valid)
      core_tick();
    job_hold_before_last = 1'b0;
  endtask

  // Compare the result beats of a small job checked by hand
  task automatic compare_beats(input string label);
    result_window = 1'b0;
    if (result_count != case_res_beats)
      report($sformatf("%s: %0d result beats, expected %0d", label, result_count, case_res_beats));
    for (int i = 0; i < case_res_beats && i < result_count; i++)
      if (result_beats[i] !== case_result(i))
        report($sformatf("%s: result beat %0d is %h, expected %h", label, i, result_beats[i], case_result(i)));
  endtask

  // Clear DONE in the cycle of a new DONE event
  task automatic clear_against_done();
    logic [1:0] response;
    logic [31:0] pending;
    bit same_edge_seen;
    longint apply_edge;
    longint event_edge;
    string label;
    same_edge_seen = 1'b0;
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DONE, OKAY, "IRQ_ENABLE");
    for (int offset = -5; offset <= 5; offset++) begin
      label = $sformatf("W1C DONE offset %0d", offset);
      job_to_last_beat(label);
      cfg_tick();
      irq_rise_edge = 0;
      post_last_beat(offset < 0 ? -offset : 0);
      core_wait(offset > 0 ? offset : 0);
      axi_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_DONE, response);
      apply_edge = bvalid_rise_edge;
      wait_last_beat();
      cfg_wait(8);
      event_edge = irq_rise_edge;
      read_register(ADDR_IRQ_STATUS, pending, label);

      // The clear wins only at a later edge than the event
      if (event_edge == 0)
        report($sformatf("%s: irq never rose for DONE", label));
      else if (pending[IRQ_DONE] !== (apply_edge <= event_edge))
        report($sformatf("%s: W1C applied at cfg edge %0d, DONE set at %0d, IRQ_STATUS %h", label, apply_edge - 1,
                         event_edge - 1, pending));
      if (apply_edge == event_edge)
        same_edge_seen = 1'b1;
      $display("%s: W1C applied at cfg edge %0d, DONE event at %0d, DONE %b", label, apply_edge - 1, event_edge - 1,
               pending[IRQ_DONE]);
      if (pending[IRQ_DONE])
        write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_DONE, OKAY, label);
      compare_beats(label);
      deadline_edge = 0;
      stop_on_error();
    end
    if (!same_edge_seen)
      report("no W1C of DONE met the DONE event in the same cycle");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE");
  endtask

  // Pulse the cfg reset for a number of cfg edges
  task automatic cfg_reset_pulse(input int length);
    cfg_rst_n = 1'b0;
    cfg_wait(length);
    cfg_rst_n = 1'b1;
  endtask

  // Read STATUS while the engine goes through reset
  task automatic watch_engine_reset(output bit seen);
    logic [31:0] status;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      read_status(status, "during core reset");
      if (status[STATUS_ENGINE_RESET])
        seen = 1'b1;
      else if (seen)
        break;
    end
  endtask

  // Check the registers after a job was aborted
  task automatic check_aborted(input string label);
    logic [31:0] status;
    logic [31:0] pending;
    cfg_wait(8);
    read_status(status, label);
    if (status[5:0] !== (6'h1 << STATUS_ABORTED))
      report($sformatf("%s: STATUS %h after the abort, expected ABORTED only", label, status));
    read_register(ADDR_IRQ_STATUS, pending, label);
    if (pending[3:0] !== (4'h1 << IRQ_ABORTED))
      report($sformatf("%s: IRQ_STATUS %h after the abort, expected ABORTED only", label, pending));
    read_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, {label, ": CYCLES cleared"});
    read_expect(ADDR_REPLAYS, 32'h0, 32'h0000_00FF, {label, ": REPLAYS cleared"});
    check_irq(label);
  endtask

  // START, retried while the engine still leaves reset
  task automatic start_after_reset(input string label, input longint release_edge);
    logic [1:0] response;
    for (int attempt = 0; attempt < 12; attempt++) begin
      axi_write(ADDR_CTRL, 32'h1, response);
      if (response === OKAY) begin
        job_started = 1'b1;
        return;
      end
      if (response !== SLVERR || cfg_edge > release_edge + 12)
        report($sformatf("%s: START answered %b %0d cfg cycles after the core reset ended", label, response,
                         cfg_edge - release_edge));
    end
    abandon($sformatf("%s: START refused after the core reset", label));
  endtask

  // A job begun in the first cycle after a core reset ends
  task automatic job_after_core_reset(input string label);
    longint release_edge;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] response;
    release_edge = cfg_edge;
    open_job();
    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
    post_feed();
    post_collect();
    read_request_expected = ID_VALUE;
    read_request_mask = 32'hFFFF_FFFF;
    read_request_label = {label, ": ID"};
    post_read(ADDR_ID);
    start_after_reset(label, release_edge);
    wait_read(value, response);
    read_status(status, {label, ": STATUS"});
    wait_streams();
    check_job(label);
    deadline_edge = 0;
  endtask

  // Core reset in one phase of a job
  task automatic core_reset_in_job(input int phase);
    string label;
    bit seen;
    int beats;
    string phases [3];
    phases = '{"operand load", "compute", "result stream"};
    label = $sformatf("core reset during %s", phases[phase]);
    job_defaults();
    job_ready_percent = phase == 2 ? 60 : 100;
    configure_job("small1024_e1");
    open_job();
    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
    post_feed();
    if (phase == 2)
      post_collect();
    else
      res_ready = 1'b1;
    start_job(label);
    case (phase)
      0: begin
        beats = $urandom_range(1, case_op_beats - 8);
        wait_operands(beats);
        core_tick();
        core_wait($urandom_range(0, 3));
      end
      1: begin
        wait (result_armed);
        core_tick();
        core_wait($urandom_range(4, specified_cycles(case_oplen, case_explen, 0) - 40));
      end
      default: begin
        beats = $urandom_range(1, case_res_beats - 2);
        wait_results(beats);
        core_tick();
        core_wait($urandom_range(0, 5));
      end
    endcase
    $display("%s: core reset at core cycle %0d after %0d operand and %0d result beats", label, core_edge, op_accepted,
             result_count);
    post_core_reset(0, 8);
    watch_engine_reset(seen);
    wait_core_reset();
    if (!seen)
      report($sformatf("%s: STATUS never showed ENGINE_RESET", label));
    core_wait(40);
    job_stop = 1'b1;
    wait_streams();
    res_ready = 1'b0;
    for (int i = 0; i < result_count && i < case_res_beats; i++)
      if (result_beats[i] !== case_result(i))
        report($sformatf("%s: result beat %0d is %h, expected %h", label, i, result_beats[i], case_result(i)));
    if (phase == 0 && op_accepted >= case_op_beats)
      report($sformatf("%s: all operand beats taken despite the reset", label));
    write_expect(ADDR_IRQ_ENABLE, 32'h1 << IRQ_ABORTED, OKAY, label);
    check_aborted(label);
    write_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_ABORTED, OKAY, label);
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, {label, ": ABORTED cleared"});
    check_irq({label, ": ABORTED cleared"});
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY, label);
    deadline_edge = 0;
    stop_on_error();

    // Begin a new job in the first cycle after a second reset
    job_defaults();
    write_expect(ADDR_IRQ_STATUS, 32'hF, OKAY, label);
    post_core_reset(0, 8);
    wait_core_reset();
    job_after_core_reset({label, ", next job"});
  endtask

  // Cfg reset in one phase of a job
  task automatic cfg_reset_in_job(input int phase);
    string label;
    int beats;
    logic [31:0] status;
    string phases [3];
    phases = '{"operand load", "compute", "result stream"};
    label = $sformatf("cfg reset during %s", phases[phase]);
    job_defaults();
    configure_job("fault1024");

    // Hold the result stream across the reset so that the job ends after it
    beats = $urandom_range(1, case_res_beats - 2);
    if (phase == 2) begin
      job_ready_percent = 70;
      job_stall_beat = beats;
      job_stall_cycles = 150;
    end

    // Raise irq and fill registers that the reset must clear
    write_expect(ADDR_IRQ_ENABLE, 32'hF, OKAY, label);
    write_expect(ADDR_INJECT, 32'h0ABC_DEF0, OKAY, label);
    open_job();
    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
    post_feed();
    post_collect();
    start_job(label);
    case (phase)
      0: begin
        beats = $urandom_range(1, case_op_beats - 2);
        wait_operands(beats);
        core_tick();
      end
      1: begin
        wait (result_armed);
        core_tick();
        core_wait($urandom_range(4, specified_cycles(case_oplen, case_explen, 0) - 200));
      end
      default: begin
        wait_results(beats);
        core_tick();
      end
    endcase
    core_wait($urandom_range(0, 3));
    $display("%s: cfg reset at core cycle %0d after %0d operand and %0d result beats", label, core_edge, op_accepted,
             result_count);
    cfg_reset_pulse(4);

    // Read in the first cycle after the reset
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {label, ": ID"});
    read_status(status, label);
    if (status[5:0] !== (6'h1 << STATUS_BUSY))
      report($sformatf("%s: STATUS %h after the cfg reset, expected BUSY", label, status));
    read_expect(ADDR_OPLEN, 32'h1, 32'h7, label);
    read_expect(ADDR_EXPLEN, 32'h1, 32'h1FFF, label);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hF, label);
    read_expect(ADDR_INJECT, 32'h0, 32'h7FFF_FFFF, label);
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, label);
    if (seen_irq !== 1'b0)
      report($sformatf("%s: irq high after the cfg reset", label));
    wait_streams();
    check_job(label);
    deadline_edge = 0;
  endtask

  // Both resets together, then the reset values or a job at once
  task automatic both_resets_in_job(input bit job_at_once);
    string label;
    logic [31:0] status;
    label = pick(job_at_once, "both resets, then a job", "both resets, then the reset values");
    job_defaults();
    configure_job("fault1024");
    write_expect(ADDR_IRQ_ENABLE, 32'hF, OKAY, label);
    write_expect(ADDR_INJECT, 32'h0123_4560, OKAY, label);
    open_job();
    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
    post_feed();
    res_ready = 1'b1;
    start_job(label);
    wait (result_armed);
    cfg_tick();
    cfg_wait($urandom_range(2, specified_cycles(case_oplen, case_explen, 0) / 2 - 100));
    $display("%s: both resets at core cycle %0d", label, core_edge);
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_wait(3);
    operands_open = 1'b0;
    result_window = 1'b0;
    core_wait(5);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    job_stop = 1'b1;
    wait_streams();
    res_ready = 1'b0;
    deadline_edge = 0;

    // Start a job with the reset lengths, those of small1024_e1, in the first cycle
    if (job_at_once) begin
      job_defaults();
      load_case("small1024_e1");
      job_after_core_reset({label, ", next job"});
      return;
    end

    // Every register is at its reset value once the engine has left reset
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {label, ": ID"});
    for (int i = 0; i < 8; i++) begin
      read_status(status, label);
      if (!status[STATUS_ENGINE_RESET])
        break;
    end
    check_reset_values(label, 1'b1);
    stop_on_error();
  endtask

  // Core reset at each core offset around a START
  task automatic core_reset_across_start();
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] pending;
    longint start_edge;
    string label;
    int first;
    first = -10 - int'($urandom_range(0, 1));
    job_defaults();
    configure_job("small1024_e1");
    for (int offset = first; offset <= 14; offset++) begin
      label = $sformatf("core reset %0d core cycles after START", offset);
      write_expect(ADDR_IRQ_STATUS, 32'hF, OKAY, label);
      open_job();
      operands_open = 1'b0;
      result_window = 1'b0;
      set_deadline(4000, label);
      post_core_reset(offset > 0 ? offset : 0, 8);
      core_wait(offset < 0 ? -offset : 0);
      axi_write(ADDR_CTRL, 32'h1, response);
      start_edge = write_taken_core_edge;
      wait_core_reset();
      cfg_wait(10);
      read_status(status, label);
      read_register(ADDR_IRQ_STATUS, pending, label);

      // A START met in the reset window is refused
      if (start_edge >= core_reset_edge + 3 && start_edge <= core_reset_edge + 7 && response !== SLVERR)
        report($sformatf("%s: START taken at core edge %0d inside the reset from %0d answered %b", label, start_edge,
                         core_reset_edge, response));
      if (response === SLVERR) begin
        if (status[STATUS_BUSY] || pending[IRQ_ABORTED])
          report($sformatf("%s: refused START left STATUS %h IRQ_STATUS %h", label, status, pending));
      end
      else if (response === OKAY) begin
        if (status[STATUS_BUSY]) begin
          if (start_edge < core_reset_edge + 8)
            report($sformatf("%s: START at core edge %0d survived the reset from %0d", label, start_edge, core_reset_edge));
          operands_open = 1'b1;
          result_window = 1'b1;
          job_started = 1'b1;
          post_feed();
          post_collect();
          wait_streams();
          check_job({label, ", accepted job"});
        end
        else if (!status[STATUS_ABORTED] || !pending[IRQ_ABORTED]) begin
          report($sformatf("%s: accepted START then reset left STATUS %h IRQ_STATUS %h", label, status, pending));
        end
      end
      else begin
        report($sformatf("%s: START answered %b", label, response));
      end
      $display("%s: START at core edge %0d of the reset, %s", label, start_edge - core_reset_edge,
               pick(response === OKAY, "OKAY", "SLVERR"));
      deadline_edge = 0;
      stop_on_error();
    end

    // START well inside the reset
    cfg_tick();
    post_core_reset(0, 8);
    core_wait(4);
    axi_write(ADDR_CTRL, 32'h1, response);
    if (response !== SLVERR)
      report($sformatf("START during a core reset answered %b", response));
    wait_core_reset();
    cfg_wait(10);
    write_expect(ADDR_IRQ_STATUS, 32'hF, OKAY, "START sweep");
    post_core_reset(0, 8);
    wait_core_reset();
    job_after_core_reset("job after the START sweep");
  endtask

  // Cfg reset at each core offset around the DONE event
  task automatic cfg_reset_across_done();
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] value;
    longint reset_edge;
    longint release_edge;
    string label;
    int first;
    first = -16 + int'($urandom_range(0, 1));
    for (int offset = first; offset <= 8; offset = offset + 1 + (offset < -8 ? 1 : 0)) begin
      label = $sformatf("cfg reset %0d core cycles after DONE", offset);
      job_to_last_beat(label);
      post_last_beat(offset < 0 ? -offset : 0);
      core_wait(offset > 0 ? offset : 0);
      reset_edge = core_edge + 1;
      cfg_reset_pulse(4);
      release_edge = core_edge + 1;
      read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {label, ": ID"});
      wait_last_beat();
      cfg_wait(6);
      compare_beats(label);
      read_status(status, label);
      read_register(ADDR_IRQ_STATUS, pending, label);

      // DONE is kept when the registers left reset before the event and lost when the reset came after it
      if (status[STATUS_BUSY] || status[STATUS_DONE] !== pending[IRQ_DONE] || pending[3:1] !== 3'b000)
        report($sformatf("%s: STATUS %h IRQ_STATUS %h", label, status, pending));
      if (release_edge + 6 <= last_beat_edge && !status[STATUS_DONE])
        report($sformatf("%s: DONE lost though the reset ended at core edge %0d before the last beat at %0d", label,
                         release_edge, last_beat_edge));
      if (reset_edge >= last_beat_edge + 6 && status[STATUS_DONE])
        report($sformatf("%s: DONE survived a reset at core edge %0d after the last beat at %0d", label, reset_edge,
                         last_beat_edge));
      read_expect(ADDR_OPLEN, 32'h1, 32'h7, label);
      read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hF, label);
      read_register(ADDR_CYCLES, value, label);
      if (value != specified_cycles(case_oplen, case_explen, 0))
        report($sformatf("%s: CYCLES %0d after a cfg reset, expected %0d", label, value,
                         specified_cycles(case_oplen, case_explen, 0)));
      $display("%s: DONE %b", label, status[STATUS_DONE]);
      deadline_edge = 0;
      stop_on_error();
    end
  endtask

  // Cfg reset at each core offset around a START, whose acceptance crosses back to cfg
  task automatic cfg_reset_across_start();
    logic [1:0] response;
    logic [31:0] status;
    string label;
    job_defaults();
    load_case("small1024_e1");
    for (int offset = 0; offset <= 8; offset++) begin
      label = $sformatf("cfg reset %0d core cycles after START", offset);
      write_expect(ADDR_OPLEN, 32'h1, OKAY, label);
      write_expect(ADDR_EXPLEN, 32'h1, OKAY, label);
      open_job();
      operands_open = 1'b0;
      result_window = 1'b0;
      set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
      cfg_tick();
      post_write(ADDR_CTRL, 32'h1);
      core_wait(offset);
      cfg_reset_pulse(4);
      wait_write(response);
      read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {label, ": ID"});
      cfg_wait(6);
      read_status(status, label);

      // The job runs if the engine took the START before the reset, and then it ends normally
      if (!write_aborted && response !== OKAY)
        report($sformatf("%s: START answered %b", label, response));
      if (!write_aborted && !status[STATUS_BUSY])
        report($sformatf("%s: START answered OKAY but STATUS %h shows no job", label, status));
      $display("%s: %s, %s", label, pick(write_aborted, "response lost in the reset", "OKAY"),
               pick(status[STATUS_BUSY], "job running", "no job"));
      if (status[STATUS_BUSY]) begin
        operands_open = 1'b1;
        result_window = 1'b1;
        job_started = 1'b1;
        write_expect(ADDR_IRQ_STATUS, 32'hF, OKAY, label);
        post_feed();
        post_collect();
        wait_streams();
        check_job({label, ", accepted job"});
      end
      else begin
        op_data = 32'h0BAD_0BAD;
        op_valid = 1'b1;
        core_wait(24);
        op_valid = 1'b0;
      end
      deadline_edge = 0;
      stop_on_error();
    end
  endtask

  // Resets with test_mode high, where each pin resets its registers at the first edge without the synchroniser
  task automatic resets_in_test_mode();
    string label;
    bit ready_before;
    label = "core reset with test_mode high";
    job_defaults();
    configure_job("small1024_e1");
    open_job();
    set_deadline(2 * specified_cycles(case_oplen, case_explen, 1) + 20000, label);
    post_feed();
    start_job(label);
    wait_operands($urandom_range(1, case_op_beats - 8));
    core_tick();
    test_mode = 1'b1;
    core_tick();
    core_rst_n = 1'b0;
    core_tick();
    ready_before = seen_op_ready;
    operands_open = 1'b0;
    result_window = 1'b0;
    core_tick();
    if (!ready_before || seen_op_ready !== 1'b0)
      report($sformatf("%s: op_ready %b at the edge the pin fell and %b at the next, expected 1 then 0", label, ready_before,
                       seen_op_ready));
    core_wait(6);
    core_rst_n = 1'b1;
    core_wait(4);
    test_mode = 1'b0;
    core_wait(40);
    job_stop = 1'b1;
    wait_streams();
    check_aborted(label);
    deadline_edge = 0;

    // Reset the registers with test_mode high
    label = "cfg reset with test_mode high";
    write_expect(ADDR_OPLEN, 32'h3, OKAY, label);
    cfg_tick();
    test_mode = 1'b1;
    cfg_tick();
    ready_before = s_axi_arready;
    cfg_rst_n = 1'b0;
    cfg_tick();
    if (!ready_before || s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
      report($sformatf("%s: arready %b before the pin fell, ready outputs %b%b%b one edge later, expected 1 then 000", label,
                       ready_before, s_axi_awready, s_axi_wready, s_axi_arready));
    cfg_wait(3);
    cfg_rst_n = 1'b1;
    cfg_wait(4);
    test_mode = 1'b0;
    read_expect(ADDR_OPLEN, 32'h1, 32'h7, label);
    stop_on_error();
  endtask

  // Resets alone and together, in mid-traffic and around crossings
  task automatic test_resets();
    for (int phase = 0; phase < 3; phase++)
      core_reset_in_job(phase);
    for (int phase = 0; phase < 3; phase++)
      cfg_reset_in_job(phase);
    for (int at_once = 0; at_once < 2; at_once++)
      both_resets_in_job(at_once != 0);
    resets_in_test_mode();
    core_reset_across_start();
    cfg_reset_across_start();
    cfg_reset_across_done();
  endtask

  // Main sequence
  initial begin : main
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    run_limit = 4_000_000;

    // Hold both resets, then release them
    core_tick();
    cfg_tick();
    cfg_wait(8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_wait(4);
    checks_on = 1'b1;
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_register(ADDR_CONFIG, value, "CONFIG");
    elements = int'(value[3:0]);
    $display("CONFIG %h: %0d elements", value, elements);
    if (elements < 3 || elements > 5 || value[7:4] != 4'h4)
      abandon($sformatf("CONFIG %h out of range", value));
    if (scan_out !== 8'h00)
      report($sformatf("scan_out %h in functional mode", scan_out));
    job_defaults();

    // Hand over to the test's own process
    case (test_name)
      "workload": test_selected = 1;
      "mul2048": test_selected = 2;
      "lengths": test_selected = 3;
      "faults": test_selected = 4;
      "resets": test_selected = 5;
      "host": test_selected = 6;
      "case": test_selected = 7;
      default: abandon($sformatf("unknown test %s", test_name));
    endcase
    wait (test_finished);

    cfg_wait(4);
    if (scan_out !== 8'h00)
      report($sformatf("scan_out %h in functional mode", scan_out));
    close_run();
  end

  // Run each test in a process of its own, which keeps each compiled process small
  initial begin : workload_test
    wait (test_selected != 0);
    if (test_selected == 1) begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : mul2048_test
    wait (test_selected != 0);
    if (test_selected == 2) begin
      test_mul2048();
      test_finished = 1'b1;
    end
  end

  initial begin : lengths_test
    wait (test_selected != 0);
    if (test_selected == 3) begin
      test_lengths();
      test_finished = 1'b1;
    end
  end

  initial begin : faults_test
    wait (test_selected != 0);
    if (test_selected == 4) begin
      test_faults();
      test_finished = 1'b1;
    end
  end

  initial begin : resets_test
    wait (test_selected != 0);
    if (test_selected == 5) begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  // Run one named case, for a case file under study
  initial begin : case_test
    string name;
    wait (test_selected != 0);
    if (test_selected == 7) begin
      if (!$value$plusargs("case=%s", name))
        abandon("+test=case needs +case=NAME");
      run_job(name);
      test_finished = 1'b1;
    end
  end

  initial begin : host_test
    wait (test_selected != 0);
    if (test_selected == 6) begin
      test_host();
      test_finished = 1'b1;
    end
  end

endmodule
