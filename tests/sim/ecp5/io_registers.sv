// ECP5 I/O register models
`timescale 1ps/1ps

// Input register, asynchronous preset
module IFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output reg Q = 1'b0);
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// Input register, asynchronous clear
module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output reg Q = 1'b0);
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Input register, synchronous clear over enable
module IFS1P3IX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output reg Q = 1'b0);
  always @(posedge SCLK)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Input register, synchronous preset over enable
module IFS1P3JX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output reg Q = 1'b0);
  always @(posedge SCLK)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// Output register, asynchronous preset
module OFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output reg Q = 1'b0);
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// Output register, asynchronous clear
module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output reg Q = 1'b0);
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Output register, synchronous clear over enable
module OFS1P3IX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output reg Q = 1'b0);
  always @(posedge SCLK)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Output register, synchronous preset over enable
module OFS1P3JX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output reg Q = 1'b0);
  always @(posedge SCLK)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule
