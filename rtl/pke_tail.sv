// Chain tail, final subtraction and copy

module pke_tail #(
  parameter int NUM_ELEMENTS = 4,
  parameter int ELEMENT_LATENCY = 11,
  parameter int TAG_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         check_enable,

  input  logic [8:0]                   limb_count,

  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic [TAG_WIDTH-1:0]         in_tag,
  input  logic [15:0]                  in_t,
  input  logic [7:0]                   in_t_residue,
  input  logic [15:0]                  in_n,
  input  logic [7:0]                   in_n_residue,

  input  logic                         pass_issue,
  input  logic [TAG_WIDTH-1:0]         pass_tag,
  input  logic                         pass_bank,
  input  logic                         pass_last,
  input  logic                         pass_inject_subtract,
  input  logic                         pass_inject_borrow,

  input  logic                         copy_recompute,
  input  logic                         copy_start,
  input  logic                         copy_full_rate,
  input  logic                         copy_source_bank,
  input  logic [1:0]                   copy_destination,
  input  logic [TAG_WIDTH-1:0]         copy_tag,
  input  logic                         copy_inject_t,
  input  logic                         copy_inject_n,
  input  logic                         copy_inject_borrow,

  input  logic [8:0]                   inject_step,
  input  logic [5:0]                   inject_bit,
  output logic                         inject_fired,

  input  logic [(1<<TAG_WIDTH)-1:0]    live_tags,
  input  logic [(1<<TAG_WIDTH)-1:0]    writable_tags,
  input  logic                         fault_seen,

  output logic                         product_a_read,
  output logic                         product_a_write,
  output logic [7:0]                   product_a_address,
  output logic [TAG_WIDTH-1:0]         product_a_tag,
  output logic                         product_b_read,
  output logic                         product_b_write,
  output logic [7:0]                   product_b_address,
  output logic [TAG_WIDTH-1:0]         product_b_tag,
  output logic [47:0]                  product_write_data,
  output logic                         product_flip,
  output logic                         modulus_read,
  output logic [7:0]                   modulus_address,
  output logic                         modulus_flip,
  output logic [5:0]                   flip_bit,
  output logic                         ladder_write,
  output logic                         operand_write,
  output logic [7:0]                   destination_address,
  output logic [47:0]                  destination_data,

  input  logic [47:0]                  product_a_data,
  input  logic [47:0]                  product_b_data,
  input  logic [47:0]                  modulus_data,

  output logic                         subtract_mismatch,
  output logic [TAG_WIDTH-1:0]         subtract_tag,
  output logic                         copy_mismatch,
  output logic [TAG_WIDTH-1:0]         copy_check_tag
);

  localparam int TAGS = 1 << TAG_WIDTH;
  localparam int CHAIN_LATENCY = ELEMENT_LATENCY * NUM_ELEMENTS;

  // Land pass writes on the odd cycles of a pass so that they never meet its reads
  localparam int WRITE_STAGES = (CHAIN_LATENCY % 2 == 0) ? 3 : 2;
  localparam int COPY_STAGES = 6;

  localparam logic [1:0] DESTINATION_R1 = 2'd1;
  localparam logic [1:0] DESTINATION_RESULT = 2'd2;

  // Pass table written at issue
  logic [TAGS-1:0]        table_bank;
  logic [TAGS-1:0]        table_last;
  logic [TAGS-1:0]        table_inject_subtract;
  logic [TAGS-1:0]        table_inject_borrow;

  logic [8:0]             slot;
  logic [8:0]             slot_next;
  logic [15:0]            held_limb;
  logic [7:0]             held_residue;

  // Pass write-back pipeline
  logic [WRITE_STAGES-1:0]                     write_valid;
  logic [WRITE_STAGES-1:0]                     write_bank;
  logic [WRITE_STAGES-1:0][7:0]                write_address;
  logic [WRITE_STAGES-1:0][47:0]               write_data;
  logic [WRITE_STAGES-1:0][TAG_WIDTH-1:0]      write_tag;
  logic                                        pass_write;
  logic                                        pass_write_bank;

  // Final subtraction of the last pass
  logic                   subtract_valid;
  logic                   subtract_first;
  logic                   subtract_final;
  logic                   subtract_flip;
  logic                   subtract_inject_borrow;
  logic [TAG_WIDTH-1:0]   subtract_input_tag;
  logic [15:0]            subtract_t;
  logic [7:0]             subtract_t_residue;
  logic [15:0]            subtract_n;
  logic [7:0]             subtract_n_residue;
  logic                   running_borrow;
  logic [16:0]            difference;
  logic [15:0]            difference_flipped;
  logic                   borrow_out;
  logic                   difference_valid;
  logic                   difference_final;
  logic                   difference_inject_borrow;
  logic [TAG_WIDTH-1:0]   difference_tag;
  logic [15:0]            difference_value;
  logic [7:0]             difference_t_residue;
  logic [7:0]             difference_n_residue;
  logic                   difference_borrow_in;
  logic                   difference_borrow_out;

  // Final borrow, held twice
  logic                   final_borrow_a;
  logic                   final_borrow_b;

  // Copy reads
  logic                   copy_active;
  logic                   copy_recomputing;
  logic                   copy_rate_full;
  logic                   copy_phase;
  logic [7:0]             copy_word;
  logic [7:0]             copy_read_address;
  logic                   copy_issue;
  logic                   copy_source;
  logic [1:0]             copy_target;
  logic                   copy_flip_t;
  logic                   copy_flip_n;
  logic                   copy_flip_borrow;

  logic [COPY_STAGES-1:0]      token_valid;
  logic [COPY_STAGES-1:0]      token_recompute;
  logic [COPY_STAGES-1:0]      token_first;
  logic [COPY_STAGES-1:0]      token_last;
  logic [COPY_STAGES-1:0]      token_top;
  logic [COPY_STAGES-1:0][7:0] token_word;

  logic [47:0]            cross_t;
  logic [47:0]            cross_n;

  logic                   copy_borrow;
  logic                   borrow_in;
  logic [15:0]            low_difference;
  logic                   middle_borrow;
  logic [15:0]            high_difference;
  logic                   word_borrow;

  logic [31:0]            subtracted;
  logic                   subtracted_borrow_in;
  logic                   subtracted_middle;
  logic                   subtracted_borrow_out;
  logic [47:0]            subtracted_t;
  logic [7:0]             subtracted_n_low_residue;
  logic [7:0]             subtracted_n_high_residue;

  logic [7:0]             low_residue;
  logic [7:0]             high_residue;
  logic                   residues_ok;

  logic [2:0]                               destination_valid;
  logic [2:0][7:0]                          destination_word;
  logic [2:0][47:0]                         destination_word_data;
  logic                                     copy_write;

  // Record each pass's bank and role
  always_ff @(posedge clk) begin
    if (pass_issue) begin
      table_bank[pass_tag] <= pass_bank;
      table_last[pass_tag] <= pass_last;
      table_inject_subtract[pass_tag] <= pass_inject_subtract;
      table_inject_borrow[pass_tag] <= pass_inject_borrow;
    end
  end

  // Count the slots of the arriving pass
  assign slot_next = in_first ? 9'd0 : slot + 9'd1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot <= slot_next;
    end
  end

  // Capture each limb with no logic ahead of the register
  // The slots of a pass are consecutive, so the held limb is always the one before.
  always_ff @(posedge clk) begin
    held_limb <= in_t;
    held_residue <= in_t_residue;
  end

  // Pack two limbs a word and carry the write across the die
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[WRITE_STAGES-2:0], in_valid & slot_next[0]};
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= {write_bank[WRITE_STAGES-2:0], table_bank[in_tag]};
    write_address <= {write_address[WRITE_STAGES-2:0], slot_next[8:1]};
    write_data <= {write_data[WRITE_STAGES-2:0], {in_t_residue, in_t, held_residue, held_limb}};
    write_tag <= {write_tag[WRITE_STAGES-2:0], in_tag};
  end

  // Drop writes of passes that may not write yet
  assign pass_write = write_valid[WRITE_STAGES-1] & writable_tags[write_tag[WRITE_STAGES-1]];
  assign pass_write_bank = write_bank[WRITE_STAGES-1];

  // Subtract N from the last pass as it leaves the chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      subtract_valid <= 1'b0;
    end else begin
      subtract_valid <= in_valid & table_last[in_tag] & (slot_next <= limb_count);
    end
  end

  always_ff @(posedge clk) begin
    subtract_first <= in_first;
    subtract_final <= slot_next == limb_count;
    subtract_flip <= table_inject_subtract[in_tag] & (slot_next == inject_step);
    subtract_inject_borrow <= table_inject_borrow[in_tag];
    subtract_input_tag <= in_tag;
    subtract_t <= in_t;
    subtract_t_residue <= in_t_residue;
    subtract_n <= in_n;
    subtract_n_residue <= in_n_residue;
  end

  always_comb begin
    logic borrow_in;
    logic [15:0] flip_mask;
    borrow_in = ~subtract_first & running_borrow;
    difference = {1'b0, subtract_t} - {1'b0, subtract_n} - {16'd0, borrow_in};
    flip_mask = (subtract_flip && inject_bit < 6'd16) ? (16'd1 << inject_bit[3:0]) : 16'd0;
    difference_flipped = difference[15:0] ^ flip_mask;
    borrow_out = difference[16] ^ (subtract_flip & (inject_bit == 6'd16));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
      running_borrow <= 1'b0;
    end else begin
      difference_valid <= subtract_valid;
      if (subtract_valid) begin
        running_borrow <= borrow_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    difference_final <= subtract_valid & subtract_final;
    difference_inject_borrow <= subtract_inject_borrow;
    difference_tag <= subtract_input_tag;
    difference_value <= difference_flipped;
    difference_t_residue <= subtract_t_residue;
    difference_n_residue <= subtract_n_residue;
    difference_borrow_in <= ~subtract_first & running_borrow;
    difference_borrow_out <= borrow_out;
  end

  // Check each difference limb mod 255
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      subtract_mismatch <= 1'b0;
    end else begin
      subtract_mismatch <= difference_valid & (residue_of(difference_value) != expected_residue(difference_t_residue, difference_n_residue, difference_borrow_in, difference_borrow_out));
    end
  end

  always_ff @(posedge clk) begin
    subtract_tag <= difference_tag;
  end

  // Keep the final borrow twice
  // The borrow pass of a copy replay reloads both copies.
  logic borrow_reload_fired;

  assign borrow_reload_fired = token_valid[COPY_STAGES-1] & token_recompute[COPY_STAGES-1] & token_last[COPY_STAGES-1] & copy_flip_borrow;

  always_ff @(posedge clk) begin
    if (difference_final) begin
      final_borrow_a <= running_borrow ^ difference_inject_borrow;
      final_borrow_b <= running_borrow;
    end else if (token_valid[COPY_STAGES-1] && token_recompute[COPY_STAGES-1] && token_last[COPY_STAGES-1]) begin
      final_borrow_a <= subtracted_borrow_out ^ copy_flip_borrow;
      final_borrow_b <= subtracted_borrow_out;
    end
  end

  // Issue the copy reads, in full or on alternate cycles
  assign copy_issue = copy_active & (copy_rate_full | ~copy_phase);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_active <= 1'b0;
      copy_recomputing <= 1'b0;
      copy_rate_full <= 1'b0;
      copy_phase <= 1'b0;
      copy_word <= '0;
    end else if (copy_recompute) begin
      copy_active <= 1'b1;
      copy_recomputing <= 1'b1;
      copy_rate_full <= 1'b1;
      copy_phase <= 1'b0;
      copy_word <= '0;
    end else if (copy_start) begin
      copy_active <= 1'b1;
      copy_recomputing <= 1'b0;
      copy_rate_full <= copy_full_rate;
      copy_phase <= 1'b0;
      copy_word <= '0;
    end else if (copy_active) begin
      copy_phase <= ~copy_phase;
      if (copy_issue) begin
        copy_word <= copy_word + 8'd1;
        if (copy_word == copy_last_word(copy_recomputing, limb_count)) begin
          copy_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_recompute || copy_start) begin
      copy_source <= copy_source_bank;
      copy_target <= copy_destination;
      copy_flip_t <= copy_inject_t;
      copy_flip_n <= copy_inject_n;
      copy_flip_borrow <= copy_inject_borrow;
    end
  end

  // Register the copy read requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_a_read <= 1'b0;
      product_b_read <= 1'b0;
      modulus_read <= 1'b0;
      product_flip <= 1'b0;
      modulus_flip <= 1'b0;
    end else begin
      product_a_read <= copy_issue & ~copy_source;
      product_b_read <= copy_issue & copy_source;
      modulus_read <= copy_issue & (copy_word < 8'(limb_count[8:1]));
      product_flip <= copy_issue & copy_flip_t & (9'(copy_word) == inject_step);
      modulus_flip <= copy_issue & copy_flip_n & (9'(copy_word) == inject_step) & (copy_word < 8'(limb_count[8:1]));
    end
  end

  always_ff @(posedge clk) begin
    modulus_address <= copy_word;
    flip_bit <= inject_bit;
  end

  assign inject_fired = product_flip | modulus_flip | (subtract_valid & subtract_flip) | (difference_final & difference_inject_borrow) | borrow_reload_fired;

  // Copy reads of one bank may meet pass writes of the other
  assign product_a_address = product_a_read ? copy_read_address : write_address[WRITE_STAGES-1];
  assign product_b_address = product_b_read ? copy_read_address : write_address[WRITE_STAGES-1];
  assign product_a_tag = product_a_read ? copy_tag : write_tag[WRITE_STAGES-1];
  assign product_b_tag = product_b_read ? copy_tag : write_tag[WRITE_STAGES-1];
  assign product_write_data = write_data[WRITE_STAGES-1];
  assign product_a_write = pass_write & ~pass_write_bank;
  assign product_b_write = pass_write & pass_write_bank;

  always_ff @(posedge clk) begin
    copy_read_address <= copy_word;
  end

  // Follow each copy word through the read latency
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[COPY_STAGES-2:0], copy_issue};
    end
  end

  always_ff @(posedge clk) begin
    token_recompute <= {token_recompute[COPY_STAGES-2:0], copy_recomputing};
    token_first <= {token_first[COPY_STAGES-2:0], copy_word == 8'd0};
    token_last <= {token_last[COPY_STAGES-2:0], copy_word == copy_last_word(copy_recomputing, limb_count)};
    token_top <= {token_top[COPY_STAGES-2:0], copy_word == 8'(limb_count[8:1])};
    token_word <= {token_word[COPY_STAGES-2:0], copy_word};
  end

  // Bring T and N across the die
  always_ff @(posedge clk) begin
    if (token_valid[3]) begin
      cross_t <= copy_source ? product_b_data : product_a_data;
      cross_n <= token_top[3] ? 48'd0 : modulus_data;
    end
  end

  // Subtract N from T word by word, the borrow running from word to word
  always_comb begin
    borrow_in = ~token_first[COPY_STAGES-2] & copy_borrow;
    {middle_borrow, low_difference} = {1'b0, cross_t[15:0]} - {1'b0, cross_n[15:0]} - {16'd0, borrow_in};
    {word_borrow, high_difference} = {1'b0, cross_t[39:24]} - {1'b0, cross_n[39:24]} - {16'd0, middle_borrow};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_borrow <= 1'b0;
    end else if (token_valid[COPY_STAGES-2]) begin
      copy_borrow <= word_borrow;
    end
  end

  always_ff @(posedge clk) begin
    subtracted <= {high_difference, low_difference};
    subtracted_borrow_in <= borrow_in;
    subtracted_middle <= middle_borrow;
    subtracted_borrow_out <= word_borrow;
    subtracted_t <= cross_t;
    subtracted_n_low_residue <= cross_n[23:16];
    subtracted_n_high_residue <= cross_n[47:40];
  end

  // Check the difference mod 255 and pick T or T - N by the final borrow
  always_comb begin
    low_residue = residue_of(subtracted[15:0]);
    high_residue = residue_of(subtracted[31:16]);
    residues_ok = (low_residue == expected_residue(subtracted_t[23:16], subtracted_n_low_residue, subtracted_borrow_in, subtracted_middle))
                & (high_residue == expected_residue(subtracted_t[47:40], subtracted_n_high_residue, subtracted_middle, subtracted_borrow_out));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_mismatch <= 1'b0;
      destination_valid <= '0;
    end else begin
      copy_mismatch <= token_valid[COPY_STAGES-1] & (~residues_ok | (~token_recompute[COPY_STAGES-1] & (final_borrow_a != final_borrow_b)));
      destination_valid <= {destination_valid[1:0], token_valid[COPY_STAGES-1] & ~token_recompute[COPY_STAGES-1]};
    end
  end

  always_ff @(posedge clk) begin
    copy_check_tag <= copy_tag;
    destination_word <= {destination_word[1:0], {copy_target == DESTINATION_R1 || copy_target == DESTINATION_RESULT, token_word[COPY_STAGES-1][6:0]}};
    if (final_borrow_a) begin
      destination_word_data <= {destination_word_data[1:0], subtracted_t};
    end else begin
      destination_word_data <= {destination_word_data[1:0], {high_residue, subtracted[31:16], low_residue, subtracted[15:0]}};
    end
  end

  // Write the selected word to the ladder or the result region
  assign copy_write = destination_valid[2] & writable_tags[copy_tag];
  assign ladder_write = copy_write & (copy_target != DESTINATION_RESULT);
  assign operand_write = copy_write & (copy_target == DESTINATION_RESULT);
  assign destination_address = destination_word[2];
  assign destination_data = destination_word_data[2];

  function automatic logic [7:0] copy_last_word(input logic recomputing, input logic [8:0] limbs);
    copy_last_word = recomputing ? 8'(limbs[8:1]) : 8'(limbs[8:1]) - 8'd1;
  endfunction

  function automatic logic [7:0] residue_of(input logic [15:0] value);
    logic [8:0] sum;
    logic [7:0] folded;
    sum = {1'b0, value[15:8]} + {1'b0, value[7:0]};
    folded = sum[7:0] + {7'd0, sum[8]};
    residue_of = (folded == 8'hFF) ? 8'h00 : folded;
  endfunction

  // Expect the residue of a difference limb
  // The limb is t - n - borrow_before + 2^16 borrow_after, and 2^16 is 1 mod 255.
  function automatic logic [7:0] expected_residue(input logic [7:0] t_residue, input logic [7:0] n_residue, input logic borrow_before, input logic borrow_after);
    logic [9:0] total;
    total = 10'(t_residue) + 10'd255 - 10'(n_residue) + 10'(borrow_after) + 10'd255 - 10'(borrow_before);
    if (total >= 10'd510) begin
      total = total - 10'd510;
    end
    if (total >= 10'd255) begin
      total = total - 10'd255;
    end
    expected_residue = total[7:0];
  endfunction

  // Product-bank writes stop within 5 cycles of a faulty step and stay stopped
  logic [2:0] inhibit_window;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inhibit_window <= '0;
    end else if (fault_seen) begin
      inhibit_window <= 3'd7;
    end else if (inhibit_window != 3'd0) begin
      inhibit_window <= inhibit_window - 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!check_enable) !(fault_seen || inhibit_window != 3'd0) || !(product_a_write || product_b_write));

  // A live pass is never held back by the write order
  assert property (@(posedge clk) disable iff (!check_enable) !(write_valid[WRITE_STAGES-1] && live_tags[write_tag[WRITE_STAGES-1]]) || writable_tags[write_tag[WRITE_STAGES-1]]);

  // Ladder and result writes wait for the verified last pass
  assert property (@(posedge clk) disable iff (!check_enable) !(destination_valid[2] && live_tags[copy_tag]) || writable_tags[copy_tag]);

  // Copy reads and pass writes never share a product bank cycle
  assert property (@(posedge clk) disable iff (!check_enable) !(product_a_read && product_a_write) && !(product_b_read && product_b_write));

endmodule
