// SRAM bank port

module pke_bank_port #(
  parameter int CHANNELS = 4,
  parameter int TAG_WIDTH = 4
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                check_enable,
  input  logic                                scan_enable,

  input  logic [CHANNELS-1:0]                 request_read,
  input  logic [CHANNELS-1:0]                 request_write,
  input  logic [CHANNELS-1:0]                 request_check,
  input  logic [CHANNELS-1:0]                 request_flip,
  input  logic [CHANNELS-1:0][5:0]            request_flip_bit,
  input  logic [CHANNELS-1:0][7:0]            request_address,
  input  logic [CHANNELS-1:0][47:0]           request_write_data,
  input  logic [CHANNELS-1:0][TAG_WIDTH-1:0]  request_tag,

  output logic                                macro_clk,
  output logic                                macro_enable,
  output logic                                macro_write,
  output logic                                macro_read,
  output logic [7:0]                          macro_address,
  output logic [47:0]                         macro_write_data,
  input  logic [47:0]                         macro_read_data,

  output logic [47:0]                         read_data,
  output logic                                check_mismatch,
  output logic [TAG_WIDTH-1:0]                check_tag
);

  logic                       any_read;
  logic                       any_write;
  logic                       any_check;
  logic                       any_flip;
  logic [5:0]                 selected_flip_bit;
  logic [7:0]                 selected_address;
  logic [47:0]                selected_write_data;
  logic [TAG_WIDTH-1:0]       selected_tag;

  logic                       port_check;
  logic                       port_flip;
  logic [5:0]                 port_flip_bit;
  logic [TAG_WIDTH-1:0]       port_tag;

  logic                       output_read;
  logic                       output_check;
  logic                       output_flip;
  logic [5:0]                 output_flip_bit;
  logic [TAG_WIDTH-1:0]       output_tag;

  logic                       capture_read;
  logic                       capture_check;
  logic                       capture_flip;
  logic [5:0]                 capture_flip_bit;
  logic [TAG_WIDTH-1:0]       capture_tag;
  logic                       capture_clk;
  logic [47:0]                capture_word;

  logic [7:0]                 low_fold;
  logic [7:0]                 high_fold;

  // Merge the channels
  always_comb begin
    any_read = 1'b0;
    any_write = 1'b0;
    any_check = 1'b0;
    any_flip = 1'b0;
    selected_flip_bit = '0;
    selected_address = '0;
    selected_write_data = '0;
    selected_tag = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      any_read = any_read | request_read[channel];
      any_write = any_write | request_write[channel];
      if (request_read[channel] || request_write[channel]) begin
        any_check = any_check | (request_read[channel] & request_check[channel]);
        any_flip = any_flip | (request_read[channel] & request_flip[channel]);
        selected_flip_bit = selected_flip_bit | request_flip_bit[channel];
        selected_address = selected_address | request_address[channel];
        selected_write_data = selected_write_data | request_write_data[channel];
        selected_tag = selected_tag | request_tag[channel];
      end
    end
  end

  // Register the access next to the macro
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
      port_check <= 1'b0;
      port_flip <= 1'b0;
    end else begin
      macro_enable <= any_read | any_write;
      macro_write <= any_write;
      macro_read <= any_read;
      port_check <= any_check;
      port_flip <= any_flip;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= selected_address;
    macro_write_data <= selected_write_data;
    port_flip_bit <= selected_flip_bit;
    port_tag <= selected_tag;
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
      output_check <= 1'b0;
      output_flip <= 1'b0;
      capture_read <= 1'b0;
      capture_check <= 1'b0;
      capture_flip <= 1'b0;
    end else begin
      output_read <= macro_read;
      output_check <= port_check;
      output_flip <= port_flip;
      capture_read <= output_read;
      capture_check <= output_check;
      capture_flip <= output_flip;
    end
  end

  always_ff @(posedge clk) begin
    output_flip_bit <= port_flip_bit;
    output_tag <= port_tag;
    capture_tag <= output_tag;
    capture_flip_bit <= output_flip_bit;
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

  // Apply an injected bit flip after the capture
  assign read_data = capture_word ^ (capture_flip ? (48'd1 << capture_flip_bit) : 48'd0);

  // Fold each limb to its canonical residue
  always_comb begin
    low_fold = residue_of(read_data[15:0]);
    high_fold = residue_of(read_data[39:24]);
  end

  // Compare with the stored residues
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_mismatch <= 1'b0;
    end else begin
      check_mismatch <= capture_read & capture_check & ((low_fold != read_data[23:16]) | (high_fold != read_data[47:40]));
    end
  end

  always_ff @(posedge clk) begin
    check_tag <= capture_tag;
  end

  function automatic logic [7:0] residue_of(input logic [15:0] value);
    logic [8:0] sum;
    logic [7:0] folded;
    sum = {1'b0, value[15:8]} + {1'b0, value[7:0]};
    folded = sum[7:0] + {7'd0, sum[8]};
    residue_of = (folded == 8'hFF) ? 8'h00 : folded;
  endfunction

  // One requester a cycle
  assert property (@(posedge clk) disable iff (!check_enable) $countones(request_read | request_write) <= 1);

  // Reads and writes take alternate cycles of the single port
  assert property (@(posedge clk) disable iff (!check_enable) !(any_read && any_write));

  // Residue fields stay canonical in the macro
  assert property (@(posedge clk) disable iff (!check_enable) !macro_write || ((macro_write_data[23:16] != 8'hFF) && (macro_write_data[47:40] != 8'hFF)));

endmodule
