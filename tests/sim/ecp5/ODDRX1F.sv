// ODDRX1F simulation model
`timescale 1ps/1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  logic q = 1'b0;
  logic second = 1'b0;

  assign Q = q;

  // Send D0 while SCLK is high and D1 while it is low
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      q <= 1'b0;
      second <= 1'b0;
    end else begin
      q <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK) begin
    if (!RST) q <= second;
  end

endmodule
