// ECP5 I/O buffer models
`timescale 1ps/1ps

// Bidirectional buffer, T high releases the pad
module BB (input I, T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module IB (input I, output O);
  assign O = I;
endmodule

module OB (input I, output O);
  assign O = I;
endmodule

module OBZ (input I, T, output O);
  assign O = T ? 1'bz : I;
endmodule

module ILVDS (input A, AN, output Z);
  assign Z = A;
endmodule

module OLVDS (input A, output Z, ZN);
  assign Z = A;
  assign ZN = ~A;
endmodule
