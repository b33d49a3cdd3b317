// Scan flop models for Verilator

`timescale 1ns/10ps

// The kit models take their reset through a delayed copy from $recrem, which
// is left undriven here and would hold every flop in reset. Both scan flops
// are therefore modelled in this file.
module sg13g2_sdfrbpq_1 (
  output reg Q,
  input CLK,
  input D,
  input RESET_B,
  input SCD,
  input SCE
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
  end

endmodule

module sg13g2_sdfrbpq_2 (
  output reg Q,
  input CLK,
  input D,
  input RESET_B,
  input SCD,
  input SCE
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
  end

endmodule
