// Asynchronous FIFO with Gray pointers
//
// A reset on either side holds both pointers until both sides are out of
// reset, so neither side can see entries left over from before the reset.
// The read side is first-word-fall-through.
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_reset,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_reset,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int P = DEPTH_LOG2 + 1;

  logic wr_hold;
  logic rd_hold;
  logic rd_reset_at_wr;
  logic wr_reset_at_rd;

  // Hold each side while the other is in reset
  reset_sync rd_reset_cross (.clk(wr_clk), .reset_in(rd_reset | wr_reset), .reset_out(rd_reset_at_wr));
  reset_sync wr_reset_cross (.clk(rd_clk), .reset_in(wr_reset | rd_reset), .reset_out(wr_reset_at_rd));
  assign wr_hold = rd_reset_at_wr;
  assign rd_hold = wr_reset_at_rd;

  function automatic logic [P-1:0] to_gray(input logic [P-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [P-1:0] from_gray(input logic [P-1:0] g);
    logic [P-1:0] b;
    b[P-1] = g[P-1];
    for (int i = P - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  (* ram_style = "block" *) logic [WIDTH-1:0] memory [0:(1<<DEPTH_LOG2)-1];

  logic [P-1:0] wr_binary, wr_gray, wr_gray_at_rd;
  logic [P-1:0] rd_binary, rd_gray, rd_gray_at_wr;
  logic [P-1:0] rd_binary_at_wr, wr_binary_at_rd;
  logic         full, empty;
  logic         push, pop;
  logic [P-1:0] rd_binary_next;

  // Write side
  assign rd_binary_at_wr = from_gray(rd_gray_at_wr);
  assign full     = (wr_gray == {~rd_gray_at_wr[P-1:P-2], rd_gray_at_wr[P-3:0]});
  assign wr_ready = !full && !wr_hold;
  assign push     = wr_valid && wr_ready;
  assign wr_level = wr_binary - rd_binary_at_wr;

  always_ff @(posedge wr_clk) begin
    if (push) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end
  end

  sync_bits #(.WIDTH(P)) rd_pointer_sync (
    .clk(wr_clk), .reset(wr_hold), .d(rd_gray), .q(rd_gray_at_wr)
  );

  // Read side
  sync_bits #(.WIDTH(P)) wr_pointer_sync (
    .clk(rd_clk), .reset(rd_hold), .d(wr_gray), .q(wr_gray_at_rd)
  );

  assign wr_binary_at_rd = from_gray(wr_gray_at_rd);
  assign empty    = (rd_gray == wr_gray_at_rd);
  assign rd_valid = !empty && !rd_hold;
  assign pop      = rd_valid && rd_ready;
  assign rd_level = wr_binary_at_rd - rd_binary;
  assign rd_binary_next = pop ? rd_binary + 1'b1 : rd_binary;

  always_ff @(posedge rd_clk or posedge rd_hold) begin
    if (rd_hold) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= to_gray(rd_binary_next);
    end
  end

  // Re-read the head every cycle, so a word written just before the
  // pointer arrives is seen by the time the FIFO shows it
  always_ff @(posedge rd_clk) begin
    rd_data <= memory[rd_binary_next[DEPTH_LOG2-1:0]];
  end

endmodule
