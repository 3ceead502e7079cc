// Stave link receiver
module link_receiver
  import sonar_pkg::*;
#(
  parameter int FRAMES_PER_TAP = 16
) (
  input  logic        link_clk,
  input  logic        link_reset,
  input  logic [7:0]  link_data,

  input  logic        core_clk,
  input  logic        core_reset,

  output logic        stave_valid,
  output logic [5:0]  stave_index,
  output logic [15:0] stave_sample,
  output logic        stave_mark,
  output logic [3:0]  stave_ping,
  output logic        stave_error,
  output logic        lanes_aligned,

  output logic [7:0]  lane_locked,
  output logic [7:0]  good_frame_toggle,
  output logic        link_activity_toggle,

  output logic [7:0]  lane_locked_core,
  output logic [7:0]  lane_status_core,
  output lane_eye_t [7:0] lane_eye_core,
  output logic        crc_error_pulse,
  output logic        realign_pulse
);

  // Lanes and their frame FIFOs
  logic [7:0]  write_valid;
  logic [35:0] write_data [LANES];
  logic [7:0]  write_ready;
  logic [9:0]  write_level [LANES];
  logic [7:0]  read_valid;
  logic [35:0] read_data [LANES];
  logic [7:0]  read_pop;
  logic [9:0]  read_level [LANES];
  logic [7:0]  bad_pulse;
  logic [7:0]  bad_core;
  logic [7:0]  eye_valid;
  lane_eye_t   eye [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Give every lane its own copy of the link reset, placed beside it. The
    // shared net crosses the die to the far lanes, so it drives only these
    // two stages, and the lane leaves reset two link cycles after link_reset.
    // Nothing needs the lanes to leave reset in the same cycle, because each
    // lane trains alone and the aligner holds every lane at its first marked
    // frame until all eight are locked.
    logic lane_reset;

    reset_sync #(.STAGES(2), .KEEP_CHAIN(1'b1)) lane_reset_sync (.clk(link_clk), .reset_in(link_reset), .reset_out(lane_reset));

    link_lane #(.FRAMES_PER_TAP(FRAMES_PER_TAP)) receiver (
      .clk(link_clk), .reset(lane_reset), .pad(link_data[lane]),
      .locked(lane_locked[lane]), .good_toggle(good_frame_toggle[lane]), .bad_pulse(bad_pulse[lane]),
      .eye_valid(eye_valid[lane]), .eye(eye[lane]),
      .fifo_valid(write_valid[lane]), .fifo_data(write_data[lane]),
      .fifo_ready(write_ready[lane]), .fifo_level(write_level[lane])
    );

    async_fifo #(.WIDTH(36), .DEPTH_LOG2(9), .FAST_FLAGS(1'b1), .OUTPUT_REG(1'b1)) frames (
      .wr_clk(link_clk), .wr_reset(lane_reset), .wr_valid(write_valid[lane]), .wr_data(write_data[lane]),
      .wr_ready(write_ready[lane]), .wr_level(write_level[lane]),
      .rd_clk(core_clk), .rd_reset(core_reset), .rd_valid(read_valid[lane]), .rd_data(read_data[lane]),
      .rd_ready(read_pop[lane]), .rd_level(read_level[lane])
    );

    // Bad frame into the core
    logic bad_arrived;
    logic bad_registered;

    pulse_sync bad_sync (
      .src_clk(link_clk), .src_reset(lane_reset), .src_pulse(bad_pulse[lane]),
      .dst_clk(core_clk), .dst_reset(core_reset), .dst_pulse(bad_arrived)
    );

    // Register the pulse beside its synchronizer, so the count over all
    // lanes starts from flip-flops. COUNT_CRC then moves a cycle later.
    always_ff @(posedge core_clk or posedge core_reset) begin
      if (core_reset) bad_registered <= 1'b0;
      else            bad_registered <= bad_arrived;
    end

    assign bad_core[lane] = bad_registered;

    // Carry the sweep result whole, so tap, width and count change together
    bus_sync #(.WIDTH($bits(lane_eye_t))) eye_sync (
      .src_clk(link_clk), .src_reset(lane_reset), .src_valid(eye_valid[lane]), .src_data(eye[lane]),
      .src_busy(),
      .dst_clk(core_clk), .dst_reset(core_reset), .dst_valid(), .dst_data(lane_eye_core[lane])
    );
  end

  // Lock state into the core
  sync_bits #(.WIDTH(8)) locked_sync (.clk(core_clk), .reset(core_reset), .d(lane_locked), .q(lane_locked_core));

  lane_aligner aligner (
    .clk(core_clk), .reset(core_reset),
    .lane_locked(lane_locked_core), .fifo_valid(read_valid), .fifo_data(read_data),
    .fifo_level(read_level), .fifo_pop(read_pop),
    .stave_valid, .stave_index, .stave_sample, .stave_mark, .stave_ping, .stave_error,
    .lanes_aligned, .lane_status(lane_status_core), .realign_pulse
  );

  // Issue one pulse per bad frame, however many lanes report together
  logic [3:0] crc_pending;
  logic [3:0] crc_arrived;

  always_comb begin
    crc_arrived = '0;
    for (int lane = 0; lane < LANES; lane++) crc_arrived = crc_arrived + 4'(bad_core[lane]);
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      crc_pending     <= '0;
      crc_error_pulse <= 1'b0;
    end else begin
      crc_error_pulse <= (crc_pending + crc_arrived) != 4'd0;
      crc_pending     <= crc_pending + crc_arrived - 4'((crc_pending + crc_arrived) != 4'd0);
    end
  end

  // Free-running activity toggle for the watchdog. It has no reset, because
  // the watchdog holds the link domain in reset until it sees this toggle.
  logic [3:0] activity = 4'd0;

  always_ff @(posedge link_clk) activity <= activity + 4'd1;

  assign link_activity_toggle = activity[3];

endmodule
