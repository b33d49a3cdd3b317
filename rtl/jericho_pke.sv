// Jericho-PKE top

module jericho_pke #(
  parameter int NUM_ELEMENTS = 3
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] op_data,
  input  logic        op_valid,
  output logic        op_ready,

  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq
);

  localparam int TAG_WIDTH = 4;
  localparam int TAGS = 1 << TAG_WIDTH;
  localparam int ELEMENT_LATENCY = 5;

  // Resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic engine_out_of_reset;
  logic engine_in_reset;
  logic config_reset_n;
  logic core_check_enable;
  logic cfg_check_enable;

  // Register interface
  logic        start_request;
  logic [2:0]  job_oplen;
  logic [12:0] job_explen;
  logic [30:0] inject;
  logic [13:0] inject_multiply;
  logic        inject_write;
  logic        engine_busy;
  logic        start_accept;
  logic        job_done_event;
  logic        job_fault_event;
  logic        job_error_event;
  logic        inject_fired_event;
  logic [31:0] cycles;
  logic [7:0]  replays;

  // Job and load
  logic [8:0]  limb_count;
  logic [12:0] exponent_length;
  logic        load_start;
  logic        load_last_beat;
  logic [15:0] n0_prime;
  logic        modulus_even;

  logic        load_modulus_write;
  logic        load_operand_write;
  logic [7:0]  load_word_address;
  logic [47:0] load_word_data;
  logic        load_residue_write;
  logic [7:0]  load_residue_address;
  logic [47:0] load_residue_data;
  logic        load_exponent_write;
  logic [7:0]  load_exponent_address;
  logic [15:0] load_exponent_data;

  // Pass strobes
  logic                 pass_issue;
  logic [6:0]           pass_index;
  logic [TAG_WIDTH-1:0] pass_tag;
  logic [1:0]           pass_t_source;
  logic [1:0]           pass_b_source;
  logic                 pass_b_high;
  logic                 pass_a_ladder;
  logic                 pass_a_high;
  logic                 pass_inject;
  logic                 pass_bank;
  logic                 pass_last;
  logic                 pass_inject_subtract;
  logic                 pass_inject_borrow;

  logic [3:0]           inject_stream;
  logic [8:0]           inject_step;
  logic [5:0]           inject_bit;
  logic [2:0]           inject_element;
  logic                 head_fired;
  logic                 tail_fired;
  logic                 result_fired;

  // Copy strobes
  logic                 copy_recompute;
  logic                 copy_start;
  logic                 copy_full_rate;
  logic                 copy_source_bank;
  logic [1:0]           copy_destination;
  logic [TAG_WIDTH-1:0] copy_tag;
  logic                 copy_inject_t;
  logic                 copy_inject_n;
  logic                 copy_inject_borrow;
  logic [TAGS-1:0]      live_tags;
  logic [TAGS-1:0]      writable_tags;
  logic                 fault_seen;

  // Exponent reads
  logic                 exponent_read;
  logic [7:0]           exponent_address;
  logic [2:0]           exponent_field;
  logic [7:0]           residue_address;
  logic [TAG_WIDTH-1:0] exponent_tag;
  logic                 exponent_flip;
  logic [3:0]           exponent_flip_bit;
  logic                 exponent_valid;
  logic [15:0]          exponent_word;
  logic                 exponent_mismatch;
  logic [TAG_WIDTH-1:0] exponent_check_tag;

  // Checks
  logic [4:0]                             bank_mismatch;
  logic [4:0][TAG_WIDTH-1:0]              bank_tag;
  logic [NUM_ELEMENTS-1:0]                element_mismatch;
  logic [NUM_ELEMENTS-1:0][TAG_WIDTH-1:0] element_tag;
  logic                                   subtract_mismatch;
  logic [TAG_WIDTH-1:0]                   subtract_tag;
  logic                                   copy_mismatch;
  logic [TAG_WIDTH-1:0]                   copy_check_tag;

  // Result stream control
  logic                 preread_start;
  logic [TAG_WIDTH-1:0] preread_tag;
  logic                 preread_inject;
  logic                 stream_start;
  logic [TAG_WIDTH-1:0] stream_tag;
  logic                 stream_inject;
  logic                 release_first;
  logic                 zero_result;
  logic                 fault;
  logic                 first_beat;
  logic                 last_beat_accepted;
  logic                 stream_mismatch;

  // Head requests
  logic                 head_product_a_read;
  logic                 head_product_b_read;
  logic                 head_modulus_read;
  logic                 head_ladder_read;
  logic                 head_operand_read;
  logic [7:0]           head_product_address;
  logic [7:0]           head_modulus_address;
  logic [7:0]           head_ladder_address;
  logic [7:0]           head_operand_address;
  logic [TAG_WIDTH-1:0] head_product_tag;
  logic [TAG_WIDTH-1:0] head_modulus_tag;
  logic [TAG_WIDTH-1:0] head_ladder_tag;
  logic [TAG_WIDTH-1:0] head_operand_tag;
  logic                 head_product_flip;
  logic                 head_modulus_flip;
  logic                 head_ladder_flip;
  logic                 head_operand_flip;
  logic [5:0]           head_flip_bit;

  // Tail requests
  logic                 tail_product_a_read;
  logic                 tail_product_a_write;
  logic                 tail_product_b_read;
  logic                 tail_product_b_write;
  logic [7:0]           tail_product_a_address;
  logic [7:0]           tail_product_b_address;
  logic [TAG_WIDTH-1:0] tail_product_a_tag;
  logic [TAG_WIDTH-1:0] tail_product_b_tag;
  logic [47:0]          tail_product_write_data;
  logic                 tail_product_flip;
  logic                 tail_modulus_read;
  logic [7:0]           tail_modulus_address;
  logic                 tail_modulus_flip;
  logic [5:0]           tail_flip_bit;
  logic                 tail_ladder_write;
  logic                 tail_operand_write;
  logic [7:0]           tail_destination_address;
  logic [47:0]          tail_destination_data;

  // Result requests
  logic                 result_operand_read;
  logic [7:0]           result_operand_address;
  logic [TAG_WIDTH-1:0] result_operand_tag;
  logic                 result_operand_flip;
  logic [5:0]           result_flip_bit;

  // Port read data and checks
  logic [47:0] modulus_data;
  logic [47:0] ladder_data;
  logic [47:0] operand_data;
  logic [47:0] product_a_data;
  logic [47:0] product_b_data;

  // Macro pins
  logic        modulus_clk;
  logic        modulus_enable;
  logic        modulus_write;
  logic        modulus_read;
  logic [7:0]  modulus_address;
  logic [47:0] modulus_write_data;
  logic [47:0] modulus_read_data;
  logic        ladder_clk;
  logic        ladder_enable;
  logic        ladder_write;
  logic        ladder_read;
  logic [7:0]  ladder_address;
  logic [47:0] ladder_write_data;
  logic [47:0] ladder_read_data;
  logic        operand_clk;
  logic        operand_enable;
  logic        operand_write;
  logic        operand_read;
  logic [7:0]  operand_address;
  logic [47:0] operand_write_data;
  logic [47:0] operand_read_data;
  logic        product_a_clk;
  logic        product_a_enable;
  logic        product_a_write;
  logic        product_a_read;
  logic [7:0]  product_a_address;
  logic [47:0] product_a_write_data;
  logic [47:0] product_a_read_data;
  logic        product_b_clk;
  logic        product_b_enable;
  logic        product_b_write;
  logic        product_b_read;
  logic [7:0]  product_b_address;
  logic [47:0] product_b_write_data;
  logic [47:0] product_b_read_data;
  logic        exponent_clk;
  logic        exponent_enable;
  logic        exponent_write;
  logic        exponent_macro_read;
  logic [7:0]  exponent_macro_address;
  logic [15:0] exponent_write_data;
  logic [15:0] exponent_read_data;

  // Element chain
  logic [NUM_ELEMENTS:0]                  chain_valid;
  logic [NUM_ELEMENTS:0]                  chain_first;
  logic [NUM_ELEMENTS:0]                  chain_last;
  logic [NUM_ELEMENTS:0][TAG_WIDTH-1:0]   chain_tag;
  logic [NUM_ELEMENTS:0][15:0]            chain_t;
  logic [NUM_ELEMENTS:0][7:0]             chain_t_residue;
  logic [NUM_ELEMENTS:0][15:0]            chain_b;
  logic [NUM_ELEMENTS:0][7:0]             chain_b_residue;
  logic [NUM_ELEMENTS:0][15:0]            chain_n;
  logic [NUM_ELEMENTS:0][7:0]             chain_n_residue;
  logic [NUM_ELEMENTS-1:0]                a_load;
  logic [15:0]                            a_load_value;
  logic [7:0]                             a_load_residue;
  logic                                   a_load_bypass;
  logic [NUM_ELEMENTS-1:0]                element_inject;
  logic [4:0]                             element_inject_bit;
  logic [NUM_ELEMENTS-1:0]                element_clock_enable;
  logic [NUM_ELEMENTS-1:0]                element_clk;

  assign scan_out = 8'b0;

  // Reset synchronisers, one per domain and one for each domain's state in the other
  pke_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .level_in(core_rst_n),
    .level_out(core_reset_n)
  );

  pke_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .test_mode(test_mode),
    .level_in(cfg_rst_n),
    .level_out(cfg_reset_n)
  );

  pke_reset_sync u_engine_reset_sync (
    .clk(cfg_clk),
    .test_mode(test_mode),
    .level_in(core_reset_n),
    .level_out(engine_out_of_reset)
  );

  pke_reset_sync u_config_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .level_in(cfg_reset_n),
    .level_out(config_reset_n)
  );

  assign engine_in_reset = ~engine_out_of_reset;

  // Enable the assertions once a reset has reached the registers
  // The pin joins the synchronised reset, because the synchroniser holds an unknown level until
  // the pin has passed through both stages. Only the assertions read these signals.
  assign core_check_enable = core_rst_n & core_reset_n;
  assign cfg_check_enable = cfg_rst_n & cfg_reset_n;

  // Registers on cfg_clk
  pke_regs #(
    .NUM_ELEMENTS(NUM_ELEMENTS)
  ) u_regs (
    .clk(cfg_clk),
    .reset_n(cfg_reset_n),
    .check_enable(cfg_check_enable),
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
    .irq(irq),
    .start_request(start_request),
    .job_oplen(job_oplen),
    .job_explen(job_explen),
    .inject(inject),
    .inject_multiply(inject_multiply),
    .inject_write(inject_write),
    .engine_in_reset(engine_in_reset),
    .engine_busy(engine_busy),
    .start_accept(start_accept),
    .job_done_event(job_done_event),
    .job_fault_event(job_fault_event),
    .job_error_event(job_error_event),
    .inject_fired_event(inject_fired_event),
    .cycles(cycles),
    .replays(replays)
  );

  // Job sequencer
  pke_sequencer #(
    .NUM_ELEMENTS(NUM_ELEMENTS),
    .ELEMENT_LATENCY(ELEMENT_LATENCY),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_sequencer (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .config_reset_n(config_reset_n),
    .start_request(start_request),
    .job_oplen(job_oplen),
    .job_explen(job_explen),
    .inject(inject),
    .inject_multiply(inject_multiply),
    .inject_write(inject_write),
    .engine_busy(engine_busy),
    .start_accept(start_accept),
    .job_done_event(job_done_event),
    .job_fault_event(job_fault_event),
    .job_error_event(job_error_event),
    .inject_fired_event(inject_fired_event),
    .cycles(cycles),
    .replays(replays),
    .limb_count(limb_count),
    .exponent_length(exponent_length),
    .load_start(load_start),
    .load_last_beat(load_last_beat),
    .modulus_even(modulus_even),
    .pass_issue(pass_issue),
    .pass_index(pass_index),
    .pass_tag(pass_tag),
    .pass_t_source(pass_t_source),
    .pass_b_source(pass_b_source),
    .pass_b_high(pass_b_high),
    .pass_a_ladder(pass_a_ladder),
    .pass_a_high(pass_a_high),
    .pass_inject(pass_inject),
    .pass_bank(pass_bank),
    .pass_last(pass_last),
    .pass_inject_subtract(pass_inject_subtract),
    .pass_inject_borrow(pass_inject_borrow),
    .inject_stream(inject_stream),
    .inject_step(inject_step),
    .inject_bit(inject_bit),
    .inject_element(inject_element),
    .head_fired(head_fired),
    .tail_fired(tail_fired),
    .result_fired(result_fired),
    .copy_recompute(copy_recompute),
    .copy_start(copy_start),
    .copy_full_rate(copy_full_rate),
    .copy_source_bank(copy_source_bank),
    .copy_destination(copy_destination),
    .copy_tag(copy_tag),
    .copy_inject_t(copy_inject_t),
    .copy_inject_n(copy_inject_n),
    .copy_inject_borrow(copy_inject_borrow),
    .live_tags(live_tags),
    .writable_tags(writable_tags),
    .fault_seen(fault_seen),
    .exponent_read(exponent_read),
    .exponent_address(exponent_address),
    .exponent_field(exponent_field),
    .residue_address(residue_address),
    .exponent_tag(exponent_tag),
    .exponent_flip(exponent_flip),
    .exponent_flip_bit(exponent_flip_bit),
    .exponent_valid(exponent_valid),
    .exponent_word(exponent_word),
    .exponent_mismatch(exponent_mismatch),
    .exponent_check_tag(exponent_check_tag),
    .bank_mismatch(bank_mismatch),
    .bank_tag(bank_tag),
    .element_mismatch(element_mismatch),
    .element_tag(element_tag),
    .subtract_mismatch(subtract_mismatch),
    .subtract_tag(subtract_tag),
    .copy_mismatch(copy_mismatch),
    .copy_check_tag(copy_check_tag),
    .preread_start(preread_start),
    .preread_tag(preread_tag),
    .preread_inject(preread_inject),
    .stream_start(stream_start),
    .stream_tag(stream_tag),
    .stream_inject(stream_inject),
    .release_first(release_first),
    .zero_result(zero_result),
    .fault(fault),
    .first_beat(first_beat),
    .last_beat_accepted(last_beat_accepted),
    .stream_mismatch(stream_mismatch)
  );

  // Operand stream
  pke_operand_in u_operand_in (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .load_start(load_start),
    .limb_count(limb_count),
    .exponent_length(exponent_length),
    .load_last_beat(load_last_beat),
    .n0_prime(n0_prime),
    .modulus_even(modulus_even),
    .modulus_write(load_modulus_write),
    .operand_write(load_operand_write),
    .word_address(load_word_address),
    .word_data(load_word_data),
    .residue_write(load_residue_write),
    .residue_address(load_residue_address),
    .residue_data(load_residue_data),
    .exponent_write(load_exponent_write),
    .exponent_address(load_exponent_address),
    .exponent_data(load_exponent_data)
  );

  // Chain head
  pke_head #(
    .NUM_ELEMENTS(NUM_ELEMENTS),
    .ELEMENT_LATENCY(ELEMENT_LATENCY),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_head (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .limb_count(limb_count),
    .pass_issue(pass_issue),
    .pass_index(pass_index),
    .pass_tag(pass_tag),
    .pass_t_source(pass_t_source),
    .pass_b_source(pass_b_source),
    .pass_b_high(pass_b_high),
    .pass_a_ladder(pass_a_ladder),
    .pass_a_high(pass_a_high),
    .pass_inject(pass_inject),
    .inject_stream(inject_stream),
    .inject_step(inject_step),
    .inject_bit(inject_bit),
    .inject_element(inject_element),
    .inject_fired(head_fired),
    .product_a_read(head_product_a_read),
    .product_b_read(head_product_b_read),
    .modulus_read(head_modulus_read),
    .ladder_read(head_ladder_read),
    .operand_read(head_operand_read),
    .product_address(head_product_address),
    .modulus_address(head_modulus_address),
    .ladder_address(head_ladder_address),
    .operand_address(head_operand_address),
    .product_tag(head_product_tag),
    .modulus_tag(head_modulus_tag),
    .ladder_tag(head_ladder_tag),
    .operand_tag(head_operand_tag),
    .product_flip(head_product_flip),
    .modulus_flip(head_modulus_flip),
    .ladder_flip(head_ladder_flip),
    .operand_flip(head_operand_flip),
    .flip_bit(head_flip_bit),
    .product_a_data(product_a_data),
    .product_b_data(product_b_data),
    .modulus_data(modulus_data),
    .ladder_data(ladder_data),
    .operand_data(operand_data),
    .out_valid(chain_valid[0]),
    .out_first(chain_first[0]),
    .out_last(chain_last[0]),
    .out_tag(chain_tag[0]),
    .out_t(chain_t[0]),
    .out_t_residue(chain_t_residue[0]),
    .out_b(chain_b[0]),
    .out_b_residue(chain_b_residue[0]),
    .out_n(chain_n[0]),
    .out_n_residue(chain_n_residue[0]),
    .a_load(a_load),
    .a_load_value(a_load_value),
    .a_load_residue(a_load_residue),
    .a_load_bypass(a_load_bypass),
    .element_inject(element_inject),
    .element_inject_bit(element_inject_bit),
    .element_clock_enable(element_clock_enable)
  );

  // Processing elements, west to east, each on its own clock gate
  for (genvar index = 0; index < NUM_ELEMENTS; index++) begin : g_element
    pke_clock_gate u_gate (
      .clk(core_clk),
      .enable(element_clock_enable[index]),
      .scan_enable(scan_en),
      .gated_clk(element_clk[index])
    );

    pke_element #(
      .NUM_ELEMENTS(NUM_ELEMENTS),
      .INDEX(index),
      .TAG_WIDTH(TAG_WIDTH)
    ) u_element (
      .clk(element_clk[index]),
      .reset_n(core_reset_n),
      .check_enable(core_check_enable),
      .n0_prime(n0_prime),
      .modulus_even(modulus_even),
      .a_load(a_load[index]),
      .a_load_value(a_load_value),
      .a_load_residue(a_load_residue),
      .a_load_bypass(a_load_bypass),
      .inject(element_inject[index]),
      .inject_bit(element_inject_bit),
      .in_valid(chain_valid[index]),
      .in_first(chain_first[index]),
      .in_last(chain_last[index]),
      .in_tag(chain_tag[index]),
      .in_t(chain_t[index]),
      .in_t_residue(chain_t_residue[index]),
      .in_b(chain_b[index]),
      .in_b_residue(chain_b_residue[index]),
      .in_n(chain_n[index]),
      .in_n_residue(chain_n_residue[index]),
      .out_valid(chain_valid[index+1]),
      .out_first(chain_first[index+1]),
      .out_last(chain_last[index+1]),
      .out_tag(chain_tag[index+1]),
      .out_t(chain_t[index+1]),
      .out_t_residue(chain_t_residue[index+1]),
      .out_b(chain_b[index+1]),
      .out_b_residue(chain_b_residue[index+1]),
      .out_n(chain_n[index+1]),
      .out_n_residue(chain_n_residue[index+1]),
      .mismatch(element_mismatch[index]),
      .mismatch_tag(element_tag[index])
    );
  end

  // Chain tail
  pke_tail #(
    .NUM_ELEMENTS(NUM_ELEMENTS),
    .ELEMENT_LATENCY(ELEMENT_LATENCY),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_tail (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .limb_count(limb_count),
    .in_valid(chain_valid[NUM_ELEMENTS]),
    .in_first(chain_first[NUM_ELEMENTS]),
    .in_tag(chain_tag[NUM_ELEMENTS]),
    .in_t(chain_t[NUM_ELEMENTS]),
    .in_t_residue(chain_t_residue[NUM_ELEMENTS]),
    .in_n(chain_n[NUM_ELEMENTS]),
    .in_n_residue(chain_n_residue[NUM_ELEMENTS]),
    .pass_issue(pass_issue),
    .pass_tag(pass_tag),
    .pass_bank(pass_bank),
    .pass_last(pass_last),
    .pass_inject_subtract(pass_inject_subtract),
    .pass_inject_borrow(pass_inject_borrow),
    .copy_recompute(copy_recompute),
    .copy_start(copy_start),
    .copy_full_rate(copy_full_rate),
    .copy_source_bank(copy_source_bank),
    .copy_destination(copy_destination),
    .copy_tag(copy_tag),
    .copy_inject_t(copy_inject_t),
    .copy_inject_n(copy_inject_n),
    .copy_inject_borrow(copy_inject_borrow),
    .inject_step(inject_step),
    .inject_bit(inject_bit),
    .inject_fired(tail_fired),
    .live_tags(live_tags),
    .writable_tags(writable_tags),
    .fault_seen(fault_seen),
    .product_a_read(tail_product_a_read),
    .product_a_write(tail_product_a_write),
    .product_a_address(tail_product_a_address),
    .product_a_tag(tail_product_a_tag),
    .product_b_read(tail_product_b_read),
    .product_b_write(tail_product_b_write),
    .product_b_address(tail_product_b_address),
    .product_b_tag(tail_product_b_tag),
    .product_write_data(tail_product_write_data),
    .product_flip(tail_product_flip),
    .modulus_read(tail_modulus_read),
    .modulus_address(tail_modulus_address),
    .modulus_flip(tail_modulus_flip),
    .flip_bit(tail_flip_bit),
    .ladder_write(tail_ladder_write),
    .operand_write(tail_operand_write),
    .destination_address(tail_destination_address),
    .destination_data(tail_destination_data),
    .product_a_data(product_a_data),
    .product_b_data(product_b_data),
    .modulus_data(modulus_data),
    .subtract_mismatch(subtract_mismatch),
    .subtract_tag(subtract_tag),
    .copy_mismatch(copy_mismatch),
    .copy_check_tag(copy_check_tag)
  );

  // Result stream
  pke_result_out #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_result_out (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .limb_count(limb_count),
    .job_start(load_start),
    .preread_start(preread_start),
    .preread_tag(preread_tag),
    .preread_inject(preread_inject),
    .stream_start(stream_start),
    .stream_tag(stream_tag),
    .stream_inject(stream_inject),
    .release_first(release_first),
    .zero_result(zero_result),
    .fault(fault),
    .inject_step(inject_step),
    .inject_bit(inject_bit),
    .inject_fired(result_fired),
    .operand_read(result_operand_read),
    .operand_address(result_operand_address),
    .operand_tag(result_operand_tag),
    .operand_flip(result_operand_flip),
    .flip_bit(result_flip_bit),
    .operand_data(operand_data),
    .check_mismatch(bank_mismatch[2]),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .first_beat(first_beat),
    .last_beat_accepted(last_beat_accepted),
    .stream_mismatch(stream_mismatch)
  );

  // Modulus bank: load writes, head reads, copy reads
  pke_bank_port #(
    .CHANNELS(3),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_modulus_port (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .scan_enable(scan_en),
    .request_read({tail_modulus_read, head_modulus_read, 1'b0}),
    .request_write({1'b0, 1'b0, load_modulus_write}),
    .request_check(3'b110),
    .request_flip({tail_modulus_flip, head_modulus_flip, 1'b0}),
    .request_flip_bit({tail_flip_bit, head_flip_bit, 6'd0}),
    .request_address({tail_modulus_address, head_modulus_address, load_word_address}),
    .request_write_data({48'd0, 48'd0, load_word_data}),
    .request_tag({copy_tag, head_modulus_tag, {TAG_WIDTH{1'b0}}}),
    .macro_clk(modulus_clk),
    .macro_enable(modulus_enable),
    .macro_write(modulus_write),
    .macro_read(modulus_read),
    .macro_address(modulus_address),
    .macro_write_data(modulus_write_data),
    .macro_read_data(modulus_read_data),
    .read_data(modulus_data),
    .check_mismatch(bank_mismatch[0]),
    .check_tag(bank_tag[0])
  );

  // Ladder bank: head reads, copy writes
  pke_bank_port #(
    .CHANNELS(2),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_ladder_port (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .scan_enable(scan_en),
    .request_read({1'b0, head_ladder_read}),
    .request_write({tail_ladder_write, 1'b0}),
    .request_check(2'b01),
    .request_flip({1'b0, head_ladder_flip}),
    .request_flip_bit({6'd0, head_flip_bit}),
    .request_address({tail_destination_address, head_ladder_address}),
    .request_write_data({tail_destination_data, 48'd0}),
    .request_tag({copy_tag, head_ladder_tag}),
    .macro_clk(ladder_clk),
    .macro_enable(ladder_enable),
    .macro_write(ladder_write),
    .macro_read(ladder_read),
    .macro_address(ladder_address),
    .macro_write_data(ladder_write_data),
    .macro_read_data(ladder_read_data),
    .read_data(ladder_data),
    .check_mismatch(bank_mismatch[1]),
    .check_tag(bank_tag[1])
  );

  // Operand bank: load writes, head reads, result writes, result reads
  pke_bank_port #(
    .CHANNELS(4),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_operand_port (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .scan_enable(scan_en),
    .request_read({result_operand_read, 1'b0, head_operand_read, 1'b0}),
    .request_write({1'b0, tail_operand_write, 1'b0, load_operand_write}),
    .request_check(4'b1010),
    .request_flip({result_operand_flip, 1'b0, head_operand_flip, 1'b0}),
    .request_flip_bit({result_flip_bit, 6'd0, head_flip_bit, 6'd0}),
    .request_address({result_operand_address, tail_destination_address, head_operand_address, load_word_address}),
    .request_write_data({48'd0, tail_destination_data, 48'd0, load_word_data}),
    .request_tag({result_operand_tag, copy_tag, head_operand_tag, {TAG_WIDTH{1'b0}}}),
    .macro_clk(operand_clk),
    .macro_enable(operand_enable),
    .macro_write(operand_write),
    .macro_read(operand_read),
    .macro_address(operand_address),
    .macro_write_data(operand_write_data),
    .macro_read_data(operand_read_data),
    .read_data(operand_data),
    .check_mismatch(bank_mismatch[2]),
    .check_tag(bank_tag[2])
  );

  // Product bank A: exponent residues at load, T reads and writes, residue reads
  pke_bank_port #(
    .CHANNELS(4),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_product_a_port (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .scan_enable(scan_en),
    .request_read({exponent_read, tail_product_a_read, head_product_a_read, 1'b0}),
    .request_write({1'b0, tail_product_a_write, 1'b0, load_residue_write}),
    .request_check(4'b0110),
    .request_flip({1'b0, tail_product_flip, head_product_flip, 1'b0}),
    .request_flip_bit({6'd0, tail_flip_bit, head_flip_bit, 6'd0}),
    .request_address({residue_address, tail_product_a_address, head_product_address, load_residue_address}),
    .request_write_data({48'd0, tail_product_write_data, 48'd0, load_residue_data}),
    .request_tag({exponent_tag, tail_product_a_tag, head_product_tag, {TAG_WIDTH{1'b0}}}),
    .macro_clk(product_a_clk),
    .macro_enable(product_a_enable),
    .macro_write(product_a_write),
    .macro_read(product_a_read),
    .macro_address(product_a_address),
    .macro_write_data(product_a_write_data),
    .macro_read_data(product_a_read_data),
    .read_data(product_a_data),
    .check_mismatch(bank_mismatch[3]),
    .check_tag(bank_tag[3])
  );

  // Product bank B: T reads and writes
  pke_bank_port #(
    .CHANNELS(2),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_product_b_port (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .scan_enable(scan_en),
    .request_read({tail_product_b_read, head_product_b_read}),
    .request_write({tail_product_b_write, 1'b0}),
    .request_check(2'b11),
    .request_flip({tail_product_flip, head_product_flip}),
    .request_flip_bit({tail_flip_bit, head_flip_bit}),
    .request_address({tail_product_b_address, head_product_address}),
    .request_write_data({tail_product_write_data, 48'd0}),
    .request_tag({tail_product_b_tag, head_product_tag}),
    .macro_clk(product_b_clk),
    .macro_enable(product_b_enable),
    .macro_write(product_b_write),
    .macro_read(product_b_read),
    .macro_address(product_b_address),
    .macro_write_data(product_b_write_data),
    .macro_read_data(product_b_read_data),
    .read_data(product_b_data),
    .check_mismatch(bank_mismatch[4]),
    .check_tag(bank_tag[4])
  );

  // Exponent bank, checked against the residues in bank A
  pke_exponent_port #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_exponent_port (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .check_enable(core_check_enable),
    .scan_enable(scan_en),
    .load_write(load_exponent_write),
    .load_address(load_exponent_address),
    .load_data(load_exponent_data),
    .read_request(exponent_read),
    .read_address(exponent_address),
    .read_field(exponent_field),
    .read_tag(exponent_tag),
    .read_flip(exponent_flip),
    .read_flip_bit(exponent_flip_bit),
    .residue_word(product_a_data),
    .macro_clk(exponent_clk),
    .macro_enable(exponent_enable),
    .macro_write(exponent_write),
    .macro_read(exponent_macro_read),
    .macro_address(exponent_macro_address),
    .macro_write_data(exponent_write_data),
    .macro_read_data(exponent_read_data),
    .word_valid(exponent_valid),
    .word(exponent_word),
    .check_mismatch(exponent_mismatch),
    .check_tag(exponent_check_tag)
  );

  // Memories
  pke_sram_256x48 u_mem_modulus (
    .clk(modulus_clk),
    .enable(modulus_enable),
    .write(modulus_write),
    .read(modulus_read),
    .address(modulus_address),
    .write_data(modulus_write_data),
    .read_data(modulus_read_data)
  );

  pke_sram_256x48 u_mem_ladder (
    .clk(ladder_clk),
    .enable(ladder_enable),
    .write(ladder_write),
    .read(ladder_read),
    .address(ladder_address),
    .write_data(ladder_write_data),
    .read_data(ladder_read_data)
  );

  pke_sram_256x48 u_mem_operand (
    .clk(operand_clk),
    .enable(operand_enable),
    .write(operand_write),
    .read(operand_read),
    .address(operand_address),
    .write_data(operand_write_data),
    .read_data(operand_read_data)
  );

  pke_sram_256x48 u_mem_product_a (
    .clk(product_a_clk),
    .enable(product_a_enable),
    .write(product_a_write),
    .read(product_a_read),
    .address(product_a_address),
    .write_data(product_a_write_data),
    .read_data(product_a_read_data)
  );

  pke_sram_256x48 u_mem_product_b (
    .clk(product_b_clk),
    .enable(product_b_enable),
    .write(product_b_write),
    .read(product_b_read),
    .address(product_b_address),
    .write_data(product_b_write_data),
    .read_data(product_b_read_data)
  );

  pke_sram_256x16 u_mem_exponent (
    .clk(exponent_clk),
    .enable(exponent_enable),
    .write(exponent_write),
    .read(exponent_macro_read),
    .address(exponent_macro_address),
    .write_data(exponent_write_data),
    .read_data(exponent_read_data)
  );

endmodule
