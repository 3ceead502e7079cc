// DDR I/O cell models for simulation

// Input DDR: both samples of one clock period appear together at the
// next rising edge, the rising-edge sample on Q0
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise, fall;

  always_ff @(posedge SCLK) rise <= D;
  always_ff @(negedge SCLK) fall <= D;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end
  end

endmodule

// Output DDR: D0 in the high half of the next period, D1 in the low half
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first, second;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule

// Input delay as a wire, because this testbench steps whole clock cycles
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule

// Stepped input delay as a wire that keeps its word, so that a test can
// follow the steps. The delay itself is left out, as for DELAYG, and the
// tap step only completes the parameters of the other models.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  parameter real TAP_PS = 25.0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  logic [6:0] tap = 7'(DEL_VALUE);
  logic       going_down = 1'b0;

  assign Z = A;
  assign CFLAG = (going_down && tap == 7'd0) || (!going_down && tap == 7'd127);

  // Return to the word while LOADN is low, and step on the falling edge of MOVE
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN) begin
      tap        <= 7'(DEL_VALUE);
      going_down <= 1'b0;
    end else begin
      going_down <= DIRECTION;
      if (DIRECTION && tap != 7'd0)        tap <= tap - 7'd1;
      else if (!DIRECTION && tap != 7'd127) tap <= tap + 7'd1;
    end
  end

endmodule
