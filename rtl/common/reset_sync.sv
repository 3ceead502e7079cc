// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1,
  parameter bit KEEP_CHAIN = 1'b0
) (
  input  logic              clk,
  input  logic              reset_in,
  output logic [COPIES-1:0] reset_out
);

  (* async_reg = "true" *) logic [STAGES-2:0] chain;

  // Assert at once, release on the clock. Set KEEP_CHAIN where several
  // instances share one input but must each be placed beside their own
  // loads, because synthesis merges equal chains into one.
  if (KEEP_CHAIN) begin : kept
    (* keep *)
    always_ff @(posedge clk or posedge reset_in) begin
      if (reset_in) chain <= '1;
      else          chain <= chain << 1;
    end
  end else begin : shared
    always_ff @(posedge clk or posedge reset_in) begin
      if (reset_in) chain <= '1;
      else          chain <= chain << 1;
    end
  end

  // Build the last stage once for each unit that takes the reset, so every
  // copy can be placed beside its loads with no added latency. The copies
  // are equal, so they are kept or synthesis merges them.
  for (genvar copy = 0; copy < COPIES; copy++) begin : copies
    (* keep *) logic last;

    (* keep *)
    always_ff @(posedge clk or posedge reset_in) begin
      if (reset_in) last <= 1'b1;
      else          last <= chain[STAGES-2];
    end

    assign reset_out[copy] = last;
  end

endmodule
