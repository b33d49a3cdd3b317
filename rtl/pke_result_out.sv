// Result stream output

module pke_result_out #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 check_enable,

  input  logic [8:0]           limb_count,

  input  logic                 job_start,
  input  logic                 preread_start,
  input  logic [TAG_WIDTH-1:0] preread_tag,
  input  logic                 preread_inject,
  input  logic                 stream_start,
  input  logic [TAG_WIDTH-1:0] stream_tag,
  input  logic                 stream_inject,
  input  logic                 release_first,
  input  logic                 zero_result,
  input  logic                 fault,
  input  logic [8:0]           inject_step,
  input  logic [5:0]           inject_bit,
  output logic                 inject_fired,

  output logic                 operand_read,
  output logic [7:0]           operand_address,
  output logic [TAG_WIDTH-1:0] operand_tag,
  output logic                 operand_flip,
  output logic [5:0]           flip_bit,
  input  logic [47:0]          operand_data,
  input  logic                 check_mismatch,

  output logic [31:0]          res_data,
  output logic                 res_valid,
  input  logic                 res_ready,

  output logic                 first_beat,
  output logic                 last_beat_accepted,
  output logic                 stream_mismatch
);

  localparam int DEPTH = 8;
  localparam int READ_STAGES = 5;

  logic                         preread_active;
  logic [6:0]                   preread_word;
  logic                         preread_issue;
  logic                         preread_flip;

  logic                         streaming;
  logic [7:0]                   issue_word;
  logic                         stream_issue;
  logic                         stream_flip;
  logic [3:0]                   in_flight;
  logic                         squash;

  logic [READ_STAGES-1:0]       token_valid;
  logic [READ_STAGES-1:0][6:0]  token_word;
  logic [31:0]                  held_beat;

  logic [DEPTH-1:0][31:0]       fifo_data;
  logic [$clog2(DEPTH)-1:0]     fifo_read;
  logic [$clog2(DEPTH)-1:0]     fifo_write;
  logic [$clog2(DEPTH):0]       fifo_count;
  logic                         fifo_push;
  logic                         fifo_pop;

  logic                         released;
  logic                         zeroing;
  logic [2:0]                   fault_wait;
  logic [7:0]                   beats_loaded;
  logic [7:0]                   beats_accepted;
  logic [7:0]                   beat_total;
  logic                         seen_first;
  logic                         can_offer;
  logic                         load_beat;
  logic                         accept;
  logic [$clog2(DEPTH):0]       count_after_push;
  logic [$clog2(DEPTH):0]       count_after_pop;

  assign beat_total = 8'(limb_count[8:1]);

  // Read the whole result region once before the stream
  assign preread_issue = preread_active;
  assign preread_flip = preread_inject & (9'(preread_word) == inject_step);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      preread_active <= 1'b0;
      preread_word <= '0;
    end else if (preread_start) begin
      preread_active <= 1'b1;
      preread_word <= '0;
    end else if (preread_active) begin
      preread_word <= preread_word + 7'd1;
      preread_active <= (8'(preread_word) != beat_total - 8'd1);
    end
  end

  // Fetch stream words ahead while the buffer has room
  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < READ_STAGES; stage++) begin
      in_flight = in_flight + {3'd0, token_valid[stage]};
    end
    squash = token_valid[READ_STAGES-1] & check_mismatch;
    stream_issue = streaming & ~zero_result & ~zeroing & ~fault & ~squash & (issue_word < beat_total) & ((5'(in_flight) + 5'(fifo_count)) < 5'(DEPTH));
    stream_flip = stream_inject & (9'(issue_word) == inject_step);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      streaming <= 1'b0;
      issue_word <= '0;
    end else if (job_start) begin
      streaming <= 1'b0;
      issue_word <= '0;
    end else if (stream_start) begin
      streaming <= 1'b1;
      issue_word <= '0;
    end else if (squash) begin
      issue_word <= {1'b0, token_word[READ_STAGES-1]};
    end else if (stream_issue) begin
      issue_word <= issue_word + 8'd1;
    end
  end

  // Register the read request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_read <= 1'b0;
      operand_flip <= 1'b0;
    end else begin
      operand_read <= preread_issue | stream_issue;
      operand_flip <= (preread_issue & preread_flip) | (stream_issue & stream_flip);
    end
  end

  always_ff @(posedge clk) begin
    operand_address <= preread_issue ? {1'b1, preread_word} : {1'b1, issue_word[6:0]};
    operand_tag <= preread_issue ? preread_tag : stream_tag;
    flip_bit <= inject_bit;
  end

  assign inject_fired = operand_flip;

  // Follow stream reads to their check
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid <= '0;
    end else if (squash) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[READ_STAGES-2:0], stream_issue};
    end
  end

  always_ff @(posedge clk) begin
    token_word <= {token_word[READ_STAGES-2:0], issue_word[6:0]};
    held_beat <= {operand_data[39:24], operand_data[15:0]};
  end

  assign stream_mismatch = squash;

  // Buffer words that passed their check
  assign fifo_push = token_valid[READ_STAGES-1] & ~check_mismatch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else if (job_start || stream_start) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_pop ? count_after_pop : count_after_push;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= held_beat;
    end
  end

  // Hold further beats a few cycles once a fault is known
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released <= 1'b0;
      zeroing <= 1'b0;
      fault_wait <= '0;
    end else if (job_start || stream_start) begin
      released <= 1'b0;
      zeroing <= zero_result;
      fault_wait <= '0;
    end else begin
      if (release_first) begin
        released <= 1'b1;
      end
      if (fault && !zeroing) begin
        zeroing <= 1'b1;
        fault_wait <= 3'd4;
      end else if (fault_wait != 3'd0) begin
        fault_wait <= fault_wait - 3'd1;
      end
    end
  end

  // Offer one beat at a time
  // res_ready arrives late in the cycle, so it only selects between values prepared without it.
  assign can_offer = (released | release_first) & (fault_wait == 3'd0) & ~(fault && !zeroing) & (beats_loaded < beat_total) & (zeroing | (fifo_count != '0));
  assign accept = res_valid & res_ready;
  assign load_beat = can_offer & (~res_valid | res_ready);
  assign fifo_pop = load_beat & (fifo_count != '0);
  assign count_after_push = fifo_count + {3'd0, fifo_push};
  assign count_after_pop = count_after_push - 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      beats_loaded <= '0;
      beats_accepted <= '0;
      seen_first <= 1'b0;
    end else if (job_start || stream_start) begin
      res_valid <= 1'b0;
      beats_loaded <= '0;
      beats_accepted <= '0;
      seen_first <= 1'b0;
    end else begin
      if (load_beat) begin
        res_valid <= 1'b1;
        beats_loaded <= beats_loaded + 8'd1;
      end else if (accept) begin
        res_valid <= 1'b0;
      end
      if (accept) begin
        beats_accepted <= beats_accepted + 8'd1;
      end
      if (res_valid) begin
        seen_first <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      res_data <= (fifo_count != '0) ? fifo_data[fifo_read] : 32'd0;
    end
  end

  assign first_beat = res_valid & ~seen_first;
  assign last_beat_accepted = accept & (beats_accepted == beat_total - 8'd1);

  // Offered data stays put until taken
  assert property (@(posedge clk) disable iff (!check_enable) !($past(res_valid) && !$past(res_ready)) || (res_valid && (res_data == $past(res_data))));

endmodule
