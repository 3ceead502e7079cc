// Toggle pulse synchronizer
module pulse_sync (
  input  logic src_clk,
  input  logic src_reset,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_reset,
  output logic dst_pulse
);

  logic dst_reset_at_src;
  logic src_reset_at_dst;
  logic src_hold;
  logic dst_hold;
  logic src_toggle;
  logic dst_toggle;
  logic dst_last;

  // Hold each side while the other is in reset. A toggle cleared on one
  // side alone would otherwise reach the other side as a pulse. Each side
  // still leaves its own reset at once, so a source pulse in its first
  // cycle is delivered.
  reset_sync dst_reset_cross (.clk(src_clk), .reset_in(dst_reset), .reset_out(dst_reset_at_src));
  reset_sync src_reset_cross (.clk(dst_clk), .reset_in(src_reset), .reset_out(src_reset_at_dst));

  assign src_hold = src_reset | dst_reset_at_src;
  assign dst_hold = dst_reset | src_reset_at_dst;

  always_ff @(posedge src_clk or posedge src_hold) begin
    if (src_hold)       src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  sync_bits #(.WIDTH(1)) toggle_sync (
    .clk(dst_clk), .reset(dst_hold), .d(src_toggle), .q(dst_toggle)
  );

  always_ff @(posedge dst_clk or posedge dst_hold) begin
    if (dst_hold) dst_last <= 1'b0;
    else          dst_last <= dst_toggle;
  end

  assign dst_pulse = dst_toggle ^ dst_last;

endmodule
