// Asynchronous FIFO with Gray pointers
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9,
  parameter bit FAST_FLAGS = 1'b0,
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit INPUT_REG  = 1'b0,
  parameter bit RAM_OUTPUT = 1'b0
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

  // Hold both pointers until both sides are out of reset, so neither side
  // sees entries left over from before a reset
  reset_sync rd_reset_cross (.clk(wr_clk), .reset_in(rd_reset | wr_reset), .reset_out(wr_hold));
  reset_sync wr_reset_cross (.clk(rd_clk), .reset_in(wr_reset | rd_reset), .reset_out(rd_hold));

  function automatic logic [P-1:0] to_gray(input logic [P-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [P-1:0] from_gray(input logic [P-1:0] g);
    logic [P-1:0] b;
    b[P-1] = g[P-1];
    for (int i = P - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [P-1:0]          wr_binary, wr_binary_step, wr_gray, wr_gray_step, wr_gray_at_rd, wr_binary_at_rd;
  logic [P-1:0]          rd_binary, rd_binary_step, rd_gray, rd_gray_step, rd_gray_at_wr, rd_binary_at_wr;
  logic [P-1:0]          full_gray;
  logic [DEPTH_LOG2-1:0] rd_address;
  logic                  full, empty;
  logic                  push, pop;
  logic                  head_valid, head_ready, head_settled;
  logic [WIDTH-1:0]      head_data;
  logic [P-1:0]          head_level;

  // Write side
  assign wr_ready       = !full && !wr_hold;
  assign push           = wr_valid && wr_ready;
  assign wr_level       = wr_binary - rd_binary_at_wr;
  assign wr_binary_step = wr_binary + 1'b1;
  assign wr_gray_step   = to_gray(wr_binary_step);
  assign full_gray      = {~rd_gray_at_wr[P-1:P-2], rd_gray_at_wr[P-3:0]};

  // Write the block RAM from registers a cycle after the push where its
  // data pins may be placed far from the logic that forms the word. The
  // read side is then shown the pointer a cycle later too, so it never sees
  // a slot before the slot is written.
  logic                  write_enable;
  logic [DEPTH_LOG2-1:0] write_address;
  logic [WIDTH-1:0]      write_data;
  logic [P-1:0]          wr_gray_shown;

  if (INPUT_REG) begin : g_input
    always_ff @(posedge wr_clk) begin
      write_enable  <= push;
      write_address <= wr_binary[DEPTH_LOG2-1:0];
      write_data    <= wr_data;
    end

    always_ff @(posedge wr_clk or posedge wr_hold) begin
      if (wr_hold) wr_gray_shown <= '0;
      else         wr_gray_shown <= wr_gray;
    end
  end else begin : g_direct_write
    assign write_enable  = push;
    assign write_address = wr_binary[DEPTH_LOG2-1:0];
    assign write_data    = wr_data;
    assign wr_gray_shown = wr_gray;
  end

  always_ff @(posedge wr_clk or posedge wr_hold) begin
    if (wr_hold) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_step;
      wr_gray   <= wr_gray_step;
    end
  end

  sync_bits #(.WIDTH(P)) rd_pointer_sync (
    .clk(wr_clk), .reset(wr_hold), .d(rd_gray), .q(rd_gray_at_wr)
  );

  // Read side
  sync_bits #(.WIDTH(P)) wr_pointer_sync (
    .clk(rd_clk), .reset(rd_hold), .d(wr_gray_shown), .q(wr_gray_at_rd)
  );

  // The read-side hold resets empty with the pointers, so empty alone
  // keeps the head hidden while it is held
  assign head_valid     = !empty;
  assign pop            = head_valid && head_ready && head_settled;
  assign head_level     = wr_binary_at_rd - rd_binary;
  assign rd_binary_step = rd_binary + 1'b1;
  assign rd_gray_step   = to_gray(rd_binary_step);
  assign rd_address     = pop ? rd_binary_step[DEPTH_LOG2-1:0] : rd_binary[DEPTH_LOG2-1:0];

  always_ff @(posedge rd_clk or posedge rd_hold) begin
    if (rd_hold) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_step;
      rd_gray   <= rd_gray_step;
    end
  end

  // Re-read the head every cycle, so a word written just before the
  // pointer arrives is seen by the time the FIFO shows it. With RAM_OUTPUT
  // the port's output register below is the block RAM's own, loaded when
  // the head is taken, and head_data is that register.
  if (RAM_OUTPUT) begin : g_ram_output
    if (!OUTPUT_REG) begin : g_check
      $error("async_fifo: RAM_OUTPUT needs OUTPUT_REG");
    end

    // Address the block RAMs from the read pointer register alone, because
    // their address pins spread along a row of block RAMs and a pop decided
    // in the same cycle cannot reach them in time. The RAM then shows the
    // new head a cycle after each pop, so no pop is taken in that cycle,
    // which holds the port to one word in two cycles.
    always_ff @(posedge rd_clk or posedge rd_hold) begin
      if (rd_hold) head_settled <= 1'b0;
      else         head_settled <= !pop;
    end

    registered_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .ONE_CLOCK(1'b0)) memory (
      .write_clk     (wr_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clk      (rd_clk),
      .read_enable   (1'b1),
      .read_address  (rd_binary[DEPTH_LOG2-1:0]),
      .output_enable (pop),
      .read_data     (head_data)
    );
  end else begin : g_fabric_output
    // Skip the read-during-write bypass. A slot is never shown to the reader
    // while it is being written, and where both clocks are one net Yosys would
    // otherwise put a LUT after the block RAM read.
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [0:(1<<DEPTH_LOG2)-1];

    always_ff @(posedge wr_clk) begin
      if (write_enable) memory[write_address] <= write_data;
    end

    always_ff @(posedge rd_clk) begin
      head_data <= memory[rd_address];
    end

    assign head_settled = 1'b1;
  end

  // Register full, empty and each decoded far pointer from the same crossed
  // value, so no port output passes through a Gray decode. The flags then
  // see the far side a cycle later, and wr_ready is still exactly wr_level
  // below the depth and head_valid exactly head_level above zero. Both
  // candidate pointers are compared, and the handshake input only selects
  // a result, since a full or empty FIFO cannot move its own pointer.
  if (FAST_FLAGS) begin : g_fast_flags
    always_ff @(posedge wr_clk or posedge wr_hold) begin
      if (wr_hold) begin
        full            <= 1'b0;
        rd_binary_at_wr <= '0;
      end else begin
        full            <= wr_valid && !full ? wr_gray_step == full_gray : wr_gray == full_gray;
        rd_binary_at_wr <= from_gray(rd_gray_at_wr);
      end
    end

    always_ff @(posedge rd_clk or posedge rd_hold) begin
      if (rd_hold) begin
        empty           <= 1'b1;
        wr_binary_at_rd <= '0;
      end else begin
        empty           <= pop ? rd_gray_step == wr_gray_at_rd : rd_gray == wr_gray_at_rd;
        wr_binary_at_rd <= from_gray(wr_gray_at_rd);
      end
    end
  end else begin : g_direct_flags
    assign full            = wr_gray == full_gray;
    assign rd_binary_at_wr = from_gray(rd_gray_at_wr);
    assign empty           = rd_gray == wr_gray_at_rd;
    assign wr_binary_at_rd = from_gray(wr_gray_at_rd);
  end

  // Refill the output register in the cycle it is taken, so the port keeps
  // its full rate and the block RAM clock-to-out ends at a flip-flop. The
  // level counts only words that the port shows, to keep rd_valid exactly
  // rd_level above zero.
  if (OUTPUT_REG) begin : g_output
    logic             out_valid;
    logic [WIDTH-1:0] out_data;

    assign head_ready = !out_valid || rd_ready;

    always_ff @(posedge rd_clk or posedge rd_hold) begin
      if (rd_hold)         out_valid <= 1'b0;
      else if (head_ready) out_valid <= head_valid && head_settled;
    end

    if (RAM_OUTPUT) begin : g_held
      assign out_data = head_data;
    end else begin : g_held
      always_ff @(posedge rd_clk) begin
        if (pop) out_data <= head_data;
      end
    end

    assign rd_valid = out_valid;
    assign rd_data  = out_data;
    assign rd_level = out_valid ? head_level + 1'b1 : '0;
  end else begin : g_direct
    assign head_ready = rd_ready;
    assign rd_valid   = head_valid;
    assign rd_data    = head_data;
    assign rd_level   = head_level;
  end

endmodule
