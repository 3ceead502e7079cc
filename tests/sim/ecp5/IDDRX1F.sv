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
  realtime setup_time = `ECP5_IDDR_SETUP_PS;
`else
  realtime setup_time = 150.0;
`endif
`ifdef ECP5_IDDR_HOLD_PS
  realtime hold_time = `ECP5_IDDR_HOLD_PS;
`else
  realtime hold_time = 150.0;
`endif

  // Widen the window of the cells whose path holds +iddr_scope, so that a
  // run can stand in the data valid time and board skew of an interface
  // for the ideal edges of its pin model
  initial begin
    string scope, path;
    real   setup_value, hold_value;
    if ($value$plusargs("iddr_scope=%s", scope)) begin
      path = $sformatf("%m");
      for (integer at = 0; at + scope.len() <= path.len(); at++) begin
        if (path.substr(at, at + scope.len() - 1) == scope) begin
          if ($value$plusargs("iddr_setup_ps=%f", setup_value)) setup_time = setup_value;
          if ($value$plusargs("iddr_hold_ps=%f", hold_value)) hold_time = hold_value;
          break;
        end
      end
    end
  end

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
    if ($realtime - last_rise < hold_time) begin
      rise_bit = 1'($urandom);
      violations = violations + 1;
    end
    if ($realtime - last_fall < hold_time) begin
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
      if ($realtime - last_change < setup_time) begin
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
      if ($realtime - last_change < setup_time) begin
        fall_bit = 1'($urandom);
        violations = violations + 1;
      end else begin
        fall_bit = D;
      end
      last_fall = $realtime;
    end
  end

endmodule
