// Chain head

module pke_head #(
  parameter int NUM_ELEMENTS = 4,
  parameter int ELEMENT_LATENCY = 11,
  parameter int TAG_WIDTH = 4
) (
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic [8:0]                            limb_count,

  input  logic                                  pass_issue,
  input  logic [6:0]                            pass_index,
  input  logic [TAG_WIDTH-1:0]                  pass_tag,
  input  logic [1:0]                            pass_t_source,
  input  logic [1:0]                            pass_b_source,
  input  logic                                  pass_b_high,
  input  logic                                  pass_a_ladder,
  input  logic                                  pass_a_high,
  input  logic                                  pass_inject,

  input  logic [3:0]                            inject_stream,
  input  logic [8:0]                            inject_step,
  input  logic [5:0]                            inject_bit,
  input  logic [2:0]                            inject_element,
  output logic                                  inject_fired,

  output logic                                  product_a_read,
  output logic                                  product_b_read,
  output logic                                  modulus_read,
  output logic                                  ladder_read,
  output logic                                  operand_read,
  output logic [7:0]                            product_address,
  output logic [7:0]                            modulus_address,
  output logic [7:0]                            ladder_address,
  output logic [7:0]                            operand_address,
  output logic [TAG_WIDTH-1:0]                  product_tag,
  output logic [TAG_WIDTH-1:0]                  modulus_tag,
  output logic [TAG_WIDTH-1:0]                  ladder_tag,
  output logic [TAG_WIDTH-1:0]                  operand_tag,
  output logic                                  product_flip,
  output logic                                  modulus_flip,
  output logic                                  ladder_flip,
  output logic                                  operand_flip,
  output logic [5:0]                            flip_bit,

  input  logic [47:0]                           product_a_data,
  input  logic [47:0]                           product_b_data,
  input  logic [47:0]                           modulus_data,
  input  logic [47:0]                           ladder_data,
  input  logic [47:0]                           operand_data,

  output logic                                  out_valid,
  output logic                                  out_first,
  output logic                                  out_last,
  output logic [TAG_WIDTH-1:0]                  out_tag,
  output logic [15:0]                           out_t,
  output logic [7:0]                            out_t_residue,
  output logic [15:0]                           out_b,
  output logic [7:0]                            out_b_residue,
  output logic [15:0]                           out_n,
  output logic [7:0]                            out_n_residue,

  output logic [NUM_ELEMENTS-1:0]               a_load,
  output logic [15:0]                           a_load_value,
  output logic [7:0]                            a_load_residue,
  output logic                                  a_load_bypass,

  output logic [NUM_ELEMENTS-1:0]               element_inject,
  output logic [4:0]                            element_inject_bit,

  output logic [NUM_ELEMENTS-1:0]               element_clock_enable
);


  localparam logic [1:0] T_ZERO = 2'd0;
  localparam logic [1:0] T_BANK_A = 2'd1;
  localparam logic [1:0] T_BANK_B = 2'd2;
  localparam logic [1:0] B_ONE = 2'd0;
  localparam logic [1:0] B_LADDER = 2'd1;
  localparam logic [1:0] B_OPERAND = 2'd2;

  // Prefetch of the multiplier limbs
  logic                         prefetch_active;
  logic [3:0]                   prefetch_count;
  logic [6:0]                   prefetch_word;
  logic [6:0]                   prefetch_last_word;
  logic                         prefetch_ladder;
  logic                         prefetch_high;
  logic                         prefetch_inject;
  logic [6:0]                   prefetch_inject_word;
  logic [TAG_WIDTH-1:0]         prefetch_tag;
  logic [1:0]                   prefetch_t_source;
  logic [1:0]                   prefetch_b_source;
  logic                         prefetch_b_high;
  logic                         prefetch_pass_inject;
  logic [NUM_ELEMENTS-1:0][3:0] prefetch_load_count;
  logic [NUM_ELEMENTS-1:0]      prefetch_half;
  logic [NUM_ELEMENTS-1:0]      prefetch_bypass;
  logic [NUM_ELEMENTS-1:0]      load_match;
  logic                         load_half;
  logic                         load_bypass;
  logic [1:0]                   prefetch_read_slot;
  logic                         prefetch_read;
  logic                         multiplier_capture;
  logic [47:0]                  multiplier_word;
  logic [47:0]                  multiplier_source;

  // Stream generator
  logic                         generate_active;
  logic [8:0]                   generate_slot;
  logic [TAG_WIDTH-1:0]         generate_tag;
  logic [1:0]                   generate_t_source;
  logic [1:0]                   generate_b_source;
  logic                         generate_b_high;
  logic                         generate_inject;
  logic                         generate_even;
  logic [7:0]                   generate_word;
  logic                         generate_t_read;
  logic                         generate_b_read;
  logic                         generate_n_read;
  logic                         inject_match_step;

  // Slot tokens on their way to the bundle
  localparam int TOKEN_STAGES = 5;
  logic [TOKEN_STAGES-1:0]                    token_valid;
  logic [TOKEN_STAGES-1:0][8:0]               token_slot;
  logic [TOKEN_STAGES-1:0][TAG_WIDTH-1:0]     token_tag;
  logic [TOKEN_STAGES-1:0][1:0]               token_t_source;
  logic [TOKEN_STAGES-1:0][1:0]               token_b_source;
  logic [TOKEN_STAGES-1:0]                    token_inject;

  logic [47:0]                  t_word;
  logic [47:0]                  b_word;
  logic [47:0]                  n_word;
  logic                         capture_slot;
  logic [8:0]                   next_slot;
  logic                         next_odd;
  logic [15:0]                  next_t;
  logic [7:0]                   next_t_residue;
  logic [15:0]                  next_b;
  logic [7:0]                   next_b_residue;
  logic [15:0]                  next_n;
  logic [7:0]                   next_n_residue;

  logic [8:0]                   inject_countdown;
  logic [NUM_ELEMENTS-1:0][6:0] activity_count;

  logic [9:0]                   issue_first_limb;
  logic [9:0]                   issue_last_limb;
  logic [9:0]                   issue_inject_limb;

  // Locate the multiplier limbs of the pass
  always_comb begin
    issue_first_limb = 10'(pass_index) * 10'(NUM_ELEMENTS);
    issue_last_limb = issue_first_limb + 10'(NUM_ELEMENTS - 1);
    if (issue_last_limb >= 10'(limb_count)) begin
      issue_last_limb = 10'(limb_count) - 10'd1;
    end
    issue_inject_limb = issue_first_limb + 10'(inject_step);

    // Take a limb beyond the pass or in bypass as the last limb that is read
    if (inject_step >= 9'(NUM_ELEMENTS) || issue_inject_limb > issue_last_limb) begin
      issue_inject_limb = issue_last_limb;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_active <= 1'b0;
      prefetch_count <= '0;
    end else if (pass_issue) begin
      prefetch_active <= 1'b1;
      prefetch_count <= '0;
    end else if (prefetch_active) begin
      prefetch_active <= (prefetch_count != 4'd10);
      prefetch_count <= prefetch_count + 4'd1;
    end
  end

  // Reset the load schedule to that of a pass from limb 0
  // Every pass loads it before use, but a register with no reset that is
  // only ever loaded with one value is folded to that constant in synthesis,
  // which leaves no register to compare with the RTL.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int element = 0; element < NUM_ELEMENTS; element++) begin
        prefetch_load_count[element] <= 4'd5 + 4'(2 * (element >> 1)) + 4'(element % 2);
        prefetch_half[element] <= element[0];
      end
    end else if (pass_issue) begin
      for (int element = 0; element < NUM_ELEMENTS; element++) begin
        prefetch_load_count[element] <= 4'd5 + 4'(2 * (((issue_first_limb + 10'(element)) >> 1) - (issue_first_limb >> 1))) + 4'((element > 0) && (issue_first_limb[0] ^ element[0]));
        prefetch_half[element] <= issue_first_limb[0] ^ element[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_issue) begin
      prefetch_word <= issue_first_limb[7:1];
      prefetch_last_word <= issue_last_limb[7:1];
      prefetch_ladder <= pass_a_ladder;
      prefetch_high <= pass_a_high;
      prefetch_inject <= pass_inject & (inject_stream == 4'd3);
      prefetch_inject_word <= issue_inject_limb[7:1];
      prefetch_tag <= pass_tag;
      prefetch_t_source <= pass_t_source;
      prefetch_b_source <= pass_b_source;
      prefetch_b_high <= pass_b_high;
      prefetch_pass_inject <= pass_inject;
      for (int element = 0; element < NUM_ELEMENTS; element++) begin
        prefetch_bypass[element] <= (issue_first_limb + 10'(element)) >= 10'(limb_count);
      end
    end
  end

  // Read up to three words at counts 0, 2 and 4
  always_comb begin
    prefetch_read_slot = 2'(prefetch_count >> 1);
    prefetch_read = prefetch_active & ~prefetch_count[0] & (prefetch_count <= 4'd4) & ((prefetch_word + 7'(prefetch_read_slot)) <= prefetch_last_word);
    multiplier_capture = prefetch_active & ~prefetch_count[0] & (prefetch_count >= 4'd4) & (prefetch_count <= 4'd8);
    multiplier_source = prefetch_ladder ? ladder_data : modulus_data;
  end

  always_ff @(posedge clk) begin
    if (multiplier_capture) begin
      multiplier_word <= multiplier_source;
    end
  end

  // Hand the elements their limbs one a cycle, each while its word is held
  always_comb begin
    load_half = 1'b0;
    load_bypass = 1'b0;
    for (int element = 0; element < NUM_ELEMENTS; element++) begin
      load_match[element] = prefetch_active & (prefetch_count == prefetch_load_count[element]);
      load_half = load_half | (load_match[element] & prefetch_half[element]);
      load_bypass = load_bypass | (load_match[element] & prefetch_bypass[element]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_load <= '0;
    end else begin
      a_load <= load_match;
    end
  end

  always_ff @(posedge clk) begin
    a_load_value <= load_half ? multiplier_word[39:24] : multiplier_word[15:0];
    a_load_residue <= load_half ? multiplier_word[47:40] : multiplier_word[23:16];
    a_load_bypass <= load_bypass;
  end

  // Start the stream six cycles after the first prefetch read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      generate_active <= 1'b0;
      generate_slot <= '0;
    end else if (prefetch_active && prefetch_count == 4'd5) begin
      generate_active <= 1'b1;
      generate_slot <= '0;
    end else if (generate_active) begin
      generate_active <= (generate_slot != limb_count + 9'd1);
      generate_slot <= generate_slot + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_active && prefetch_count == 4'd5) begin
      generate_tag <= prefetch_tag;
      generate_t_source <= prefetch_t_source;
      generate_b_source <= prefetch_b_source;
      generate_b_high <= prefetch_b_high;
      generate_inject <= prefetch_pass_inject;
    end
  end

  // Decide the reads of each even slot
  always_comb begin
    generate_even = generate_active & ~generate_slot[0];
    generate_word = generate_slot[8:1];
    generate_t_read = generate_even & (generate_t_source != T_ZERO) & (generate_slot <= limb_count);
    generate_b_read = generate_even & (generate_b_source != B_ONE) & (generate_slot < limb_count);
    generate_n_read = generate_even & (generate_slot < limb_count);
    inject_match_step = generate_inject & (inject_step[8:1] == generate_slot[8:1]);
  end

  // Register the read requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_a_read <= 1'b0;
      product_b_read <= 1'b0;
      modulus_read <= 1'b0;
      ladder_read <= 1'b0;
      operand_read <= 1'b0;
      product_flip <= 1'b0;
      modulus_flip <= 1'b0;
      ladder_flip <= 1'b0;
      operand_flip <= 1'b0;
    end else begin
      product_a_read <= generate_t_read & (generate_t_source == T_BANK_A);
      product_b_read <= generate_t_read & (generate_t_source == T_BANK_B);
      modulus_read <= generate_n_read | (prefetch_read & ~prefetch_ladder);
      ladder_read <= (generate_b_read & (generate_b_source == B_LADDER)) | (prefetch_read & prefetch_ladder);
      operand_read <= generate_b_read & (generate_b_source == B_OPERAND);
      product_flip <= generate_t_read & inject_match_step & (inject_stream == 4'd0);
      modulus_flip <= (generate_n_read & inject_match_step & (inject_stream == 4'd2)) | (prefetch_read & ~prefetch_ladder & prefetch_inject & (prefetch_word + 7'(prefetch_read_slot) == prefetch_inject_word));
      ladder_flip <= (generate_b_read & (generate_b_source == B_LADDER) & inject_match_step & (inject_stream == 4'd1)) | (prefetch_read & prefetch_ladder & prefetch_inject & (prefetch_word + 7'(prefetch_read_slot) == prefetch_inject_word));
      operand_flip <= generate_b_read & (generate_b_source == B_OPERAND) & inject_match_step & (inject_stream == 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    product_address <= generate_word;
    modulus_address <= prefetch_read ? {prefetch_high, prefetch_word + 7'(prefetch_read_slot)} : {1'b0, generate_word[6:0]};
    ladder_address <= prefetch_read ? {prefetch_high, prefetch_word + 7'(prefetch_read_slot)} : {generate_b_high, generate_word[6:0]};
    operand_address <= {1'b0, generate_word[6:0]};
    product_tag <= generate_tag;
    modulus_tag <= prefetch_read ? prefetch_tag : generate_tag;
    ladder_tag <= prefetch_read ? prefetch_tag : generate_tag;
    operand_tag <= generate_tag;
    flip_bit <= inject_bit;
  end

  assign inject_fired = product_flip | modulus_flip | ladder_flip | operand_flip | (|element_inject);

  // Delay the slot tokens by the read latency
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[TOKEN_STAGES-2:0], generate_active};
    end
  end

  always_ff @(posedge clk) begin
    token_slot <= {token_slot[TOKEN_STAGES-2:0], generate_slot};
    token_tag <= {token_tag[TOKEN_STAGES-2:0], generate_tag};
    token_t_source <= {token_t_source[TOKEN_STAGES-2:0], generate_t_source};
    token_b_source <= {token_b_source[TOKEN_STAGES-2:0], generate_b_source};
    token_inject <= {token_inject[TOKEN_STAGES-2:0], generate_inject};
  end

  // Take each word from its port as it leaves the capture register
  assign capture_slot = token_valid[3] & ~token_slot[3][0];

  always_ff @(posedge clk) begin
    if (capture_slot) begin
      t_word <= (token_t_source[3] == T_BANK_B) ? product_b_data : product_a_data;
      b_word <= (token_b_source[3] == B_OPERAND) ? operand_data : ladder_data;
      n_word <= modulus_data;
    end
  end

  // Form slot j from the word halves
  always_comb begin
    next_slot = token_slot[4];
    next_odd = next_slot[0];
    next_t = next_odd ? t_word[39:24] : t_word[15:0];
    next_t_residue = next_odd ? t_word[47:40] : t_word[23:16];
    next_b = next_odd ? b_word[39:24] : b_word[15:0];
    next_b_residue = next_odd ? b_word[47:40] : b_word[23:16];
    next_n = next_odd ? n_word[39:24] : n_word[15:0];
    next_n_residue = next_odd ? n_word[47:40] : n_word[23:16];
    if (token_t_source[4] == T_ZERO || next_slot > limb_count) begin
      next_t = '0;
      next_t_residue = '0;
    end
    if (token_b_source[4] == B_ONE) begin
      next_b = (next_slot == 9'd0) ? 16'd1 : 16'd0;
      next_b_residue = (next_slot == 9'd0) ? 8'd1 : 8'd0;
    end
    if (next_slot >= limb_count) begin
      next_b = '0;
      next_b_residue = '0;
      next_n = '0;
      next_n_residue = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= token_valid[4];
      out_first <= token_valid[4] & (next_slot == 9'd0);
      out_last <= token_valid[4] & (next_slot == limb_count + 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= token_tag[4];
    out_t <= next_t;
    out_t_residue <= next_t_residue;
    out_b <= next_b;
    out_b_residue <= next_b_residue;
    out_n <= next_n;
    out_n_residue <= next_n_residue;
  end

  // Time an element sum flip to reach element k with its slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_countdown <= '0;
      element_inject <= '0;
    end else begin
      if (token_valid[3] && token_inject[3] && inject_stream == 4'd4 && token_slot[3] == inject_step && inject_element < 3'(NUM_ELEMENTS)) begin
        inject_countdown <= 9'(ELEMENT_LATENCY) * 9'(inject_element) + 9'd1;
      end else if (inject_countdown != 9'd0) begin
        inject_countdown <= inject_countdown - 9'd1;
      end
      for (int element = 0; element < NUM_ELEMENTS; element++) begin
        element_inject[element] <= (inject_countdown == 9'd1) & (inject_element == 3'(element));
      end
    end
  end

  always_ff @(posedge clk) begin
    element_inject_bit <= (inject_bit < 6'd32) ? inject_bit[4:0] : 5'd31;
  end

  // Keep each element clocked until its last slot has drained
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      activity_count <= '0;
    end else begin
      for (int element = 0; element < NUM_ELEMENTS; element++) begin
        if (token_valid[4] || out_valid) begin
          activity_count[element] <= 7'(ELEMENT_LATENCY * element + 15);
        end else if (activity_count[element] != 7'd0) begin
          activity_count[element] <= activity_count[element] - 7'd1;
        end
      end
    end
  end

  always_comb begin
    for (int element = 0; element < NUM_ELEMENTS; element++) begin
      element_clock_enable[element] = ~reset_n | (activity_count[element] != 7'd0) | token_valid[4] | out_valid | a_load[element] | element_inject[element];
    end
  end

endmodule
