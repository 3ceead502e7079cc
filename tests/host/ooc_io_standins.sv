// DDR cell stand-ins for out-of-context timing

// Input DDR as a rising and a falling flop
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic fall;

  always_ff @(negedge SCLK) fall <= D;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= D;
      Q1 <= fall;
    end
  end

endmodule

// Output DDR as one flop taking both data inputs, so that both paths from
// the fabric are timed
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) Q <= 1'b0;
    else     Q <= D0 ^ D1;
  end

endmodule

// Input delay as a wire, since the pad side is untimed here
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule

// Input delay as a wire, with its controls folded into the data so that
// the flip-flops that drive them are kept and timed
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  assign Z = A ^ (LOADN & MOVE & DIRECTION);
  assign CFLAG = 1'b0;

endmodule
