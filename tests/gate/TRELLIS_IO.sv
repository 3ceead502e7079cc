// TRELLIS_IO pad model
`timescale 1ps/1ps

// Stands in for the Yosys model, whose test of T against z Verilator cannot
// build on a bidirectional pin. T high releases the pad.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  initial begin
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO %m: direction %s", DIR);
  end

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else begin : driven_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
