// Two-entry FIFO output stage
module fifo_stage #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [1:0]       count
);

  logic [WIDTH-1:0] entry [2];
  logic             head;
  logic             accepting;
  logic             take, give;

  // Ready comes from registers only, so the FIFO pop never waits on the
  // consumer's logic. The stage takes nothing in its own reset.
  assign in_ready  = accepting && count != 2'd2;
  assign take      = in_valid && in_ready;
  assign out_valid = count != 2'd0;
  assign out_data  = entry[head];
  assign give      = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (take) entry[head ^ count[0]] <= in_data;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      accepting <= 1'b0;
      head      <= 1'b0;
      count     <= '0;
    end else begin
      accepting <= 1'b1;
      if (flush) begin
        head  <= 1'b0;
        count <= '0;
      end else begin
        if (give) head <= ~head;
        count <= count + 2'(take) - 2'(give);
      end
    end
  end

endmodule
