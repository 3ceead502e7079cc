// Datagram payload FIFO
module payload_fifo #(
  parameter bit PACED      = 1'b0,
  parameter int DEPTH_LOG2 = 9
) (
  // Entries in, forming side
  input  logic                push_clk,
  input  logic                push_reset,
  input  logic                push_valid,
  input  logic [33:0]         push_entry,
  output logic                push_ready,
  output logic [DEPTH_LOG2:0] push_level,
  output logic                push_cut,

  // Payload stream, sending side
  input  logic                out_clk,
  input  logic                out_reset,
  input  logic [15:0]         pace,
  output logic                payload_valid,
  input  logic                payload_ready,
  output logic [31:0]         payload_data,
  output logic                payload_last,
  output logic [15:0]         payload_length
);

  // Entry kinds in bits 33:32
  localparam logic [1:0] KIND_WORD       = 2'd0;
  localparam logic [1:0] KIND_LAST       = 2'd1;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;

  logic [DEPTH_LOG2:0] level;
  logic                fifo_valid;
  logic [33:0]         fifo_entry;
  logic                fifo_pop;
  logic                out_valid;
  logic [33:0]         out_entry;
  logic                out_pop;
  logic [DEPTH_LOG2:0] unused_read_level;
  logic                fifo_push;
  logic                push_open;
  logic                push_descriptor;

  // Follow the datagram being written. A hold while it is open erases or
  // refuses some of its entries, so the rest are dropped here and push_cut
  // stays high until the next descriptor, for the writer to form it again.
  // Its last entry decides, and a hold after that leaves it whole.
  assign push_descriptor = push_valid && push_entry[33:32] == KIND_DESCRIPTOR;
  assign fifo_push       = push_valid && (push_descriptor || !push_cut);

  always_ff @(posedge push_clk or posedge push_reset) begin
    if (push_reset) begin
      push_open <= 1'b0;
      push_cut  <= 1'b0;
    end else if (push_descriptor) begin
      push_open <= 1'b1;
      push_cut  <= !push_ready;
    end else begin
      if (push_valid && push_entry[33:32] == KIND_LAST) push_open <= 1'b0;
      if ((push_open || push_valid) && !push_ready)     push_cut  <= 1'b1;
    end
  end

  // Register the level once more, so it is two registers behind the
  // pointer crossing and can miss the last two pushes
  always_ff @(posedge push_clk or posedge push_reset) begin
    if (push_reset) push_level <= '0;
    else            push_level <= level;
  end

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(DEPTH_LOG2), .FAST_FLAGS(1), .OUTPUT_REG(1)) fifo (
    .wr_clk(push_clk), .wr_reset(push_reset), .wr_valid(fifo_push), .wr_data(push_entry),
    .wr_ready(push_ready), .wr_level(level),
    .rd_clk(out_clk), .rd_reset(out_reset), .rd_valid(fifo_valid), .rd_data(fifo_entry),
    .rd_ready(fifo_pop), .rd_level(unused_read_level)
  );

  // Keep payload_ready away from the FIFO pointers
  skid_buffer #(.WIDTH(34)) out_stage (
    .clk(out_clk), .reset(out_reset),
    .in_valid(fifo_valid), .in_data(fifo_entry), .in_take(fifo_pop),
    .out_valid, .out_data(out_entry), .out_take(out_pop)
  );

  // Start a datagram only at its descriptor, after the pace gap if paced
  typedef enum logic [1:0] { OUT_IDLE, OUT_GAP, OUT_SEND } out_state_t;

  out_state_t  out_state;
  logic [15:0] gap;
  logic        out_word;

  assign out_word       = out_entry[33:32] == KIND_WORD || out_entry[33:32] == KIND_LAST;
  assign payload_valid  = out_state == OUT_SEND && out_valid;
  assign payload_data   = out_word ? out_entry[31:0] : 32'd0;
  assign payload_last   = !out_word || out_entry[33:32] == KIND_LAST;
  assign out_pop        = (out_state == OUT_IDLE && out_valid)
                          || (out_state == OUT_SEND && out_valid && out_word && payload_ready);

  always_ff @(posedge out_clk or posedge out_reset) begin
    if (out_reset) begin
      out_state      <= OUT_IDLE;
      gap            <= '0;
      payload_length <= '0;
    end else begin
      unique case (out_state)
        OUT_IDLE: begin
          if (out_valid && out_entry[33:32] == KIND_DESCRIPTOR) begin
            payload_length <= out_entry[15:0];
            gap            <= PACED ? pace : 16'd0;
            out_state      <= PACED ? OUT_GAP : OUT_SEND;
          end
        end
        OUT_GAP: begin
          if (gap == 0) out_state <= OUT_SEND;
          else          gap <= gap - 1'b1;
        end
        // A descriptor in place of a word ends the datagram short, and the
        // host port drops it for its length
        OUT_SEND: begin
          if (out_valid && payload_ready && payload_last) out_state <= OUT_IDLE;
        end
        default: out_state <= OUT_IDLE;
      endcase
    end
  end

endmodule
