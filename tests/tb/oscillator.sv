// Board oscillator
`timescale 1ps/1ps

module oscillator #(
  parameter string NAME = "oscillator",
  parameter real   PERIOD_PS = 40000.0,
  parameter real   PPM = 0.0,
  parameter string PPM_PLUSARG = "",
  parameter real   PHASE_PS = 0.0
) (
  input  logic hold,
  output logic clk
);
  import check_pkg::*;

  real ppm = PPM;
  real period = PERIOD_PS;

  // Take the offset from the plusarg when one is named
  initial begin
    if (PPM_PLUSARG != "" && $value$plusargs({PPM_PLUSARG, "=%f"}, ppm)) ;
    period = PERIOD_PS / (1.0 + ppm * 1.0e-6);
    note($sformatf("%s: %0.4f MHz at %0.1f ppm", NAME, 1.0e6 / period, ppm));
  end

  // Toggle on an absolute time grid, so that rounding never accumulates.
  // A held oscillator stays low and picks up the grid again on release.
  initial begin
    realtime next = PHASE_PS;
    clk = 1'b0;
    #1;
    forever begin
      next = next + period / 2.0;
      #(next - $realtime);
      clk = hold ? 1'b0 : ~clk;
    end
  end

endmodule
