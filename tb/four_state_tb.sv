// Four-state reset bench for the gate netlist

`timescale 1ns/10ps

module four_state_tb;

  localparam int HALF_PERIOD = 4;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 400;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int SHOWN_UNKNOWNS = 10;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h4A50_4B01;
  localparam logic [1:0] OKAY = 2'b00;

  // Inputs, all known from time zero
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'b0;
  logic [31:0] op_data = 32'b0;
  logic op_valid = 1'b0;
  logic res_ready = 1'b0;
  logic [7:0] s_axi_awaddr = 8'b0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'b0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = 8'b0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;

  // Outputs
  wire [7:0] scan_out;
  wire op_ready;
  wire [31:0] res_data;
  wire res_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire irq;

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

  // Clocks, cfg_clk rising with every second core_clk edge
  initial begin
    forever begin
      #HALF_PERIOD;
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #HALF_PERIOD;
      core_clk = 1'b0;
    end
  end

  // Control outputs in the middle of each core cycle
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int errors = 0;

  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns += 1;
      if (unknowns <= SHOWN_UNKNOWNS)
        $display("four_state: %0t: %s is %0b", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples += 1;
      expect_known("op_ready", op_ready);
      expect_known("res_valid", res_valid);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_bresp", s_axi_bresp);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_rresp", s_axi_rresp);
      expect_known("irq", irq);
      expect_known("scan_out", scan_out);
      if (res_valid === 1'b1)
        expect_known("res_data", res_data);
      if (s_axi_rvalid === 1'b1)
        expect_known("s_axi_rdata", s_axi_rdata);
    end
  end

  // Read one register over AXI4-Lite
  task automatic read_register(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge cfg_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited += 1;
    end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("four_state: no arready for address %h within %0d cfg cycles", address, HANDSHAKE_LIMIT);
      errors += 1;
    end
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited += 1;
    end while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    data = s_axi_rdata;
    response = s_axi_rresp;
    #1;
    s_axi_rready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("four_state: no rvalid for address %h within %0d cfg cycles", address, HANDSHAKE_LIMIT);
      errors += 1;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // Hold both resets with the flops unknown
    $timeformat(-9, 1, " ns", 0);
    $display("four_state: both resets low for %0d core cycles (%0d cfg cycles)", RESET_CYCLES, RESET_CYCLES / 2);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(HALF_PERIOD / 2);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at %0t, checking the control outputs every core cycle", $realtime);

    // Stay idle
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("four_state: %0d idle core cycles done, %0d samples, %0d unknown", IDLE_CYCLES, samples, unknowns);

    // Read ID and STATUS
    read_register(ADDR_ID, data, response);
    $display("four_state: ID reads %h, response %b", data, response);
    if (data !== ID_VALUE || response !== OKAY) begin
      $display("four_state: ID should read %h with response %b", ID_VALUE, OKAY);
      errors += 1;
    end
    read_register(ADDR_STATUS, data, response);
    $display("four_state: STATUS reads %h, response %b", data, response);
    if ($isunknown(data) || response !== OKAY) begin
      $display("four_state: STATUS should be known with response %b", OKAY);
      errors += 1;
    end
    repeat (16) @(posedge core_clk);

    // Report
    checking = 1'b0;
    $display("four_state: %0d samples of the control outputs, %0d unknown, %0d other errors", samples, unknowns, errors);
    if (samples == 0 || unknowns != 0 || errors != 0) begin
      $display("four_state: FAILED");
      $fatal(1);
    end
    $display("four_state: PASS");
    $finish;
  end

endmodule
