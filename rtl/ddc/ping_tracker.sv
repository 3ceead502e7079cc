// Ping mark and descriptor pairing
module ping_tracker
  import sonar_pkg::*;
#(
  parameter int MARK_WAIT  = 4096,
  parameter int DESC_LIMIT = 65535
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        tx_clk,
  input  logic        tx_reset,
  input  logic        desc_write_valid,
  input  ping_desc_t  desc_write_data,
  output logic        desc_write_ready,

  input  logic        mark_valid,
  input  logic [3:0]  mark_ping,
  input  logic [15:0] mark_sample,
  input  logic        mark_rephase,

  input  logic        stave_valid,
  input  logic [5:0]  stave_index,
  input  logic        stave_error,
  input  logic        link_lost_tx,

  output logic        ping_valid,
  output ping_desc_t  ping_desc,
  output logic [15:0] ping_sample,
  output logic        ping_error,
  output logic        link_error_pulse,
  output logic        link_lost,
  output logic        orphan_mark_pulse,
  output logic        orphan_ping_pulse
);

  localparam int DESC_BITS = $bits(ping_desc_t);

  // Descriptors from the sequencer
  logic                 desc_valid;
  logic [DESC_BITS-1:0] desc_bits;
  logic                 desc_pop;
  ping_desc_t           desc;
  logic [4:0]           unused_wr_level, unused_rd_level;

  async_fifo #(.WIDTH(DESC_BITS), .DEPTH_LOG2(4)) desc_fifo (
    .wr_clk(tx_clk), .wr_reset(tx_reset), .wr_valid(desc_write_valid), .wr_data(desc_write_data),
    .wr_ready(desc_write_ready), .wr_level(unused_wr_level),
    .rd_clk(clk), .rd_reset(reset), .rd_valid(desc_valid), .rd_data(desc_bits),
    .rd_ready(desc_pop), .rd_level(unused_rd_level)
  );

  assign desc = ping_desc_t'(desc_bits);

  // Watchdog state into the core
  sync_bits #(.WIDTH(1)) lost_sync (.clk(clk), .reset(reset), .d(link_lost_tx), .q(link_lost));

  // Flag frames with a bad CRC once each
  always_ff @(posedge clk or posedge reset) begin
    if (reset) link_error_pulse <= 1'b0;
    else       link_error_pulse <= stave_valid && stave_index == 6'd0 && stave_error;
  end

  // Hold the latest mark until its descriptor shows up
  logic        waiting;
  logic [3:0]  wait_ping;
  logic [15:0] wait_sample;
  logic        wait_rephase;
  logic [12:0] wait_count;
  logic [16:0] desc_age;
  logic [3:0]  distance;
  logic        desc_older;
  logic        pair;
  logic        drop_desc;
  logic        drop_mark;

  assign distance   = wait_ping - desc.ping_number[3:0];
  assign pair       = waiting && desc_valid && distance == 4'd0;
  assign desc_older = distance >= 4'd1 && distance <= 4'd8;

  // A descriptor behind its mark, or one that no mark claims, has no partner
  assign drop_desc = desc_valid && ((waiting && desc_older) || (!waiting && desc_age >= 17'(DESC_LIMIT)));
  assign drop_mark = waiting && !pair && !drop_desc &&
                     ((desc_valid && !desc_older) || wait_count >= 13'(MARK_WAIT - 1) || mark_valid);
  assign desc_pop  = pair || drop_desc;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      waiting           <= 1'b0;
      wait_ping         <= '0;
      wait_sample       <= '0;
      wait_rephase      <= 1'b0;
      wait_count        <= '0;
      desc_age          <= '0;
      ping_valid        <= 1'b0;
      ping_desc         <= '0;
      ping_sample       <= '0;
      ping_error        <= 1'b0;
      orphan_mark_pulse <= 1'b0;
      orphan_ping_pulse <= 1'b0;
    end else begin
      ping_valid        <= 1'b0;
      orphan_mark_pulse <= 1'b0;
      orphan_ping_pulse <= drop_desc;

      // Age the head descriptor
      if (desc_pop || !desc_valid) desc_age <= '0;
      else if (desc_age != 17'h1FFFF) desc_age <= desc_age + 17'd1;

      // Pair, or give the mark up with an error ping start
      if (pair) begin
        ping_valid  <= 1'b1;
        ping_desc   <= desc;
        ping_sample <= wait_sample;
        ping_error  <= wait_rephase;
        waiting     <= 1'b0;
      end else if (drop_mark) begin
        ping_valid        <= 1'b1;
        ping_desc         <= '0;
        ping_desc.ping_number <= {12'd0, wait_ping};
        ping_sample       <= wait_sample;
        ping_error        <= 1'b1;
        orphan_mark_pulse <= 1'b1;
        waiting           <= 1'b0;
      end else if (waiting) begin
        wait_count <= wait_count + 13'd1;
      end

      // Take a new mark
      if (mark_valid) begin
        waiting      <= 1'b1;
        wait_ping    <= mark_ping;
        wait_sample  <= mark_sample;
        wait_rephase <= mark_rephase;
        wait_count   <= '0;
      end
    end
  end

endmodule
