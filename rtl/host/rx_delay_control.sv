// Receive delay stepping
module rx_delay_control #(
  parameter int BUILT_IN = 39
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       target_valid,
  input  logic [6:0] target,

  output logic       loadn,
  output logic       move,
  output logic       direction,
  output logic [6:0] count
);

  // The cells have no reset but LOADN, so LOADN is held low through every
  // reset, which returns them to the built-in word even without a clock.
  // The count restarts from the same word and so always matches the cells.
  logic       stepping;
  logic [2:0] phase;
  logic [6:0] goal;

  // Step to the built-in word while the core's word is unknown, as it will
  // be the working word once the core leaves its reset
  assign goal = target_valid ? target : 7'(BUILT_IN);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      loadn     <= 1'b0;
      move      <= 1'b0;
      direction <= 1'b0;
      count     <= 7'(BUILT_IN);
      stepping  <= 1'b0;
      phase     <= '0;
    end else begin
      loadn <= 1'b1;

      // Choose the direction of the next step a cycle ahead of it
      if (!stepping) begin
        phase <= '0;
        if (loadn && goal != count) begin
          stepping  <= 1'b1;
          direction <= goal < count;
        end

      // Pulse MOVE for two cycles after two cycles of settled DIRECTION, and
      // keep DIRECTION for four more cycles. Accounts differ on which edge of
      // MOVE samples DIRECTION, so it is held steady around both.
      end else begin
        phase <= phase + 3'd1;
        move  <= phase == 3'd1 || phase == 3'd2;
        if (phase == 3'd7) begin
          stepping <= 1'b0;
          count    <= direction ? count - 7'd1 : count + 7'd1;
        end
      end
    end
  end

endmodule
