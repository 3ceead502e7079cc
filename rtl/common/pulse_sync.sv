// Toggle pulse synchronizer
module pulse_sync (
  input  logic src_clk,
  input  logic src_reset,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_reset,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_last;

  always_ff @(posedge src_clk or posedge src_reset) begin
    if (src_reset)      src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  sync_bits #(.WIDTH(1)) toggle_sync (
    .clk(dst_clk), .reset(dst_reset), .d(src_toggle), .q(dst_toggle)
  );

  always_ff @(posedge dst_clk or posedge dst_reset) begin
    if (dst_reset) dst_last <= 1'b0;
    else           dst_last <= dst_toggle;
  end

  assign dst_pulse = dst_toggle ^ dst_last;

endmodule
