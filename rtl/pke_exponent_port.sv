// Exponent macro port

module pke_exponent_port #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 check_enable,
  input  logic                 scan_enable,

  input  logic                 load_write,
  input  logic [7:0]           load_address,
  input  logic [15:0]          load_data,

  input  logic                 read_request,
  input  logic [7:0]           read_address,
  input  logic [2:0]           read_field,
  input  logic [TAG_WIDTH-1:0] read_tag,
  input  logic                 read_flip,
  input  logic [3:0]           read_flip_bit,

  input  logic [47:0]          residue_word,

  output logic                 macro_clk,
  output logic                 macro_enable,
  output logic                 macro_write,
  output logic                 macro_read,
  output logic [7:0]           macro_address,
  output logic [15:0]          macro_write_data,
  input  logic [15:0]          macro_read_data,

  output logic                 word_valid,
  output logic [15:0]          word,
  output logic                 check_mismatch,
  output logic [TAG_WIDTH-1:0] check_tag
);

  logic                 port_flip;
  logic [3:0]           port_flip_bit;
  logic [2:0]           port_field;
  logic [TAG_WIDTH-1:0] port_tag;

  logic                 output_read;
  logic [15:0]          output_flip_mask;
  logic [2:0]           output_field;
  logic [TAG_WIDTH-1:0] output_tag;

  logic                 capture_read;
  logic [15:0]          capture_flip_mask;
  logic [2:0]           capture_field;
  logic [TAG_WIDTH-1:0] capture_tag;
  logic                 capture_clk;
  logic [15:0]          capture_word;

  logic [15:0]          checked_word;
  logic [7:0]           stored_residue;
  logic [7:0]           word_residue;

  // Register the access next to the macro
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      macro_enable <= load_write | read_request;
      macro_write <= load_write;
      macro_read <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= load_write ? load_address : read_address;
    macro_write_data <= load_data;
    port_flip <= read_flip;
    port_flip_bit <= read_flip_bit;
    port_field <= read_field;
    port_tag <= read_tag;
  end

  // Clock the macro only on an access
  pke_clock_gate u_macro_gate (
    .clk(clk),
    .enable(macro_enable),
    .scan_enable(scan_enable),
    .gated_clk(macro_clk)
  );

  // Follow the read while the macro drives A_DOUT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_read <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      output_read <= macro_read;
      capture_read <= output_read;
    end
  end

  always_ff @(posedge clk) begin
    output_flip_mask <= port_flip ? (16'd1 << port_flip_bit) : 16'd0;
    output_field <= port_field;
    output_tag <= port_tag;
    capture_flip_mask <= output_flip_mask;
    capture_field <= output_field;
    capture_tag <= output_tag;
  end

  // Capture A_DOUT with no logic ahead of the register
  pke_clock_gate u_capture_gate (
    .clk(clk),
    .enable(output_read),
    .scan_enable(scan_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= macro_read_data;
  end

  // Pick the stored residue of this word from the bank word
  always_comb begin
    checked_word = capture_word ^ capture_flip_mask;
    stored_residue = residue_word[8*capture_field +: 8];
    word_residue = residue_of(checked_word);
  end

  // Compare and hand the word on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      check_mismatch <= 1'b0;
    end else begin
      word_valid <= capture_read;
      check_mismatch <= capture_read & (word_residue != stored_residue);
    end
  end

  always_ff @(posedge clk) begin
    word <= checked_word;
    check_tag <= capture_tag;
  end

  function automatic logic [7:0] residue_of(input logic [15:0] value);
    logic [8:0] sum;
    logic [7:0] folded;
    sum = {1'b0, value[15:8]} + {1'b0, value[7:0]};
    folded = sum[7:0] + {7'd0, sum[8]};
    residue_of = (folded == 8'hFF) ? 8'h00 : folded;
  endfunction

  // Loads and checked reads never meet
  assert property (@(posedge clk) disable iff (!check_enable) !(load_write && read_request));

endmodule
