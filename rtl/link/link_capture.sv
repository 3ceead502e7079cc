// Lane input delay and capture
module link_capture (
  input  logic clk,
  input  logic reset,
  input  logic pad,
  input  logic loadn,
  input  logic move,
  output logic early_bit,
  output logic late_bit
);

  logic delayed;
  logic unused_flag;

  // DIRECTION low adds delay on every MOVE pulse
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
    .A(pad), .LOADN(loadn), .MOVE(move), .DIRECTION(1'b0), .Z(delayed), .CFLAG(unused_flag)
  );

  // Q0 holds the bit of the rising edge, Q1 the later bit of the falling edge
  IDDRX1F input_ddr (.D(delayed), .SCLK(clk), .RST(reset), .Q0(early_bit), .Q1(late_bit));

endmodule
