// Expander decision checks
module expander_checks (
  input logic       clk,
  input logic       reset,
  input logic       decision_armed,
  input logic       head_valid,
  input logic       compare_ready,
  input logic       batch_valid,
  input logic       batch_bound,
  input logic       batch_has_records,
  input logic       batch_steady,
  input logic       clearing,
  input logic       evaluate,
  input logic       decision_due,
  input logic       batch_remaining_two,
  input logic [15:0] batch_remaining,
  input logic [2:0] lookup_valid,
  input logic       aperture_load_valid,
  input logic       running_bank,
  input logic [9:0] aperture_address_a_next
);

  logic armed_expected;

  assign armed_expected = head_valid && compare_ready && batch_valid && batch_bound && batch_has_records
                          && batch_steady && !clearing;

  // Compare the armed flag with the registers it stands for
  always @(posedge clk) begin
    if (!reset)
      assert (decision_armed == armed_expected)
      else begin
        $display("FAIL expander decision armed %0b, its registers give %0b", decision_armed, armed_expected);
        $error("expander decision_armed differs from its registers");
      end
  end

  // Compare the early count test with the count at each decision
  always @(posedge clk) begin
    if (!reset && evaluate && decision_due)
      assert (batch_remaining_two == (batch_remaining == 16'd2))
      else begin
        $display("FAIL expander batch_remaining_two %0b at a count of %0d", batch_remaining_two, batch_remaining);
        $error("expander batch_remaining_two stale at a decision");
      end
  end

  // Stop on a lookup and an aperture load in one bank, because a lookup
  // takes the bank's write address even when it misses
  always @(posedge clk) begin
    if (!reset && lookup_valid[1] && aperture_load_valid)
      assert (aperture_address_a_next[9] != !running_bank)
      else begin
        $display("FAIL expander lookup and aperture load in bank %0d in one cycle", aperture_address_a_next[9]);
        $error("expander lookup and aperture load met in one bank");
      end
  end

endmodule

bind beam_expander expander_checks decision_check (
  .clk                    (clk),
  .reset                  (reset),
  .decision_armed         (decision_armed),
  .head_valid             (head_valid),
  .compare_ready          (compare_ready),
  .batch_valid            (batch_valid),
  .batch_bound            (batch_bound),
  .batch_has_records      (batch_has_records),
  .batch_steady           (batch_steady),
  .clearing               (clearing),
  .evaluate               (evaluate),
  .decision_due           (decision_due),
  .batch_remaining_two    (batch_remaining_two),
  .batch_remaining        (batch_remaining),
  .lookup_valid           (lookup_valid),
  .aperture_load_valid    (aperture_load_valid),
  .running_bank           (running_bank),
  .aperture_address_a_next(aperture_address_a_next)
);
