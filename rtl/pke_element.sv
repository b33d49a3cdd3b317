// Montgomery processing element

module pke_element #(
  parameter int NUM_ELEMENTS = 4,
  parameter int INDEX = 0,
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 check_enable,

  input  logic [15:0]          n0_prime,
  input  logic                 modulus_even,

  input  logic                 a_load,
  input  logic [15:0]          a_load_value,
  input  logic [7:0]           a_load_residue,
  input  logic                 a_load_bypass,

  input  logic                 inject,
  input  logic [4:0]           inject_bit,

  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [15:0]          in_t,
  input  logic [7:0]           in_t_residue,
  input  logic [15:0]          in_b,
  input  logic [7:0]           in_b_residue,
  input  logic [15:0]          in_n,
  input  logic [7:0]           in_n_residue,

  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_last,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_t,
  output logic [7:0]           out_t_residue,
  output logic [15:0]          out_b,
  output logic [7:0]           out_b_residue,
  output logic [15:0]          out_n,
  output logic [7:0]           out_n_residue,

  output logic                 mismatch,
  output logic [TAG_WIDTH-1:0] mismatch_tag
);

  // Register stages after the ports
  localparam int ARRAY_STAGE = 2;
  localparam int MERGE_STAGE = 3;
  localparam int LOOP_STAGE = 4;
  localparam int CHECK_STAGE = 5;
  localparam int LATENCY = 5;

  // Bypass only where surplus elements exist
  localparam bit HAS_BYPASS = (NUM_ELEMENTS == 3 || NUM_ELEMENTS == 5) && INDEX > 0;

  // Compressor tree shape
  localparam int ROWS = 17;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  // Fold modulo 255, canonical
  function automatic logic [7:0] fold_residue(input logic [15:0] value);
    logic [8:0] partial;
    logic [7:0] folded;
    partial = {1'b0, value[15:8]} + {1'b0, value[7:0]};
    folded = partial[7:0] + {7'd0, partial[8]};
    return (folded == 8'hFF) ? 8'h00 : folded;
  endfunction

  // Stream delay line
  logic [LATENCY:1]                valid_pipe;
  logic [LATENCY:1]                first_pipe;
  logic [LATENCY:1]                last_pipe;
  logic [LATENCY:1][15:0]          b_pipe;
  logic [LATENCY:1][7:0]           b_residue_pipe;
  logic [LATENCY:1][15:0]          n_pipe;
  logic [LATENCY:1][7:0]           n_residue_pipe;
  logic [ARRAY_STAGE:1][15:0]      t_pipe;
  logic [MERGE_STAGE:1][7:0]       t_residue_pipe;
  logic                            pass_start;

  assign pass_start = in_valid & in_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:1], in_valid};
      first_pipe <= {first_pipe[LATENCY-1:1], pass_start};
      last_pipe <= {last_pipe[LATENCY-1:1], in_valid & in_last};
    end
  end

  always_ff @(posedge clk) begin
    b_pipe <= {b_pipe[LATENCY-1:1], in_b};
    b_residue_pipe <= {b_residue_pipe[LATENCY-1:1], in_b_residue};
    n_pipe <= {n_pipe[LATENCY-1:1], in_n};
    n_residue_pipe <= {n_residue_pipe[LATENCY-1:1], in_n_residue};
    t_pipe <= {t_pipe[ARRAY_STAGE-1:1], in_t};
    t_residue_pipe <= {t_residue_pipe[MERGE_STAGE-1:1], in_t_residue};
  end

  assign out_valid = valid_pipe[LATENCY];
  assign out_first = first_pipe[LATENCY];
  assign out_last = last_pipe[LATENCY];
  assign out_b = b_pipe[LATENCY];
  assign out_b_residue = b_residue_pipe[LATENCY];
  assign out_n = n_pipe[LATENCY];
  assign out_n_residue = n_residue_pipe[LATENCY];

  // Capture the pass tag
  logic [TAG_WIDTH-1:0] tag_in;
  logic [TAG_WIDTH-1:0] tag_out;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      tag_in <= in_tag;
    end
    if (first_pipe[LATENCY-1]) begin
      tag_out <= tag_in;
    end
  end

  assign out_tag = tag_out;
  assign mismatch_tag = tag_out;

  // Multiplier limb and bypass state
  logic [15:0] shadow_value;
  logic [7:0]  shadow_residue;
  logic [15:0] multiplier;
  logic [7:0]  multiplier_residue;
  logic [15:0] seed_multiplier;
  logic        bypass_active;
  logic        bypass_out;

  always_ff @(posedge clk) begin
    if (a_load) begin
      shadow_value <= a_load_value;
      shadow_residue <= a_load_residue;
    end
  end

  if (HAS_BYPASS) begin : bypass_state
    logic shadow_bypass;

    always_ff @(posedge clk) begin
      if (a_load) begin
        shadow_bypass <= a_load_bypass;
      end
    end

    // Force a = 0 for the whole pass so that the element adds nothing
    always_ff @(posedge clk) begin
      if (pass_start) begin
        multiplier <= shadow_bypass ? 16'd0 : shadow_value;
        multiplier_residue <= shadow_bypass ? 8'd0 : shadow_residue;
        bypass_active <= shadow_bypass;
      end
    end

    // Switch output mode between passes
    always_ff @(posedge clk) begin
      if (first_pipe[MERGE_STAGE]) begin
        bypass_out <= bypass_active;
      end
    end
  end else begin : no_bypass_state
    always_ff @(posedge clk) begin
      if (pass_start) begin
        multiplier <= shadow_value;
        multiplier_residue <= shadow_residue;
      end
    end

    assign bypass_active = 1'b0;
    assign bypass_out = 1'b0;
  end

  // The seed slot starts before the move, so it reads the shadow limb
  assign seed_multiplier = pass_start ? shadow_value : multiplier;

  // Array operands
  logic [15:0] quotient_seed;
  logic [15:0] quotient;
  logic [7:0]  quotient_residue;
  logic [15:0] array_select [2];
  logic [15:0] array_operand [2];
  logic [15:0] array_addend [2];

  // Slot 0 borrows both arrays for the quotient while the pass gap leaves them idle
  assign array_select[0] = pass_start ? in_b : b_pipe[ARRAY_STAGE];
  assign array_operand[0] = seed_multiplier;
  assign array_addend[0] = pass_start ? in_t : t_pipe[ARRAY_STAGE];
  assign array_select[1] = first_pipe[1] ? quotient_seed : quotient;
  assign array_operand[1] = first_pipe[1] ? n0_prime : n_pipe[ARRAY_STAGE];
  assign array_addend[1] = 16'd0;

  // Multiplier arrays in carry-save form
  // Every partial sum stays below 2^32, so the carry shifted out of bit 31 is always zero.
  logic [31:0] array_sum [2];
  logic [31:0] array_carry [2];

  for (genvar unit = 0; unit < 2; unit++) begin : arrays
    for (genvar level = 0; level <= LEVELS; level++) begin : levels
      localparam int COUNT = rows_at(level);
      logic [31:0] rows [COUNT];

      if (level == 0) begin : partial_products
        for (genvar row = 0; row < 16; row++) begin : bits
          assign rows[row] = array_select[unit][row] ? ({16'd0, array_operand[unit]} << row) : 32'd0;
        end
        assign rows[16] = {16'd0, array_addend[unit]};
      end else begin : reduction
        localparam int PREVIOUS = rows_at(level - 1);
        localparam int GROUPS = PREVIOUS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : compressors
          logic [31:0] x;
          logic [31:0] y;
          logic [31:0] z;
          assign x = levels[level-1].rows[3*group];
          assign y = levels[level-1].rows[3*group+1];
          assign z = levels[level-1].rows[3*group+2];
          assign rows[2*group] = x ^ y ^ z;
          assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass_through
          assign rows[2*GROUPS+rest] = levels[level-1].rows[3*GROUPS+rest];
        end
      end
    end

    assign array_sum[unit] = levels[LEVELS].rows[0];
    assign array_carry[unit] = levels[LEVELS].rows[1];
  end

  // Carry-save registers
  logic [31:0] ab_sum;
  logic [31:0] ab_carry;
  logic [31:0] qn_sum;
  logic [31:0] qn_carry;

  always_ff @(posedge clk) begin
    ab_sum <= array_sum[0];
    ab_carry <= array_carry[0];
    qn_sum <= array_sum[1];
    qn_carry <= array_carry[1];
  end

  // Add up the quotient seed (T_0 + a*b_0) mod 2^16
  always_ff @(posedge clk) begin
    if (pass_start) begin
      quotient_seed <= array_sum[0][15:0] + array_carry[0][15:0];
    end
  end

  // Form q and its residue
  always_ff @(posedge clk) begin
    if (first_pipe[1]) begin
      quotient <= bypass_active ? 16'd0 : array_sum[1][15:0] + array_carry[1][15:0];
    end
    if (first_pipe[2]) begin
      quotient_residue <= fold_residue(quotient);
    end
  end

  // Merge both product pairs
  logic [32:0] merge_sum_first;
  logic [32:0] merge_carry_first;
  logic [32:0] merge_sum;
  logic [32:0] merge_carry;

  assign merge_sum_first = {1'b0, ab_sum ^ ab_carry ^ qn_sum};
  assign merge_carry_first = {(ab_sum & ab_carry) | (ab_sum & qn_sum) | (ab_carry & qn_sum), 1'b0};
  assign merge_sum = merge_sum_first ^ merge_carry_first ^ {1'b0, qn_carry};
  assign merge_carry = {(merge_sum_first[31:0] & merge_carry_first[31:0]) | (merge_sum_first[31:0] & qn_carry) | (merge_carry_first[31:0] & qn_carry), 1'b0};

  // Add the high halves outside the loop, cleared ahead of step 0
  logic [16:0] high_part;

  always_ff @(posedge clk) begin
    high_part <= first_pipe[MERGE_STAGE-1] ? 17'd0 : merge_sum[32:16] + merge_carry[32:16];
  end

  // Decode the injection mask
  logic [MERGE_STAGE:1] inject_pipe;
  logic [4:0]           inject_index;
  logic [17:0]          inject_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_pipe <= '0;
    end else begin
      inject_pipe <= {inject_pipe[MERGE_STAGE-1:1], inject};
    end
  end

  always_ff @(posedge clk) begin
    if (inject) begin
      inject_index <= inject_bit;
    end
  end

  assign inject_mask = inject_pipe[MERGE_STAGE] ? (18'd1 << inject_index) : 18'd0;

  // Carry loop: low halves, previous high half and fed-back carry
  // The true carry C_j = high_part + loop_sum[17:16] stays below 2^17, so the sum fits 18 bits.
  logic [17:0] loop_sum;
  logic [1:0]  carry_feedback;
  logic [17:0] halves_sum;
  logic [17:0] halves_carry;
  logic [16:0] halves_majority;
  logic [17:0] loop_vector_sum;
  logic [17:0] loop_vector_carry;
  logic [16:0] loop_majority;
  logic [17:0] loop_next;

  assign halves_sum = {2'd0, merge_sum[15:0]} ^ {2'd0, merge_carry[15:0]} ^ {1'b0, high_part};
  assign halves_majority = ({1'b0, merge_sum[15:0]} & {1'b0, merge_carry[15:0]}) | ({1'b0, merge_sum[15:0]} & high_part) | ({1'b0, merge_carry[15:0]} & high_part);
  assign halves_carry = {halves_majority, 1'b0};

  // Let the fed-back carry enter at the last compressor, one full adder ahead of the adder
  assign carry_feedback = first_pipe[MERGE_STAGE] ? 2'd0 : loop_sum[17:16];
  assign loop_vector_sum = halves_sum ^ halves_carry ^ {16'd0, carry_feedback};
  assign loop_majority = (halves_sum[16:0] & halves_carry[16:0]) | (halves_sum[16:0] & {15'd0, carry_feedback}) | (halves_carry[16:0] & {15'd0, carry_feedback});
  assign loop_vector_carry = {loop_majority, 1'b0};
  assign loop_next = (loop_vector_sum + loop_vector_carry) ^ inject_mask;

  always_ff @(posedge clk) begin
    loop_sum <= loop_next;
  end

  // Residue rows, rotated modulo 255
  logic [7:0] residue_rows [ROWS];
  logic       residue_invalid;

  for (genvar row = 0; row < 8; row++) begin : residue_partial_products
    assign residue_rows[row] = b_residue_pipe[MERGE_STAGE][row] ? ((multiplier_residue << row) | (multiplier_residue >> (8 - row))) : 8'd0;
    assign residue_rows[8+row] = n_residue_pipe[MERGE_STAGE][row] ? ((quotient_residue << row) | (quotient_residue >> (8 - row))) : 8'd0;
  end
  assign residue_rows[16] = t_residue_pipe[MERGE_STAGE];

  assign residue_invalid = (multiplier_residue == 8'hFF) | (b_residue_pipe[MERGE_STAGE] == 8'hFF) | (n_residue_pipe[MERGE_STAGE] == 8'hFF) | (t_residue_pipe[MERGE_STAGE] == 8'hFF);

  // Compress with the carry out of bit 7 wrapped into bit 0
  logic [7:0] residue_sum;
  logic [7:0] residue_carry;

  for (genvar level = 0; level <= LEVELS; level++) begin : residue_levels
    localparam int COUNT = rows_at(level);
    logic [7:0] rows [COUNT];

    if (level == 0) begin : inputs
      assign rows = residue_rows;
    end else begin : reduction
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : compressors
        logic [7:0] x;
        logic [7:0] y;
        logic [7:0] z;
        logic [7:0] majority;
        assign x = residue_levels[level-1].rows[3*group];
        assign y = residue_levels[level-1].rows[3*group+1];
        assign z = residue_levels[level-1].rows[3*group+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = {majority[6:0], majority[7]};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass_through
        assign rows[2*GROUPS+rest] = residue_levels[level-1].rows[3*GROUPS+rest];
      end
    end
  end

  assign residue_sum = residue_levels[LEVELS].rows[0];
  assign residue_carry = residue_levels[LEVELS].rows[1];

  // Register the residue tree
  logic [7:0] input_sum_register;
  logic [7:0] input_carry_register;
  logic [CHECK_STAGE:LOOP_STAGE] residue_invalid_pipe;

  always_ff @(posedge clk) begin
    input_sum_register <= residue_sum;
    input_carry_register <= residue_carry;
    residue_invalid_pipe <= {residue_invalid_pipe[CHECK_STAGE-1:LOOP_STAGE], residue_invalid};
  end

  // Output side of the balance
  logic [7:0] input_residue_total;
  logic [7:0] sum_residue;
  logic [7:0] carry_residue;
  logic [7:0] high_residue;
  logic       low_nonzero;

  assign high_residue = fold_residue({fold_residue(high_part[15:0]), 7'd0, high_part[16]});

  always_ff @(posedge clk) begin
    input_residue_total <= fold_residue({fold_residue({input_sum_register, input_carry_register}), first_pipe[LOOP_STAGE] ? 8'd0 : carry_residue});
    sum_residue <= fold_residue(loop_sum[15:0]);
    carry_residue <= fold_residue({high_residue, 6'd0, loop_sum[17:16]});
    low_nonzero <= |loop_sum[15:0];
  end

  // Compare and flag
  logic residue_error;
  logic zero_error;

  assign residue_error = fold_residue({sum_residue, carry_residue}) != input_residue_total;
  assign zero_error = first_pipe[CHECK_STAGE] & low_nonzero & ~modulus_even & ~bypass_out;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= valid_pipe[CHECK_STAGE] & (residue_error | residue_invalid_pipe[CHECK_STAGE] | zero_error);
    end
  end

  // Select the output limb
  logic [15:0] out_t_selected;
  logic [7:0]  out_t_residue_selected;

  if (HAS_BYPASS) begin : bypass_output
    logic [15:0] loop_low_previous;

    always_ff @(posedge clk) begin
      loop_low_previous <= loop_sum[15:0];
    end

    assign out_t_selected = bypass_out ? loop_low_previous : loop_sum[15:0];
    assign out_t_residue_selected = bypass_out ? sum_residue : fold_residue(loop_sum[15:0]);
  end else begin : direct_output
    assign out_t_selected = loop_sum[15:0];
    assign out_t_residue_selected = fold_residue(loop_sum[15:0]);
  end

  // Slot s+1 leaves as zero because no later step follows it
  assign out_t = last_pipe[LATENCY] ? 16'd0 : out_t_selected;
  assign out_t_residue = last_pipe[LATENCY] ? 8'd0 : out_t_residue_selected;

  // Stream protocol
  assert property (@(posedge clk) disable iff (!check_enable) !(valid_pipe[1] && !last_pipe[1]) || in_valid);
  assert property (@(posedge clk) disable iff (!check_enable) !pass_start || valid_pipe[4:1] == '0);
  assert property (@(posedge clk) disable iff (!check_enable) !inject || in_valid);

endmodule
