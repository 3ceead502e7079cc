// Port checks around domain resets
`timescale 1ps/1ps

module port_watch #(
  parameter bit OFFERS = 1'b1,
  parameter int TAKE_LIMIT = 16,
  parameter int FOLLOW = 400000
) (
  input logic clk,
  input logic reset,
  input logic valid,
  input logic ready
);
  import check_pkg::*;

  realtime reset_rose = 0.0;
  logic    reset_before = 1'b1;
  int      since = -1;
  int      offered_after = 0;
  int      waiting = -1;
  int      window = POWER_UP;

  // First access offered after the latest release, for the checks that
  // place one on a chosen cycle
  realtime opened_at = -1.0;
  int      first_delay = -1;
  int      first_wait = -1;
  bit      first_taken = 1'b0;
  bit      first_judged = 1'b0;

  always @(posedge reset) reset_rose = $realtime;

  // Keep the outcome of the first offer of each release
  function automatic void first_outcome(int delay, int cycles, bit taken);
    if (first_judged) return;
    first_judged = 1'b1;
    first_delay = delay;
    first_wait = cycles;
    first_taken = taken;
  endfunction

  // A transfer counts against the reset only once the reset has settled
  // before the edge, because an asynchronous assertion can share the time
  // step of the edge. After a release the first access offered is followed
  // until it is taken, withdrawn by its unit, or kept waiting too long.
  always @(posedge clk) begin
    if (reset) begin
      if (valid && ready && $realtime > reset_rose)
        port_transfer_in_reset($sformatf("%m"), reset_window);
      since = -1;
      waiting = -1;
    end else begin
      if (reset_before) begin
        window = reset_window;
        port_release(window, OFFERS && valid);
        since = OFFERS ? 0 : -1;
        opened_at = $realtime;
        first_judged = 1'b0;
        first_delay = -1;
        first_wait = -1;
        first_taken = 1'b0;
      end
      if (since >= 0 && waiting < 0 && valid) begin
        waiting = 0;
        offered_after = since;
      end
      if (waiting >= 0) begin
        if (valid && ready) begin
          first_outcome(offered_after, waiting, 1'b1);
          port_offer_outcome($sformatf("%m"), window, offered_after, waiting, 1'b1, 1'b0);
          waiting = -1;
          since = -1;
        end else if (!valid) begin
          first_outcome(offered_after, waiting, 1'b0);
          port_offer_outcome($sformatf("%m"), window, offered_after, waiting, 1'b0, 1'b0);
          waiting = -1;
        end else if (waiting >= TAKE_LIMIT) begin
          first_outcome(offered_after, waiting, 1'b0);
          port_offer_outcome($sformatf("%m"), window, offered_after, waiting, 1'b0, 1'b1);
          waiting = -1;
          since = -1;
        end else begin
          waiting = waiting + 1;
        end
      end
      if (since >= 0) since = since >= FOLLOW ? -1 : since + 1;
    end
    reset_before = reset;
  end

endmodule

// Both sides of a clock-crossing FIFO. Either reset closes both ports,
// and a write offered once they open must be taken when the FIFO hold
// lifts, a few cycles of the writer's clock later.
module fifo_port_check (
  input logic wr_clk,
  input logic wr_reset,
  input logic wr_valid,
  input logic wr_ready,
  input logic rd_clk,
  input logic rd_reset,
  input logic rd_valid,
  input logic rd_ready
);

  port_watch #(.OFFERS(1'b1), .TAKE_LIMIT(4096)) write_port (
    .clk(wr_clk), .reset(wr_reset | rd_reset), .valid(wr_valid), .ready(wr_ready)
  );

  port_watch #(.OFFERS(1'b0)) read_port (
    .clk(rd_clk), .reset(wr_reset | rd_reset), .valid(rd_valid), .ready(rd_ready)
  );

endmodule
