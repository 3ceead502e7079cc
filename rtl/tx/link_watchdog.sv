// Link watchdog
module link_watchdog
  import sonar_pkg::*;
(
  input  logic             tx_clk,
  input  logic             tx_reset,

  // Link domain
  input  logic             link_clk,
  input  logic [LANES-1:0] lane_good_toggle,   // flips on every good frame of a lane

  // Tx domain
  output logic             link_up,
  output logic             link_lost,
  output logic             lost_event,
  output logic             link_clock_absent
);

  localparam int TICKS_PER_FRAME = TICKS_PER_SAMPLE_CLOCK;
  localparam int LOST_TICKS      = 4 * TICKS_PER_FRAME;
  localparam int GAP_TICKS       = TICKS_PER_FRAME + TICKS_PER_FRAME / 2;
  localparam int GOOD_FRAMES     = 1024;

  // Divide the link clock without a reset
  // It must keep running while the link domain is held in reset, because
  // it is what tells the watchdog that the clock has come back.
  logic [3:0] link_divider = '0;

  always_ff @(posedge link_clk) link_divider <= link_divider + 1'b1;

  // Bring the divider and the frame toggles over
  logic             divider_seen, divider_last;
  logic [LANES-1:0] toggle_seen, toggle_last;

  sync_bits #(.WIDTH(1)) divider_sync (.clk(tx_clk), .reset(tx_reset), .d(link_divider[3]), .q(divider_seen));
  sync_bits #(.WIDTH(LANES)) toggle_sync (.clk(tx_clk), .reset(tx_reset), .d(lane_good_toggle), .q(toggle_seen));

  // Watch the link clock, 8 link ticks per divider edge
  logic [4:0] clock_silence;
  logic [7:0] clock_edges;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      divider_last      <= 1'b0;
      clock_silence     <= '0;
      clock_edges       <= '0;
      link_clock_absent <= 1'b1;
    end else begin
      divider_last <= divider_seen;
      if (divider_seen != divider_last) begin
        clock_silence <= '0;
        if (clock_edges != 8'd255) clock_edges <= clock_edges + 1'b1;
        if (clock_edges >= 8'd127) link_clock_absent <= 1'b0;
      end else if (clock_silence == 5'd15) begin
        clock_edges       <= '0;
        link_clock_absent <= 1'b1;
      end else begin
        clock_silence <= clock_silence + 1'b1;
      end
    end
  end

  // Count consecutive good frames on every lane
  logic [LANES-1:0] lane_good;
  logic [LANES-1:0] frame_seen;
  logic [7:0]       lane_gap [LANES];
  logic [10:0]      lane_run [LANES];

  assign frame_seen = toggle_seen ^ toggle_last;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      toggle_last <= '0;
      lane_good   <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_gap[lane] <= '0;
        lane_run[lane] <= '0;
      end
    end else begin
      toggle_last <= toggle_seen;
      for (int lane = 0; lane < LANES; lane++) begin
        if (frame_seen[lane]) begin
          lane_gap[lane] <= '0;
          if (lane_run[lane] != 11'(GOOD_FRAMES)) lane_run[lane] <= lane_run[lane] + 1'b1;
        end else if (lane_gap[lane] != 8'(LOST_TICKS)) begin
          lane_gap[lane] <= lane_gap[lane] + 1'b1;
        end

        // A missed frame restarts the run of that lane
        if (!frame_seen[lane] && lane_gap[lane] >= 8'(GAP_TICKS)) lane_run[lane] <= '0;
        lane_good[lane] <= lane_run[lane] == 11'(GOOD_FRAMES);
      end
    end
  end

  // Declare the link lost and recovered
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      link_lost  <= 1'b1;
      lost_event <= 1'b0;
    end else begin
      lost_event <= 1'b0;
      if (!link_lost && (lane_gap[0] >= 8'(LOST_TICKS - 1) || link_clock_absent)) begin
        link_lost  <= 1'b1;
        lost_event <= 1'b1;
      end else if (link_lost && &lane_good && !link_clock_absent) begin
        link_lost <= 1'b0;
      end
    end
  end

  assign link_up = !link_lost;

endmodule
