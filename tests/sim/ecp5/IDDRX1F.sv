// IDDRX1F simulation model
`timescale 1ps/1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  // Capture window around each edge, in ps
`ifdef ECP5_IDDR_SETUP_PS
  localparam realtime SETUP = `ECP5_IDDR_SETUP_PS;
`else
  localparam realtime SETUP = 150.0;
`endif
`ifdef ECP5_IDDR_HOLD_PS
  localparam realtime HOLD = `ECP5_IDDR_HOLD_PS;
`else
  localparam realtime HOLD = 150.0;
`endif

  logic    rise_bit = 1'b0;
  logic    fall_bit = 1'b0;
  logic    q0 = 1'b0;
  logic    q1 = 1'b0;
  realtime last_change = -1.0e9;
  realtime last_rise = -1.0e9;
  realtime last_fall = -1.0e9;
  integer  violations = 0;

  assign Q0 = q0;
  assign Q1 = q1;

  // Corrupt a bit captured less than the hold time ago
  always @(D) begin
    last_change = $realtime;
    if ($realtime - last_rise < HOLD) begin
      rise_bit = 1'($urandom);
      violations = violations + 1;
    end
    if ($realtime - last_fall < HOLD) begin
      fall_bit = 1'($urandom);
      violations = violations + 1;
    end
  end

  // Present the rising-edge bit and the following falling-edge bit together
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      q0 <= 1'b0;
      q1 <= 1'b0;
      rise_bit = 1'b0;
      fall_bit = 1'b0;
    end else begin
      q0 <= rise_bit;
      q1 <= fall_bit;
      if ($realtime - last_change < SETUP) begin
        rise_bit = 1'($urandom);
        violations = violations + 1;
      end else begin
        rise_bit = D;
      end
      last_rise = $realtime;
    end
  end

  always @(negedge SCLK) begin
    if (!RST) begin
      if ($realtime - last_change < SETUP) begin
        fall_bit = 1'($urandom);
        violations = violations + 1;
      end else begin
        fall_bit = D;
      end
      last_fall = $realtime;
    end
  end

endmodule
