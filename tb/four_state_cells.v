// Delayed scan flops for Icarus

`timescale 1ns/10ps

// Icarus runs the zero-delay clock tree in steps within one time slot, so a
// flop late in the tree could capture the new Q of a flop early in it. Each
// flop of the netlist is renamed to one of these wrappers around the kit
// model, whose clock-to-Q delay of 0.1 ns keeps every capture on the old value.
module four_state_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  wire undelayed;

  sg13g2_sdfrbpq_1 u_cell (.Q(undelayed), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = undelayed;

endmodule

module four_state_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  wire undelayed;

  sg13g2_sdfrbpq_2 u_cell (.Q(undelayed), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = undelayed;

endmodule
