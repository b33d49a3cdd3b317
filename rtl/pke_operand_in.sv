// Operand stream input

module pke_operand_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        check_enable,

  input  logic [31:0] op_data,
  input  logic        op_valid,
  output logic        op_ready,

  input  logic        load_start,
  input  logic [8:0]  limb_count,
  input  logic [12:0] exponent_length,
  output logic        load_last_beat,

  output logic [15:0] n0_prime,
  output logic        modulus_even,

  output logic        modulus_write,
  output logic        operand_write,
  output logic [7:0]  word_address,
  output logic [47:0] word_data,

  output logic        residue_write,
  output logic [7:0]  residue_address,
  output logic [47:0] residue_data,

  output logic        exponent_write,
  output logic [7:0]  exponent_address,
  output logic [15:0] exponent_data
);

  localparam logic [1:0] PHASE_MODULUS = 2'd0;
  localparam logic [1:0] PHASE_SQUARE = 2'd1;
  localparam logic [1:0] PHASE_BASE = 2'd2;
  localparam logic [1:0] PHASE_EXPONENT = 2'd3;

  logic        loading;
  logic [1:0]  phase;
  logic [7:0]  beat_index;
  logic [7:0]  operand_beats;
  logic [7:0]  exponent_beats;
  logic        accept;
  logic        final_beat;
  logic        phase_end;

  logic        beat_valid;
  logic [1:0]  beat_phase;
  logic [7:0]  beat_word;
  logic        beat_last;
  logic [31:0] beat_data;

  logic [15:0] exponent_mask_low;
  logic [15:0] exponent_mask_high;
  logic [31:0] masked_data;
  logic [1:0]  triple_position;
  logic [7:0]  triple_index;
  logic [15:0] residue_pair;
  logic [47:0] residue_next;
  logic        high_pending;
  logic [15:0] high_word;
  logic [7:0]  high_address;

  logic        inverse_running;
  logic [3:0]  inverse_step;
  logic [15:0] inverse_limb;
  logic [15:0] inverse_accumulator;

  assign operand_beats = limb_count[8:1];
  assign exponent_beats = 8'((exponent_length + 13'd31) >> 5);
  assign accept = op_valid & op_ready;
  assign phase_end = (phase == PHASE_EXPONENT) ? (beat_index == exponent_beats - 8'd1) : (beat_index == operand_beats - 8'd1);
  assign final_beat = (phase == PHASE_EXPONENT) & phase_end;

  // Count beats through the four operands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loading <= 1'b0;
      op_ready <= 1'b0;
      phase <= PHASE_MODULUS;
      beat_index <= '0;
    end else if (load_start) begin
      loading <= 1'b1;
      op_ready <= 1'b1;
      phase <= PHASE_MODULUS;
      beat_index <= '0;
    end else if (accept) begin
      if (phase_end) begin
        phase <= phase + 2'd1;
        beat_index <= '0;
      end else begin
        beat_index <= beat_index + 8'd1;
      end
      loading <= ~final_beat;

      // Leave a free cycle after each exponent beat for its second word
      op_ready <= ~final_beat & ~(phase == PHASE_EXPONENT);
    end else begin
      op_ready <= loading;
    end
  end

  // Register the accepted beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      load_last_beat <= 1'b0;
    end else begin
      beat_valid <= accept;
      load_last_beat <= accept & final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= op_data;
      beat_phase <= phase;
      beat_word <= beat_index;
      beat_last <= phase_end;
    end
  end

  // Mask exponent bits at and above E in the last beat
  always_comb begin
    logic [31:0] mask;
    mask = (exponent_length[4:0] == 5'd0 || !beat_last) ? 32'hFFFF_FFFF : ((32'd1 << exponent_length[4:0]) - 32'd1);
    masked_data = beat_data & mask;
    exponent_mask_low = masked_data[15:0];
    exponent_mask_high = masked_data[31:16];
  end

  // Write limbs with their residues
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      modulus_write <= 1'b0;
      operand_write <= 1'b0;
    end else begin
      modulus_write <= beat_valid & ((beat_phase == PHASE_MODULUS) | (beat_phase == PHASE_SQUARE));
      operand_write <= beat_valid & (beat_phase == PHASE_BASE);
    end
  end

  always_ff @(posedge clk) begin
    word_address <= {beat_phase == PHASE_SQUARE, beat_word[6:0]};
    word_data <= {residue_of(beat_data[31:16]), beat_data[31:16], residue_of(beat_data[15:0]), beat_data[15:0]};
  end

  // Write the exponent a word a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exponent_write <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      exponent_write <= (beat_valid & (beat_phase == PHASE_EXPONENT)) | high_pending;
      high_pending <= beat_valid & (beat_phase == PHASE_EXPONENT);
    end
  end

  always_ff @(posedge clk) begin
    if (high_pending) begin
      exponent_address <= high_address;
      exponent_data <= high_word;
    end else begin
      exponent_address <= {beat_word[6:0], 1'b0};
      exponent_data <= exponent_mask_low;
    end
    high_address <= {beat_word[6:0], 1'b1};
    high_word <= exponent_mask_high;
  end

  // Gather six exponent residues for each word of product bank A
  // Place the pair with constant selects. Yosys writes a variable part-select on the left as a
  // select at a negative base, and Verilator ignores that base when it simulates the netlist.
  always_comb begin
    residue_pair = {residue_of(exponent_mask_high), residue_of(exponent_mask_low)};
    residue_next = (triple_position == 2'd0) ? 48'd0 : residue_data;
    case (triple_position)
      2'd0: residue_next[15:0] = residue_pair;
      2'd1: residue_next[31:16] = residue_pair;
      2'd2: residue_next[47:32] = residue_pair;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      residue_write <= 1'b0;
      triple_position <= '0;
      triple_index <= '0;
    end else if (load_start) begin
      residue_write <= 1'b0;
      triple_position <= '0;
      triple_index <= '0;
    end else if (beat_valid && beat_phase == PHASE_EXPONENT) begin
      residue_write <= (triple_position == 2'd2) | beat_last;
      if (triple_position == 2'd2) begin
        triple_position <= '0;
        triple_index <= triple_index + 8'd1;
      end else begin
        triple_position <= triple_position + 2'd1;
      end
    end else begin
      residue_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_phase == PHASE_EXPONENT) begin
      residue_address <= 8'd192 + triple_index;
      residue_data <= residue_next;
    end
  end

  // Derive n0' bit by bit from limb 0 of N in 16 cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inverse_running <= 1'b0;
      inverse_step <= '0;
    end else if (beat_valid && beat_phase == PHASE_MODULUS && beat_word == 8'd0) begin
      inverse_running <= 1'b1;
      inverse_step <= '0;
    end else if (inverse_running) begin
      inverse_running <= (inverse_step != 4'd15);
      inverse_step <= inverse_step + 4'd1;
    end
  end

  // Keep 1 + N*y in the accumulator so that bit i of it decides bit i of y
  always_ff @(posedge clk) begin
    if (beat_valid && beat_phase == PHASE_MODULUS && beat_word == 8'd0) begin
      inverse_limb <= beat_data[15:0];
      inverse_accumulator <= 16'd1;
      n0_prime <= '0;
      modulus_even <= ~beat_data[0];
    end else if (inverse_running) begin
      if (inverse_accumulator[inverse_step]) begin
        inverse_accumulator <= inverse_accumulator + (inverse_limb << inverse_step);
        n0_prime[inverse_step] <= 1'b1;
      end
    end
  end

  function automatic logic [7:0] residue_of(input logic [15:0] value);
    logic [8:0] sum;
    logic [7:0] folded;
    sum = {1'b0, value[15:8]} + {1'b0, value[7:0]};
    folded = sum[7:0] + {7'd0, sum[8]};
    residue_of = (folded == 8'hFF) ? 8'h00 : folded;
  endfunction

  // Residue bytes written to bank A stay canonical
  assert property (@(posedge clk) disable iff (!check_enable) !residue_write || ((residue_data[7:0] != 8'hFF) && (residue_data[15:8] != 8'hFF) && (residue_data[23:16] != 8'hFF) && (residue_data[31:24] != 8'hFF) && (residue_data[39:32] != 8'hFF) && (residue_data[47:40] != 8'hFF)));

endmodule
