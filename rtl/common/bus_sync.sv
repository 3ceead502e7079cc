// Handshake bus crossing
module bus_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // Handshake state without reset
  // No reset reaches the toggles, the held word or their synchronizers, so a
  // reset on one side never shows the other side a false toggle or a word in
  // transition. A side that leaves reset asks for the word again instead.
  logic             request;
  logic             acknowledge;
  logic             refresh;
  logic             request_sync;
  logic             acknowledge_sync;
  logic             refresh_sync;
  logic             refresh_seen;
  logic             guard;
  logic [WIDTH-1:0] held;
  logic             held_fresh;
  logic             loaded;
  logic             delivering;
  logic             running;
  logic             restarted;

  // Give these flops a power-up value
  // Those without reset have no other, and the rest feed them, so a
  // four-state simulation shows no unknown even at an edge before the first
  // reset.
  initial begin
    request      = 1'b0;
    acknowledge  = 1'b0;
    refresh      = 1'b0;
    refresh_seen = 1'b0;
    guard        = 1'b0;
    held         = '0;
    held_fresh   = 1'b0;
    loaded       = 1'b0;
    delivering   = 1'b0;
    running      = 1'b0;
    restarted    = 1'b0;
  end

  // Source side
  logic             pending;
  logic [WIDTH-1:0] pending_data;
  logic             resend;
  logic             clear;
  logic             settled;
  logic             ready;
  logic             start;

  sync_bits #(.WIDTH(1)) acknowledge_cross (
    .clk(src_clk), .reset(1'b0), .d(acknowledge), .q(acknowledge_sync)
  );

  sync_bits #(.WIDTH(1)) refresh_cross (
    .clk(src_clk), .reset(1'b0), .d(refresh), .q(refresh_sync)
  );

  assign ready = !src_reset && !guard && request == acknowledge_sync;
  assign start = ready && (pending || resend && settled);

  // Queue a refresh after each reset
  // A reset of this side sends zero, a reset of the far side sends the held
  // word again. Neither is a new word, so dst_valid stays low for both. The
  // refresh waits one cycle after a reset, so that a word taken in the first
  // cycle goes out in its place.
  always_ff @(posedge src_clk or posedge src_reset) begin
    if (src_reset) begin
      pending <= 1'b0;
      loaded  <= 1'b0;
      resend  <= 1'b1;
      clear   <= 1'b1;
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
      loaded  <= start;
      if (src_valid)  pending <= 1'b1;
      else if (start) pending <= 1'b0;
      if (start) begin
        resend <= 1'b0;
        clear  <= 1'b0;
      end
      if (refresh_sync != refresh_seen) resend <= 1'b1;
    end
  end

  // Load the word, then toggle the request a cycle later
  // The request follows loaded, which a source reset clears at once, so a
  // load that a reset assertion may have corrupted is never requested. The
  // guard has no reset and blocks a second load while the request toggles.
  always_ff @(posedge src_clk) begin
    guard        <= start;
    request      <= request ^ loaded;
    refresh_seen <= refresh_sync;
    if (src_valid) pending_data <= src_data;
    if (start)     held_fresh   <= pending;
    if (ready && pending)    held <= pending_data;
    else if (ready && clear) held <= '0;
  end

  // Show busy for new words only
  // A refresh in flight leaves src_busy low, and a word taken meanwhile
  // waits in pending_data, so a sender never sees busy for a refresh.
  assign src_busy = pending || held_fresh && (loaded || request != acknowledge_sync);

  // Destination side
  logic fresh;
  logic capture;

  sync_bits #(.WIDTH(1)) request_cross (
    .clk(dst_clk), .reset(1'b0), .d(request), .q(request_sync)
  );

  assign capture = !delivering && request_sync != acknowledge;

  always_ff @(posedge dst_clk or posedge dst_reset) begin
    if (dst_reset) begin
      delivering <= 1'b0;
      running    <= 1'b0;
      restarted  <= 1'b0;
      fresh      <= 1'b0;
      dst_data   <= '0;
    end else begin
      delivering <= capture;
      running    <= 1'b1;
      restarted  <= running;
      if (capture) begin
        fresh    <= held_fresh;
        dst_data <= held;
      end
    end
  end

  assign dst_valid = delivering && fresh;

  // Acknowledge after the cycle of dst_valid
  // A reset in that cycle leaves the request open, so the word is delivered
  // again after the reset. The refresh toggles once as each reset ends.
  always_ff @(posedge dst_clk) begin
    acknowledge <= acknowledge ^ delivering;
    refresh     <= refresh ^ (running && !restarted);
  end

endmodule
