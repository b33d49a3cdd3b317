// Scan shift bench for the gate netlist

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD = 20;
  localparam int SHOWN_MISMATCHES = 5;

  // Shift controls
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;

  // Functional ports, held quiet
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
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_data(32'b0),
    .op_valid(1'b0),
    .op_ready(op_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .s_axi_awaddr(8'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(8'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .irq(irq)
  );

  // Chains from the netlist trace
  int length [CHAINS];
  int on_cfg [CHAINS];
  int longest;
  int flush_bits;
  int pattern_bits;
  bit pattern [CHAINS][$];

  // Results
  int shifts [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int full_errors;
  int gate_errors;

  // Stream into a chain: zero flush, one flush, random pattern, ones
  function automatic bit stream_bit(int chain, int index);
    if (index < flush_bits)
      return 1'b0;
    if (index < 2 * flush_bits)
      return 1'b1;
    if (index < 2 * flush_bits + pattern_bits)
      return pattern[chain][index - 2 * flush_bits];
    return 1'b1;
  endfunction

  function automatic string phase_name(int index);
    if (index < flush_bits)
      return "zero flush";
    if (index < 2 * flush_bits)
      return "one flush";
    if (index < 2 * flush_bits + pattern_bits)
      return "random pattern";
    return "one fill";
  endfunction

  // Compare one chain output before its clock edge, then drive its next bit
  task automatic shift_chain(int chain);
    int index;
    bit expected;
    index = shifts[chain] - length[chain];
    if (index >= 0) begin
      expected = stream_bit(chain, index);
      compared[chain] += 1;
      if (scan_out[chain] !== expected) begin
        mismatches[chain] += 1;
        if (mismatches[chain] <= SHOWN_MISMATCHES)
          $display("scan_shift: chain %0d shift %0d (%s bit %0d): scan_out %b, expected %b", chain, shifts[chain], phase_name(index), index, scan_out[chain], expected);
      end
    end
    scan_in[chain] = stream_bit(chain, shifts[chain]);
    shifts[chain] += 1;
  endtask

  // Run one core cycle, shifting the chains whose clock rises
  task automatic core_cycle(bit check);
    #(HALF_PERIOD / 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (check && (!on_cfg[chain] || !cfg_clk))
        shift_chain(chain);
    end
    #(HALF_PERIOD / 2);
    core_clk = 1'b1;
    cfg_clk = !cfg_clk;
    #HALF_PERIOD;
    core_clk = 1'b0;
  endtask

  initial begin
    int seed;
    int cycles;
    int needed;
    bit failed;

    // Read the chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || !$value$plusargs($sformatf("chain_on_cfg_%0d=%%d", chain), on_cfg[chain]))
        $fatal(1, "scan_shift: no length or clock given for chain %0d", chain);
      if (length[chain] <= 0)
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    flush_bits = longest + 16;
    pattern_bits = 2 * longest + 16;
    $display("scan_shift: longest chain %0d flops, flushes of %0d bits, random pattern of %0d bits, seed %0d", longest, flush_bits, pattern_bits, seed);

    // Draw a random pattern for each chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < pattern_bits; index++)
        pattern[chain].push_back(1'($urandom));
    end

    // Shift every stream through its chain
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      needed = (on_cfg[chain] ? 2 : 1) * (2 * flush_bits + pattern_bits + length[chain]) + 2;
      cycles = needed > cycles ? needed : cycles;
    end
    $display("scan_shift: shifting with test_mode 1 and scan_en 1 for %0d core cycles", cycles);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      core_cycle(1'b1);
      if (cycle % 1000 == 0)
        $display("scan_shift: core cycle %0d of %0d", cycle, cycles);
    end

    // Check the output gates with the chains full of ones
    full_errors = 0;
    gate_errors = 0;
    #(HALF_PERIOD / 2);
    if (scan_out !== 8'hFF) begin
      $display("scan_shift: scan_out %b with test_mode 1 and the chains full of ones, expected 11111111", scan_out);
      full_errors += 1;
    end
    test_mode = 1'b0;
    $display("scan_shift: test_mode 0");
    for (int cycle = 0; cycle < 4; cycle++) begin
      #1;
      if (scan_out !== 8'h00) begin
        $display("scan_shift: scan_out %b with test_mode 0, expected 00000000", scan_out);
        gate_errors += 1;
      end
      core_cycle(1'b0);
    end

    // Report each chain
    failed = full_errors != 0 || gate_errors != 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d on %s, %0d flops: %0d bits compared, %0d mismatches, %s", chain, on_cfg[chain] ? "cfg_clk" : "core_clk", length[chain], compared[chain], mismatches[chain], mismatches[chain] == 0 && compared[chain] > 0 ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed = 1'b1;
    end
    $display("scan_shift: scan_out all ones with test_mode 1 after the fill: %s", full_errors == 0 ? "pass" : "FAIL");
    $display("scan_shift: scan_out all zeros with test_mode 0: %s", gate_errors == 0 ? "pass" : "FAIL");
    if (failed)
      $fatal(1, "scan_shift: FAILED");
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
