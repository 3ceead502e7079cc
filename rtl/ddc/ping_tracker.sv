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
  localparam int WAIT_BITS = $clog2(MARK_WAIT);
  localparam int AGE_BITS  = $clog2(DESC_LIMIT + 1);

  if (MARK_WAIT < 2 || DESC_LIMIT < 1) begin : g_bad_limits
    $error("ping_tracker needs MARK_WAIT of 2 or more and DESC_LIMIT of 1 or more");
  end

  // Descriptors from the sequencer. The FIFO registers its output but not
  // its flags, because registered flags would add a second cycle from a
  // descriptor write to its ping start.
  logic                 desc_valid;
  logic [DESC_BITS-1:0] desc_bits;
  logic                 pop_pending;
  ping_desc_t           desc;
  logic [4:0]           unused_wr_level, unused_rd_level;

  async_fifo #(.WIDTH(DESC_BITS), .DEPTH_LOG2(4), .FAST_FLAGS(1'b0), .OUTPUT_REG(1'b1)) desc_fifo (
    .wr_clk(tx_clk), .wr_reset(tx_reset), .wr_valid(desc_write_valid), .wr_data(desc_write_data),
    .wr_ready(desc_write_ready), .wr_level(unused_wr_level),
    .rd_clk(clk), .rd_reset(reset), .rd_valid(desc_valid), .rd_data(desc_bits),
    .rd_ready(pop_pending), .rd_level(unused_rd_level)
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
  logic                 waiting;
  logic [3:0]           wait_ping;
  logic [15:0]          wait_sample;
  logic                 wait_rephase;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 wait_expired;
  logic [AGE_BITS-1:0]  desc_age;
  logic                 age_expired;
  logic                 head_valid;
  logic [3:0]           distance;
  logic                 desc_match;
  logic                 desc_older;
  logic                 pair;
  logic                 drop_desc;
  logic                 drop_mark;
  logic                 start;
  logic                 pop;

  // The head stays on the FIFO port for the cycle of its registered pop,
  // so it is hidden then, and a mark does not time out in that cycle
  // because the next head may be its partner
  assign head_valid = desc_valid && !pop_pending;
  assign distance   = wait_ping - desc.ping_number[3:0];
  assign desc_match = distance == 4'd0;
  assign desc_older = distance >= 4'd1 && distance <= 4'd8;

  // A descriptor behind its mark, or one that no mark claims, has no partner
  assign pair      = waiting && head_valid && desc_match;
  assign drop_desc = head_valid && (waiting ? desc_older : age_expired);
  assign drop_mark = waiting && (head_valid ? !desc_match && !desc_older :
                                              mark_valid || (wait_expired && !pop_pending));
  assign start     = pair || drop_mark;
  assign pop       = pair || drop_desc;

  // Age the head descriptor and time the waiting mark, with each limit
  // compared a cycle ahead into a flag
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      desc_age     <= '0;
      age_expired  <= 1'b0;
      wait_count   <= '0;
      wait_expired <= 1'b0;
    end else begin
      if (pop || !head_valid) begin
        desc_age    <= '0;
        age_expired <= 1'b0;
      end else if (!age_expired) begin
        desc_age    <= desc_age + 1'b1;
        age_expired <= desc_age >= AGE_BITS'(DESC_LIMIT - 1);
      end

      if (mark_valid) begin
        wait_count   <= '0;
        wait_expired <= 1'b0;
      end else if (waiting && !start && !wait_expired) begin
        wait_count   <= wait_count + 1'b1;
        wait_expired <= wait_count >= WAIT_BITS'(MARK_WAIT - 2);
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      waiting           <= 1'b0;
      wait_ping         <= '0;
      wait_sample       <= '0;
      wait_rephase      <= 1'b0;
      pop_pending       <= 1'b0;
      ping_valid        <= 1'b0;
      ping_desc         <= '0;
      ping_sample       <= '0;
      ping_error        <= 1'b0;
      orphan_mark_pulse <= 1'b0;
      orphan_ping_pulse <= 1'b0;
    end else begin
      pop_pending       <= pop;
      ping_valid        <= start;
      orphan_mark_pulse <= drop_mark;
      orphan_ping_pulse <= drop_desc;

      // Pair, or give the mark up with an error ping start
      if (start) begin
        ping_desc             <= pair ? desc : '0;
        ping_desc.ping_number <= pair ? desc.ping_number : {12'd0, wait_ping};
        ping_sample           <= wait_sample;
        ping_error            <= !pair || wait_rephase;
        waiting               <= 1'b0;
      end

      // Take a new mark
      if (mark_valid) begin
        waiting      <= 1'b1;
        wait_ping    <= mark_ping;
        wait_sample  <= mark_sample;
        wait_rephase <= mark_rephase;
      end
    end
  end

endmodule
