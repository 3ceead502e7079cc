// SDRAM read requests
module sdram_reader #(
  parameter int COUNT_BITS = 9
) (
  input  logic                  clk,
  input  logic                  reset,

  // Run of chunks, or one request of a known length
  input  logic                  start,
  input  logic [23:0]           start_address,
  input  logic [COUNT_BITS-1:0] start_words,
  input  logic                  allow,
  input  logic                  single,
  input  logic [23:0]           single_address,
  input  logic [8:0]            single_length,
  output logic                  issued,

  // Client port, read only
  output logic                  req_valid,
  input  logic                  req_ready,
  output logic                  req_write,
  output logic [23:0]           req_address,
  output logic [8:0]            req_length,
  output logic                  wr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  wr_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           wr_data,
  output logic [3:0]            wr_mask
);

  assign req_write = 1'b0;
  assign wr_valid  = 1'b0;
  assign wr_data   = '0;
  assign wr_mask   = '0;

  logic [23:0]           next_address;
  logic [COUNT_BITS-1:0] words_left;
  logic [9:0]            to_page;
  logic [8:0]            chunk;
  logic [8:0]            chunk_held;
  logic                  chunk_stale;
  logic                  more;

  // Next chunk: at most 256 words, never across a page
  assign to_page = 10'd512 - {1'b0, next_address[8:0]};

  always_comb begin
    chunk = 9'd256;
    if (10'(chunk) > to_page) chunk = to_page[8:0];
    if (COUNT_BITS'(chunk) > words_left) chunk = 9'(words_left);
  end

  assign issued = !req_valid && !chunk_stale && !more;

  // The chunk and the words left are registered a cycle behind the counters.
  // A run therefore waits a cycle after its start, and every request stays
  // open for at least a cycle, so neither is stale when it is used.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      req_valid    <= 1'b0;
      req_address  <= '0;
      req_length   <= '0;
      next_address <= '0;
      words_left   <= '0;
      chunk_held   <= '0;
      chunk_stale  <= 1'b0;
      more         <= 1'b0;
    end else begin
      chunk_held <= chunk;
      more       <= words_left != 0;

      if (start) begin
        next_address <= start_address;
        words_left   <= start_words;
        chunk_stale  <= 1'b1;
      end else if (req_valid) begin
        if (req_ready) req_valid <= 1'b0;
      end else if (chunk_stale) begin
        chunk_stale <= 1'b0;
      end else if (single) begin
        req_valid   <= 1'b1;
        req_address <= single_address;
        req_length  <= single_length;
      end else if (allow && more) begin
        req_valid    <= 1'b1;
        req_address  <= next_address;
        req_length   <= chunk_held;
        next_address <= next_address + 24'(chunk_held);
        words_left   <= words_left - COUNT_BITS'(chunk_held);
      end
    end
  end

endmodule
