// ECP5 I/O register and bidirectional buffer cells, as black boxes for read_slang
(* blackbox *) module OFS1P3BX (input PD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *) module OFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *) module OFS1P3IX (input CD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *) module OFS1P3JX (input PD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *) module IFS1P3BX (input PD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *) module IFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *) module BB (input I, input T, output O, inout B);
endmodule
