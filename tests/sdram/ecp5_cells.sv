// Behavioural ECP5 I/O cells for simulation
/* verilator lint_off DECLFILENAME */

// Output register with asynchronous preset
module OFS1P3BX #(parameter string GSR = "ENABLED") (
  input  logic PD, D, SP, SCLK,
  output logic Q
);
  always_ff @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// Output register with asynchronous clear
module OFS1P3DX #(parameter string GSR = "ENABLED") (
  input  logic CD, D, SP, SCLK,
  output logic Q
);
  always_ff @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Output register with synchronous preset over enable
module OFS1P3JX #(parameter string GSR = "ENABLED") (
  input  logic PD, D, SP, SCLK,
  output logic Q
);
  always_ff @(posedge SCLK)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// Output register with synchronous clear over enable
module OFS1P3IX #(parameter string GSR = "ENABLED") (
  input  logic CD, D, SP, SCLK,
  output logic Q
);
  always_ff @(posedge SCLK)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Input register with asynchronous clear
module IFS1P3DX #(parameter string GSR = "ENABLED") (
  input  logic CD, D, SP, SCLK,
  output logic Q
);
  always_ff @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Bidirectional buffer, high impedance while T is high
module BB (
  input  logic I, T,
  output logic O,
  inout  wire  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// Output DDR register, D0 on the rising edge and D1 on the falling edge
module ODDRX1F (
  input  logic D0, D1, SCLK, RST,
  output logic Q
);
  logic rise, fall;
  always_ff @(posedge SCLK or posedge RST) if (RST) rise <= 1'b0; else rise <= D0;
  always_ff @(negedge SCLK or posedge RST) if (RST) fall <= 1'b0; else fall <= D1;
  assign Q = SCLK ? rise : fall;
endmodule
