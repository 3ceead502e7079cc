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

  // Register the mark where it arrives, because it comes from the far side
  // of the down-converter
  logic        mark_in_valid;
  logic [3:0]  mark_in_ping;
  logic [15:0] mark_in_sample;
  logic        mark_in_rephase;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      mark_in_valid   <= 1'b0;
      mark_in_ping    <= '0;
      mark_in_sample  <= '0;
      mark_in_rephase <= 1'b0;
    end else begin
      mark_in_valid   <= mark_valid;
      mark_in_ping    <= mark_ping;
      mark_in_sample  <= mark_sample;
      mark_in_rephase <= mark_rephase;
    end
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
                                              mark_in_valid || (wait_expired && !pop_pending));
  assign start     = pair || drop_mark;
  assign pop       = pair || drop_desc;

  // Age the head descriptor and time the waiting mark, with each limit
  // compared a cycle ahead into a flag. Neither counter waits for the
  // decision, so the match logic does not reach them. A count taken in the
  // cycle of a pop or a start is never used, because the head is hidden in
  // the next cycle and the mark no longer waits.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      desc_age     <= '0;
      age_expired  <= 1'b0;
      wait_count   <= '0;
      wait_expired <= 1'b0;
    end else begin
      if (!head_valid) begin
        desc_age    <= '0;
        age_expired <= 1'b0;
      end else if (!age_expired) begin
        desc_age    <= desc_age + 1'b1;
        age_expired <= desc_age >= AGE_BITS'(DESC_LIMIT - 1);
      end

      if (mark_in_valid) begin
        wait_count   <= '0;
        wait_expired <= 1'b0;
      end else if (waiting && !wait_expired) begin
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
    end else begin
      pop_pending <= pop;
      if (start) waiting <= 1'b0;

      // Take a new mark
      if (mark_in_valid) begin
        waiting      <= 1'b1;
        wait_ping    <= mark_in_ping;
        wait_sample  <= mark_in_sample;
        wait_rephase <= mark_in_rephase;
      end
    end
  end

  // Register the decision and issue the ping start a cycle later, so the
  // match logic drives a few flip-flops and not the whole start. The paired
  // descriptor is still on the FIFO port then, since its pop is registered.
  logic        issue;
  logic        issue_pair;
  logic        issue_rephase;
  logic [3:0]  issue_echo;
  logic [15:0] issue_sample;
  logic        issue_orphan_mark;
  logic        issue_orphan_desc;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      issue             <= 1'b0;
      issue_pair        <= 1'b0;
      issue_rephase     <= 1'b0;
      issue_echo        <= '0;
      issue_sample      <= '0;
      issue_orphan_mark <= 1'b0;
      issue_orphan_desc <= 1'b0;
      ping_valid        <= 1'b0;
      ping_desc         <= '0;
      ping_sample       <= '0;
      ping_error        <= 1'b0;
      orphan_mark_pulse <= 1'b0;
      orphan_ping_pulse <= 1'b0;
    end else begin
      issue             <= start;
      issue_pair        <= pair;
      issue_rephase     <= wait_rephase;
      issue_echo        <= wait_ping;
      issue_sample      <= wait_sample;
      issue_orphan_mark <= drop_mark;
      issue_orphan_desc <= drop_desc;

      ping_valid        <= issue;
      orphan_mark_pulse <= issue_orphan_mark;
      orphan_ping_pulse <= issue_orphan_desc;

      // Pair, or give the mark up with an error ping start
      if (issue) begin
        ping_desc             <= issue_pair ? desc : '0;
        ping_desc.ping_number <= issue_pair ? desc.ping_number : {12'd0, issue_echo};
        ping_sample           <= issue_sample;
        ping_error            <= !issue_pair || issue_rephase;
      end
    end
  end

endmodule
