// Stream control request checks
module stream_control_checks (
  input logic       clk,
  input logic       reset,
  input logic [3:0] write_wait,
  input logic [3:0] select_wait,
  input logic       stream_loading,
  input logic       state_is_load
);

  // Stop the run on a decision that takes a host write and a select of one
  // slot. The host port carries out one command at a time, so only a bench
  // can drive the pair, and the stream control's outcome for it is not
  // specified.
  always @(posedge clk) begin
    if (!reset)
      assert ((write_wait & select_wait) == 4'd0)
      else begin
        $display("FAIL stream control decided a host write and a select of one slot in one cycle (slots %b)",
                 write_wait & select_wait);
        $error("host write and select of one slot decided in one cycle");
      end
  end

  // Compare the load flag with the state it copies
  always @(posedge clk) begin
    if (!reset)
      assert (stream_loading == state_is_load)
      else begin
        $display("FAIL stream control load flag %0b in a state that gives %0b", stream_loading, state_is_load);
        $error("stream_loading differs from the stream state");
      end
  end

endmodule

bind beam_stream_control stream_control_checks same_slot_check (
  .clk        (clk),
  .reset      (reset),
  .write_wait (write_wait),
  .select_wait(select_wait),
  .stream_loading(stream_loading),
  .state_is_load(stream_state == STREAM_LOAD)
);
