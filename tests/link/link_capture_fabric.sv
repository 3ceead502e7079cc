// Lane capture in fabric flip-flops, for out-of-context timing only
module link_capture (
  input  logic clk,
  input  logic reset,
  input  logic pad,
  input  logic loadn,
  input  logic move,
  output logic early_bit,
  output logic late_bit
);

  logic rise_bit;
  logic fall_bit;

  // Fold the delay controls into the data, so synthesis keeps the training
  // logic that drives them
  always_ff @(posedge clk) rise_bit <= pad ^ (loadn & move);
  always_ff @(negedge clk) fall_bit <= pad;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      early_bit <= 1'b0;
      late_bit  <= 1'b0;
    end else begin
      early_bit <= rise_bit;
      late_bit  <= fall_bit;
    end
  end

endmodule
