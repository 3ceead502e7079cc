// Command processor checks
module command_processor_checks (
  input logic       clk,
  input logic       reset,
  input logic       reply_start,
  input logic       header_write,
  input logic [3:0] header_address,
  input logic       header_read,
  input logic [3:0] header_slot
);

  // Stop the run when the emission reads a reply header word that the
  // writer has not yet written for this reply. A stale word of the previous
  // reply often equals the new one, so the reply comparisons alone do not
  // catch every such read.
  logic [15:0] written;

  always @(posedge clk) begin
    if (reset) begin
      written <= '0;
    end else begin
      assert (!header_read || written[header_slot])
      else begin
        $display("FAIL command processor read reply header word %0d before it was written (written %b)",
                 header_slot, written);
        $error("reply header word read before its write");
      end

      if (reply_start)       written <= '0;
      else if (header_write) written[header_address] <= 1'b1;
    end
  end

endmodule

bind command_processor command_processor_checks header_order_check (
  .clk           (clk),
  .reset         (reset),
  .reply_start   (state == SUM),
  .header_write  (reply_header_write),
  .header_address(reply_header_address),
  .header_read   (state == EMIT && emit_header),
  .header_slot   (emit_slot)
);
