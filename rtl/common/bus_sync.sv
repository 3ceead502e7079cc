// Handshake bus crossing
//
// A new value is taken only when the previous one has been acknowledged, so
// the destination never sees a word in transition. Source pulses arriving
// while a transfer is open are merged into the next transfer.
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

  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             request_sync;
  logic             request_last;
  logic [WIDTH-1:0] held;
  logic             waiting;

  // Source side
  always_ff @(posedge src_clk or posedge src_reset) begin
    if (src_reset) begin
      request <= 1'b0;
      held    <= '0;
      waiting <= 1'b0;
    end else begin
      if (src_valid) waiting <= 1'b1;
      if (request == acknowledge_sync && (src_valid || waiting)) begin
        held    <= src_data;
        request <= ~request;
        waiting <= 1'b0;
      end
    end
  end

  assign src_busy = (request != acknowledge_sync);

  sync_bits #(.WIDTH(1)) ack_sync (
    .clk(src_clk), .reset(src_reset), .d(acknowledge), .q(acknowledge_sync)
  );

  // Destination side
  sync_bits #(.WIDTH(1)) req_sync (
    .clk(dst_clk), .reset(dst_reset), .d(request), .q(request_sync)
  );

  always_ff @(posedge dst_clk or posedge dst_reset) begin
    if (dst_reset) begin
      request_last <= 1'b0;
      acknowledge  <= 1'b0;
      dst_valid    <= 1'b0;
      dst_data     <= '0;
    end else begin
      dst_valid <= 1'b0;
      request_last <= request_sync;
      if (request_sync != request_last) begin
        dst_data    <= held;
        dst_valid   <= 1'b1;
        acknowledge <= request_sync;
      end
    end
  end

endmodule
