// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // Assert at once, release on the clock
  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) chain <= '1;
    else          chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign reset_out = chain[STAGES-1];

endmodule
