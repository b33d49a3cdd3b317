// Job sequencer, pass schedule and replay

module pke_sequencer #(
  parameter int NUM_ELEMENTS = 4,
  parameter int ELEMENT_LATENCY = 11,
  parameter int TAG_WIDTH = 4
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  check_enable,
  input  logic                                  config_reset_n,

  input  logic                                  start_request,
  input  logic [2:0]                            job_oplen,
  input  logic [12:0]                           job_explen,
  input  logic [30:0]                           inject,
  input  logic [13:0]                           inject_multiply,
  input  logic                                  inject_write,

  output logic                                  engine_busy,
  output logic                                  start_accept,
  output logic                                  job_done_event,
  output logic                                  job_fault_event,
  output logic                                  job_error_event,
  output logic                                  inject_fired_event,
  output logic [31:0]                           cycles,
  output logic [7:0]                            replays,

  output logic [8:0]                            limb_count,
  output logic [12:0]                           exponent_length,
  output logic                                  load_start,
  input  logic                                  load_last_beat,
  input  logic                                  modulus_even,

  output logic                                  pass_issue,
  output logic [6:0]                            pass_index,
  output logic [TAG_WIDTH-1:0]                  pass_tag,
  output logic [1:0]                            pass_t_source,
  output logic [1:0]                            pass_b_source,
  output logic                                  pass_b_high,
  output logic                                  pass_a_ladder,
  output logic                                  pass_a_high,
  output logic                                  pass_inject,
  output logic                                  pass_bank,
  output logic                                  pass_last,
  output logic                                  pass_inject_subtract,
  output logic                                  pass_inject_borrow,

  output logic [3:0]                            inject_stream,
  output logic [8:0]                            inject_step,
  output logic [5:0]                            inject_bit,
  output logic [2:0]                            inject_element,
  input  logic                                  head_fired,
  input  logic                                  tail_fired,
  input  logic                                  result_fired,

  output logic                                  copy_recompute,
  output logic                                  copy_start,
  output logic                                  copy_full_rate,
  output logic                                  copy_source_bank,
  output logic [1:0]                            copy_destination,
  output logic [TAG_WIDTH-1:0]                  copy_tag,
  output logic                                  copy_inject_t,
  output logic                                  copy_inject_n,
  output logic                                  copy_inject_borrow,

  output logic [(1<<TAG_WIDTH)-1:0]             live_tags,
  output logic [(1<<TAG_WIDTH)-1:0]             writable_tags,
  output logic                                  fault_seen,

  output logic                                  exponent_read,
  output logic [7:0]                            exponent_address,
  output logic [2:0]                            exponent_field,
  output logic [7:0]                            residue_address,
  output logic [TAG_WIDTH-1:0]                  exponent_tag,
  output logic                                  exponent_flip,
  output logic [3:0]                            exponent_flip_bit,
  input  logic                                  exponent_valid,
  input  logic [15:0]                           exponent_word,
  input  logic                                  exponent_mismatch,
  input  logic [TAG_WIDTH-1:0]                  exponent_check_tag,

  input  logic [4:0]                            bank_mismatch,
  input  logic [4:0][TAG_WIDTH-1:0]             bank_tag,
  input  logic [NUM_ELEMENTS-1:0]               element_mismatch,
  input  logic [NUM_ELEMENTS-1:0][TAG_WIDTH-1:0] element_tag,
  input  logic                                  subtract_mismatch,
  input  logic [TAG_WIDTH-1:0]                  subtract_tag,
  input  logic                                  copy_mismatch,
  input  logic [TAG_WIDTH-1:0]                  copy_check_tag,

  output logic                                  preread_start,
  output logic [TAG_WIDTH-1:0]                  preread_tag,
  output logic                                  preread_inject,
  output logic                                  stream_start,
  output logic [TAG_WIDTH-1:0]                  stream_tag,
  output logic                                  stream_inject,
  output logic                                  release_first,
  output logic                                  zero_result,
  output logic                                  fault,
  input  logic                                  first_beat,
  input  logic                                  last_beat_accepted,
  input  logic                                  stream_mismatch
);

  localparam int TAGS = 1 << TAG_WIDTH;
  localparam int CHAIN_LATENCY = ELEMENT_LATENCY * NUM_ELEMENTS;
  localparam int WRITE_PAD = (CHAIN_LATENCY % 2 == 0) ? 1 : 0;

  // Schedule on the multiply timer. The copy of the previous multiply is strobed at 0 and reads
  // from COPY_LEAD on. Pass p is strobed at FIRST_PASS - ISSUE_LEAD + p*I and reaches element 0
  // at FIRST_PASS + p*I. The timer of multiply 0 reads 0 three cycles before the last operand
  // beat, which places the first result beat exactly (2E+3)*M + s/2 + 64 cycles after that beat.
  localparam int FIRST_PASS = 25;
  localparam int ISSUE_LEAD = 14;
  localparam int COPY_LEAD = 4;
  localparam int START_DELAY = -3;
  localparam int COPY_LATENCY = 8;

  localparam logic [1:0] T_ZERO = 2'd0;
  localparam logic [1:0] T_BANK_A = 2'd1;
  localparam logic [1:0] T_BANK_B = 2'd2;
  localparam logic [1:0] B_ONE = 2'd0;
  localparam logic [1:0] B_LADDER = 2'd1;
  localparam logic [1:0] B_OPERAND = 2'd2;
  localparam logic [1:0] DESTINATION_R0 = 2'd0;
  localparam logic [1:0] DESTINATION_R1 = 2'd1;
  localparam logic [1:0] DESTINATION_RESULT = 2'd2;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_LOAD = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;
  localparam logic [1:0] STATE_STREAM = 2'd3;

  localparam logic [15:0] NEVER = 16'h7FFF;

  // Job constants, decoded from the latched operand length
  logic [1:0]             state;
  logic [2:0]             job_length;
  logic [8:0]             interval;
  logic [6:0]             passes;
  logic [15:0]            multiply_end;
  logic [15:0]            first_pass_verify;
  logic [15:0]            final_verify;
  logic [15:0]            preread_time;
  logic [15:0]            copy_verify_offset;
  logic [15:0]            final_strobe;
  logic [15:0]            release_time;
  logic [15:0]            recompute_lead;
  logic [15:0]            exponent_time;
  logic [15:0]            rewind;
  logic [13:0]            final_multiply;

  // Multiply timer and units
  logic signed [15:0]     timer;
  logic [13:0]            multiply;
  logic                   kind_first;
  logic                   kind_second;
  logic                   kind_product;
  logic                   kind_square;
  logic                   kind_final;
  logic [7:0]             next_unit;
  logic [7:0]             verified;
  logic signed [15:0]     next_strobe;
  logic signed [15:0]     oldest_strobe;
  logic signed [15:0]     oldest_verify;
  logic [TAG_WIDTH-1:0]   tag_counter;
  logic [TAG_WIDTH-1:0]   oldest_tag;
  logic [TAGS-1:0]        live;
  logic                   copy_replay;
  logic                   copy_pending_start;
  logic signed [15:0]     copy_start_time;
  logic [TAG_WIDTH-1:0]   pass0_tag;

  // Ladder state
  logic [12:0]            exponent_position;
  logic [7:0]             exponent_group;
  logic                   ladder_bit;
  logic                   bank_base;
  logic                   previous_source_bank;
  logic [1:0]             previous_destination;
  logic [13:0]            copied_multiply;

  // Job outcome
  logic [1:0]             replay_count;
  logic                   fault_flag;
  logic                   spent;
  logic [31:0]            cycle_counter;
  logic                   release_pending;

  // Decoded injection
  logic                   armed;
  logic                   inject_repeat;
  logic [6:0]             inject_pass;
  logic                   any_fired;
  logic                   exponent_fired;

  // Per-cycle decisions
  logic [7:0]             last_unit;
  logic                   next_is_copy;
  logic                   next_is_final;
  logic                   oldest_is_copy;
  logic                   issue_now;
  logic                   verify_now;
  logic                   boundary_now;
  logic                   live_mismatch;
  logic                   fault_now;
  logic                   rewind_now;
  logic [6:0]             issue_pass;
  logic                   issue_out_bank;
  logic [1:0]             multiply_destination;
  logic                   start_now;

  logic [1:0]             accept_count;
  logic [1:0]             done_count;
  logic [1:0]             fault_count;
  logic [1:0]             error_count;
  logic [1:0]             fired_count;
  logic                   done_trigger;
  logic                   fault_trigger;
  logic                   error_trigger;

  // Fixed numbers of one operand length
  function automatic int limbs_of(input int oplen);
    return 64 * oplen;
  endfunction

  function automatic int interval_of(input int oplen);
    return limbs_of(oplen) + 6;
  endfunction

  function automatic int passes_of(input int oplen);
    return (limbs_of(oplen) + NUM_ELEMENTS - 1) / NUM_ELEMENTS;
  endfunction

  function automatic int multiply_of(input int oplen);
    return passes_of(oplen) * interval_of(oplen) + limbs_of(oplen) / 2 + 12 * NUM_ELEMENTS + 40;
  endfunction

  function automatic int pass_verify_of(input int oplen);
    return ISSUE_LEAD + CHAIN_LATENCY + limbs_of(oplen) + 5 + WRITE_PAD;
  endfunction

  function automatic int first_verify_of(input int oplen);
    return FIRST_PASS - ISSUE_LEAD + pass_verify_of(oplen);
  endfunction

  function automatic int copy_verify_of(input int oplen);
    return limbs_of(oplen) + COPY_LEAD + COPY_LATENCY - 1;
  endfunction

  function automatic int final_strobe_of(input int oplen);
    return FIRST_PASS - ISSUE_LEAD + (passes_of(oplen) - 1) * interval_of(oplen) + pass_verify_of(oplen) - COPY_LEAD + 1;
  endfunction

  function automatic int final_verify_of(input int oplen);
    return final_strobe_of(oplen) + limbs_of(oplen) + COPY_LEAD + COPY_LATENCY + 3;
  endfunction

  function automatic int preread_of(input int oplen);
    return final_strobe_of(oplen) + limbs_of(oplen) / 2 + COPY_LATENCY + COPY_LEAD - 4;
  endfunction

  function automatic int recompute_of(input int oplen);
    return limbs_of(oplen) / 2 + 2;
  endfunction

  function automatic int exponent_of(input int oplen);
    return FIRST_PASS + limbs_of(oplen) - 12;
  endfunction

  function automatic int release_of(input int oplen);
    return multiply_of(oplen) + limbs_of(oplen) / 2 + 64 - START_DELAY - 2;
  endfunction

  // Pick the value of the latched operand length
  function automatic logic [15:0] by_length(input logic [2:0] oplen, input int one, input int two, input int three, input int four);
    case (oplen)
      3'd2: return 16'(two);
      3'd3: return 16'(three);
      3'd4: return 16'(four);
      default: return 16'(one);
    endcase
  endfunction

  // Decode the injection register
  assign armed = inject[0] & ~spent;
  assign inject_repeat = inject[1];
  assign inject_stream = inject[5:2];
  assign inject_bit = inject[11:6];
  assign inject_step = inject[20:12];
  assign inject_pass = inject[27:21];
  assign inject_element = inject[30:28];

  // Accept a START when idle and out of reset on both sides
  assign start_now = (state == STATE_IDLE) & start_request & config_reset_n & (accept_count == 2'd0);

  // Units of the timeline: the copy of the previous multiply, the passes, and the final copy
  always_comb begin
    last_unit = kind_final ? 8'(passes) + 8'd1 : 8'(passes);
    next_is_copy = (next_unit == 8'd0) | (next_unit == 8'(passes) + 8'd1);
    next_is_final = next_unit == 8'(passes) + 8'd1;
    oldest_is_copy = (verified == 8'd0) | (verified == 8'(passes) + 8'd1);
    issue_pass = 7'(next_unit - 8'd1);
    issue_out_bank = bank_base ^ issue_pass[0];
    case ({kind_first, kind_second, kind_product, kind_square})
      4'b1000: multiply_destination = DESTINATION_R0;
      4'b0100: multiply_destination = DESTINATION_R1;
      4'b0010: multiply_destination = ladder_bit ? DESTINATION_R0 : DESTINATION_R1;
      4'b0001: multiply_destination = ladder_bit ? DESTINATION_R1 : DESTINATION_R0;
      default: multiply_destination = DESTINATION_RESULT;
    endcase
  end

  // Take only mismatches of live units
  always_comb begin
    live_mismatch = 1'b0;
    for (int bank = 0; bank < 5; bank++) begin
      live_mismatch = live_mismatch | (bank_mismatch[bank] & live[bank_tag[bank]]);
    end
    for (int element = 0; element < NUM_ELEMENTS; element++) begin
      live_mismatch = live_mismatch | (element_mismatch[element] & live[element_tag[element]]);
    end
    live_mismatch = live_mismatch | (exponent_mismatch & live[exponent_check_tag]);
    live_mismatch = live_mismatch | (subtract_mismatch & live[subtract_tag]);
    live_mismatch = live_mismatch | (copy_mismatch & live[copy_check_tag]);
    fault_now = (state == STATE_RUN) & live_mismatch;
    rewind_now = fault_now & (replay_count == 2'd0);
    issue_now = (state == STATE_RUN) & ~fault_now & (next_unit <= last_unit) & (timer == next_strobe);
    verify_now = (state == STATE_RUN) & ~fault_now & (next_unit > verified) & (timer == oldest_verify);
    boundary_now = (state == STATE_RUN) & ~fault_now & ~kind_final & (timer == signed'(multiply_end));
  end

  // Run the job phases
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      engine_busy <= 1'b0;
      load_start <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      load_start <= 1'b0;
      if (start_now) begin
        state <= STATE_LOAD;
        engine_busy <= 1'b1;
        load_start <= 1'b1;
      end else if (state == STATE_LOAD && load_last_beat) begin
        state <= STATE_RUN;
      end else if (state == STATE_RUN && (fault_now && !rewind_now)) begin
        state <= STATE_STREAM;
      end else if (state == STATE_RUN && verify_now && kind_final && verified == 8'(passes) + 8'd1) begin
        state <= STATE_STREAM;
      end else if (state == STATE_STREAM && last_beat_accepted) begin
        state <= STATE_IDLE;
        engine_busy <= 1'b0;
      end
      release_pending <= fault_now & ~rewind_now;
    end
  end

  // Latch the job parameters at START
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_length <= 3'd1;
    end else if (start_now) begin
      job_length <= job_oplen;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      exponent_length <= job_explen;
      final_multiply <= 14'({job_explen, 1'b0}) + 14'd2;
    end
  end

  always_comb begin
    limb_count = {job_length, 6'd0};
    interval = 9'(by_length(job_length, interval_of(1), interval_of(2), interval_of(3), interval_of(4)));
    passes = 7'(by_length(job_length, passes_of(1), passes_of(2), passes_of(3), passes_of(4)));
    multiply_end = by_length(job_length, multiply_of(1) - 1, multiply_of(2) - 1, multiply_of(3) - 1, multiply_of(4) - 1);
    first_pass_verify = by_length(job_length, first_verify_of(1), first_verify_of(2), first_verify_of(3), first_verify_of(4));
    copy_verify_offset = by_length(job_length, copy_verify_of(1), copy_verify_of(2), copy_verify_of(3), copy_verify_of(4));
    final_strobe = by_length(job_length, final_strobe_of(1), final_strobe_of(2), final_strobe_of(3), final_strobe_of(4));
    final_verify = by_length(job_length, final_verify_of(1), final_verify_of(2), final_verify_of(3), final_verify_of(4));
    preread_time = by_length(job_length, preread_of(1), preread_of(2), preread_of(3), preread_of(4));
    release_time = by_length(job_length, release_of(1), release_of(2), release_of(3), release_of(4));
    recompute_lead = by_length(job_length, recompute_of(1), recompute_of(2), recompute_of(3), recompute_of(4));
    exponent_time = by_length(job_length, exponent_of(1), exponent_of(2), exponent_of(3), exponent_of(4));
    rewind = by_length(job_length, 2 * interval_of(1), 2 * interval_of(2), 2 * interval_of(3), 2 * interval_of(4));
  end

  // Step the multiply timer
  // A replay moves the timer back by 2*I, so that the oldest unverified unit and all that follows
  // it run again exactly 2*I later. Events of units already verified are skipped on the way.
  always_ff @(posedge clk) begin
    if (state == STATE_LOAD && load_last_beat) begin
      timer <= 16'sd2 - 16'(START_DELAY);
    end else if (rewind_now) begin
      timer <= timer + 16'sd1 - signed'(rewind);
    end else if (boundary_now) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'sd1;
    end
  end

  // Advance the multiply and its ladder role
  always_ff @(posedge clk) begin
    if (state == STATE_LOAD && load_last_beat) begin
      multiply <= '0;
      kind_first <= 1'b1;
      kind_second <= 1'b0;
      kind_product <= 1'b0;
      kind_square <= 1'b0;
      kind_final <= 1'b0;
      exponent_position <= exponent_length - 13'd1;
      bank_base <= 1'b1;
    end else if (boundary_now) begin
      multiply <= multiply + 14'd1;
      kind_first <= 1'b0;
      kind_second <= kind_first;
      kind_product <= (multiply + 14'd1 != final_multiply) & (kind_second | kind_square);
      kind_square <= kind_product;
      kind_final <= multiply + 14'd1 == final_multiply;
      if (kind_square) begin
        exponent_position <= exponent_position - 13'd1;
      end
      bank_base <= bank_base ^ passes[0];
      previous_source_bank <= bank_base ^ ~passes[0];
      previous_destination <= multiply_destination;
      copied_multiply <= multiply;
    end
  end

  // Issue units in order, verify them in order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live <= '0;
      tag_counter <= '0;
      oldest_tag <= '0;
      next_unit <= '0;
      verified <= '0;
      oldest_verify <= NEVER;
      copy_replay <= 1'b0;
      copy_pending_start <= 1'b0;
    end else if (state == STATE_LOAD && load_last_beat) begin
      live <= '0;
      oldest_tag <= tag_counter;
      next_unit <= 8'd1;
      verified <= 8'd1;
      next_strobe <= 16'(FIRST_PASS - ISSUE_LEAD);
      oldest_strobe <= 16'(FIRST_PASS - ISSUE_LEAD);
      oldest_verify <= first_pass_verify;
      copy_replay <= 1'b0;
      copy_pending_start <= 1'b0;
    end else if (rewind_now) begin
      live <= '0;
      oldest_tag <= tag_counter;
      next_unit <= verified;
      copy_replay <= oldest_is_copy;
      copy_pending_start <= 1'b0;

      // Start a copy replay with its borrow pass, ahead of the write run
      if (oldest_is_copy) begin
        next_strobe <= oldest_strobe - signed'(recompute_lead);
        copy_start_time <= oldest_strobe;
      end else begin
        next_strobe <= oldest_strobe;
      end
    end else if (fault_now || (verify_now && kind_final && verified == 8'(passes) + 8'd1)) begin
      live <= '0;
    end else if (boundary_now) begin
      next_unit <= '0;
      verified <= '0;
      next_strobe <= '0;
      oldest_strobe <= '0;
      oldest_verify <= copy_verify_offset;
      copy_replay <= 1'b0;
    end else begin
      if (issue_now) begin
        live[tag_counter] <= 1'b1;
        tag_counter <= tag_counter + 1'b1;
        next_unit <= next_unit + 8'd1;
        next_strobe <= strobe_after(next_unit, next_strobe);
        if (next_is_copy) begin
          copy_replay <= 1'b0;
          copy_pending_start <= copy_replay;
        end
      end else if (copy_pending_start && timer == copy_start_time) begin
        copy_pending_start <= 1'b0;
      end
      if (verify_now) begin
        verified <= verified + 8'd1;
        oldest_tag <= oldest_tag + 1'b1;
        oldest_strobe <= strobe_after(verified, oldest_strobe);
        if (verified == 8'd0) begin
          oldest_verify <= first_pass_verify;
        end else if (verified < 8'(passes)) begin
          oldest_verify <= oldest_verify + signed'(16'(interval));
        end else if (verified == 8'(passes) && kind_final) begin
          oldest_verify <= final_verify;
        end else begin
          oldest_verify <= NEVER;
        end
      end
    end
  end

  function automatic logic signed [15:0] strobe_after(input logic [7:0] unit, input logic signed [15:0] strobe);
    if (unit == 8'd0) begin
      return 16'(FIRST_PASS - ISSUE_LEAD);
    end else if (unit < 8'(passes)) begin
      return strobe + signed'(16'(interval));
    end else if (unit == 8'(passes) && kind_final) begin
      return signed'(final_strobe);
    end else begin
      return NEVER;
    end
  endfunction

  // Only the oldest unit writes; pass 0 may write behind the copy it follows
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      writable_tags[tag] = live[tag] & ((TAG_WIDTH'(tag) == oldest_tag) | (oldest_is_copy & (verified == 8'd0) & (TAG_WIDTH'(tag) == oldest_tag + 1'b1)));
    end
  end

  assign live_tags = live;

  // Strobe the head and the tail for a pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_issue <= 1'b0;
    end else begin
      pass_issue <= issue_now & ~next_is_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now && !next_is_copy) begin
      pass_index <= issue_pass;
      pass_tag <= tag_counter;
      pass_bank <= issue_out_bank;
      pass_last <= issue_pass == passes - 7'd1;
      pass_t_source <= (issue_pass == 7'd0) ? T_ZERO : (issue_out_bank ? T_BANK_A : T_BANK_B);
      pass_inject <= armed & (inject_multiply == multiply) & (inject_pass == issue_pass);
      pass_inject_subtract <= armed & (inject_stream == 4'd5) & (inject_multiply == multiply) & (inject_pass == issue_pass) & (issue_pass == passes - 7'd1);
      pass_inject_borrow <= armed & (inject_stream == 4'd11) & (inject_multiply == multiply) & (issue_pass == passes - 7'd1);
      if (kind_first || kind_final) begin
        pass_b_source <= B_ONE;
        pass_b_high <= 1'b0;
      end else if (kind_second) begin
        pass_b_source <= B_OPERAND;
        pass_b_high <= 1'b0;
      end else if (kind_product) begin
        pass_b_source <= B_LADDER;
        pass_b_high <= 1'b1;
      end else begin
        pass_b_source <= B_LADDER;
        pass_b_high <= ladder_bit;
      end
      pass_a_ladder <= ~(kind_first | kind_second);
      pass_a_high <= (kind_first | kind_second) | (kind_square & ladder_bit);
      if (issue_pass == 7'd0) begin
        pass0_tag <= tag_counter;
      end
    end
  end

  // Strobe the tail for a copy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_recompute <= 1'b0;
      copy_start <= 1'b0;
    end else begin
      copy_recompute <= issue_now & next_is_copy & copy_replay;
      copy_start <= (issue_now & next_is_copy & ~copy_replay) | (copy_pending_start & (timer == copy_start_time) & ~fault_now);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now && next_is_copy) begin
      copy_tag <= tag_counter;
      copy_full_rate <= next_is_final;
      copy_source_bank <= next_is_final ? (bank_base ^ ~passes[0]) : previous_source_bank;
      copy_destination <= next_is_final ? DESTINATION_RESULT : previous_destination;
      copy_inject_t <= armed & (inject_stream == 4'd6) & (inject_multiply == (next_is_final ? multiply : copied_multiply));
      copy_inject_n <= armed & (inject_stream == 4'd7) & (inject_multiply == (next_is_final ? multiply : copied_multiply));
      copy_inject_borrow <= armed & (inject_stream == 4'd11) & (inject_multiply == (next_is_final ? multiply : copied_multiply));
    end else if (copy_pending_start && timer == copy_start_time) begin
      copy_inject_t <= copy_inject_t & armed;
      copy_inject_n <= copy_inject_n & armed;
    end
  end

  // Read the exponent word of this ladder step during pass 0 of the product
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exponent_read <= 1'b0;
      exponent_flip <= 1'b0;
    end else begin
      exponent_read <= (state == STATE_RUN) & kind_product & (timer == signed'(exponent_time)) & (next_unit >= 8'd2) & (verified <= 8'd1);
      exponent_flip <= (state == STATE_RUN) & kind_product & (timer == signed'(exponent_time)) & (next_unit >= 8'd2) & (verified <= 8'd1)
                     & armed & (inject_stream == 4'd10) & (inject_step == {1'b0, exponent_position[11:4]});
    end
  end

  // Locate the word and its residue in bank A
  // These registers follow the position over two cycles, long before the read that uses them.
  always_ff @(posedge clk) begin
    exponent_address <= exponent_position[11:4];
    exponent_group <= residue_group(exponent_position[11:4]);
    exponent_field <= 3'(exponent_address - 8'(exponent_group * 8'd6));
    residue_address <= 8'd192 + exponent_group;
    exponent_tag <= pass0_tag;
    exponent_flip_bit <= inject_bit[3:0];
  end

  assign exponent_fired = exponent_flip;

  // Divide the word index by 6
  // w*171 >> 10 equals w/6 for every 8-bit w.
  function automatic logic [7:0] residue_group(input logic [7:0] word);
    logic [17:0] product;
    product = 18'(word) * 18'd171;
    return 8'(product >> 10);
  endfunction

  always_ff @(posedge clk) begin
    if (exponent_valid) begin
      ladder_bit <= exponent_word[exponent_position[3:0]];
    end
  end

  // Start the pre-read and the stream of the final unit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      preread_start <= 1'b0;
      stream_start <= 1'b0;
      release_first <= 1'b0;
    end else begin
      preread_start <= (state == STATE_RUN) & ~fault_now & kind_final & (next_unit == 8'(passes) + 8'd2) & (verified == 8'(passes) + 8'd1) & (timer == signed'(preread_time));
      stream_start <= (verify_now & kind_final & (verified == 8'(passes) + 8'd1)) | (fault_now & ~rewind_now);
      release_first <= ((state == STATE_STREAM) & (timer == signed'(release_time))) | release_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now && next_is_final) begin
      preread_tag <= tag_counter;
    end
    preread_inject <= armed & (inject_stream == 4'd8);
    stream_inject <= armed & (inject_stream == 4'd9);
  end

  assign stream_tag = oldest_tag;
  assign zero_result = modulus_even;
  assign fault = fault_flag;

  // Count replays and raise FAULT on the second mismatch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_count <= '0;
      fault_flag <= 1'b0;
      fault_seen <= 1'b0;
    end else begin
      fault_seen <= fault_now;
      if (start_now) begin
        replay_count <= '0;
        fault_flag <= 1'b0;
      end else if (fault_now || (state == STATE_STREAM && stream_mismatch)) begin
        if (replay_count == 2'd0) begin
          replay_count <= 2'd1;
        end else begin
          fault_flag <= 1'b1;
        end
      end
    end
  end

  assign replays = {6'd0, replay_count};
  assign fault_trigger = (fault_now & ~rewind_now) | ((state == STATE_STREAM) & stream_mismatch & (replay_count != 2'd0) & ~fault_flag);
  assign error_trigger = stream_start & modulus_even;
  assign done_trigger = (state == STATE_STREAM) & last_beat_accepted;

  // Measure CYCLES from the last operand beat to the first result beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_counter <= '0;
      cycles <= '0;
    end else begin
      if (state == STATE_LOAD && load_last_beat) begin
        cycle_counter <= 32'd2;
      end else begin
        cycle_counter <= cycle_counter + 32'd1;
      end
      if (first_beat) begin
        cycles <= cycle_counter;
      end
    end
  end

  // Disarm a single injection once it fired
  assign any_fired = head_fired | tail_fired | result_fired | exponent_fired;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spent <= 1'b0;
    end else if (inject_write) begin
      spent <= 1'b0;
    end else if (any_fired && !inject_repeat) begin
      spent <= 1'b1;
    end
  end

  // Hold each event two cycles, then at least one low
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_count <= '0;
      done_count <= '0;
      fault_count <= '0;
      error_count <= '0;
      fired_count <= '0;
    end else begin
      accept_count <= next_event_count(accept_count, start_now);
      done_count <= next_event_count(done_count, done_trigger);
      fault_count <= next_event_count(fault_count, fault_trigger);
      error_count <= next_event_count(error_count, error_trigger);
      fired_count <= next_event_count(fired_count, any_fired);
    end
  end

  function automatic logic [1:0] next_event_count(input logic [1:0] count, input logic trigger);
    if (count == 2'd0) begin
      return trigger ? 2'd3 : 2'd0;
    end else begin
      return count - 2'd1;
    end
  endfunction

  assign start_accept = accept_count[1];
  assign job_done_event = done_count[1];
  assign job_fault_event = fault_count[1];
  assign job_error_event = error_count[1];
  assign inject_fired_event = fired_count[1];

  // A timeline ends with every unit verified
  assert property (@(posedge clk) disable iff (!check_enable) !boundary_now || ((verified == next_unit) && (next_unit == last_unit + 8'd1)));

  // The first beat is ready when it is released
  assert property (@(posedge clk) disable iff (!check_enable) !((state == STATE_STREAM) && !fault_flag && (timer == signed'(release_time))) || (verified == last_unit));

endmodule
