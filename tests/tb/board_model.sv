// Acquisition board model
`timescale 1ps/1ps

module board_model #(
  parameter real CLOCK_OFFSET_PS = 1300.0,
  parameter real WANDER_PS = 300.0,
  parameter real WANDER_PERIOD_PS = 2.0e9,
  parameter integer LATENCY = 2
) (
  input  logic       sample_clk,
  input  logic       ping_sync,
  output logic       link_clk,
  output logic [7:0] link_data
);
  import check_pkg::*;

  localparam integer BITS = 150;

  // Lane skew in whole bit periods, up to two. Every lane changes at the
  // same instant, so the lanes share their simulation time steps; only the
  // forwarded clock has its own phase.
  localparam integer LANE_SKEW_BITS [8] = '{0, 1, 2, 1, 0, 2, 1, 2};

  // Fault controls, set by the testbench
  integer crc_error_lane = -1;
  integer crc_error_frames = 0;
  logic [7:0] dropped_lanes = '0;
  bit     link_dropped = 1'b0;
  bit     clock_stopped = 1'b0;
  bit     converters_good = 1'b1;

  // Stave source
  integer staves_file = 0;
  bit     playing = 1'b0;
  longint sample_index = 0;
  longint first_mark_edge = -1;
  longint staves_total = 0;
  logic [15:0] row [64];

  // Sample clock and ping sync decoder
  longint  edge_count = 0;
  realtime edge_time = 0.0;
  real     sample_period = 625000.0;
  realtime last_sync_change = 0.0;
  integer  sync_position = -1;
  logic [3:0] sync_number = '0;
  integer  sync_near_edge = 0;
  integer  marks_seen = 0;
  integer  mark_log = 0;
  longint  ping_stave_samples = 0;
  integer  mark_spacing_errors = 0;
  longint  last_mark_edge = -1;

  // Frames waiting to be sent, by sample edge
  logic [BITS-1:0] frame_ring [8][8];
  integer frames_with_crc_error = 0;

  initial begin
    string path;
    if ($value$plusargs("staves=%s", path)) begin
      staves_file = $fopen(path, "rb");
      if (staves_file == 0) check(1'b0, "board_staves_open", path);
    end
    if ($value$plusargs("mark_log=%s", path)) mark_log = $fopen(path, "w");
    if (!$value$plusargs("ping_stave_samples=%d", ping_stave_samples)) ping_stave_samples = 0;
    for (integer i = 0; i < 8; i++) for (integer j = 0; j < 8; j++) frame_ring[i][j] = '0;
  end

  function automatic logic [7:0] crc8(input logic [133:0] body);
    logic [7:0] crc = 8'h00;
    for (integer i = 133; i >= 0; i--) begin
      logic feedback = crc[7] ^ body[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // Read the staves of the next sample, zeros once the file ends
  task automatic next_row();
    logic [7:0] bytes [128];
    integer got;
    got = 0;
    if (staves_file != 0 && playing) got = $fread(bytes, staves_file);
    for (integer s = 0; s < 64; s++)
      row[s] = got == 128 ? {bytes[2 * s + 1], bytes[2 * s]} : 16'h0000;
    if (got == 128) staves_total = staves_total + 1;
  endtask

  // Build the eight frames of one sample
  task automatic build_frames(input bit mark, input logic [3:0] number);
    logic [133:0] body;
    logic [7:0] crc;
    for (integer lane = 0; lane < 8; lane++) begin
      body[133] = mark;
      body[132:129] = mark ? number : 4'h0;
      body[128] = converters_good;
      for (integer s = 0; s < 8; s++) body[127 - 16 * s -: 16] = row[8 * lane + s];
      crc = crc8(body);
      if (lane == crc_error_lane && crc_error_frames > 0) begin
        crc = ~crc;
        crc_error_frames = crc_error_frames - 1;
        frames_with_crc_error = frames_with_crc_error + 1;
      end
      frame_ring[edge_count % 8][lane] = {8'hB8, body, crc};
    end
  endtask

  // Keep ping sync away from the rising edges it is latched on
  always @(ping_sync) begin
    last_sync_change = $realtime;
    if (edge_count > 0 && ($realtime - edge_time < sample_period / 4.0 ||
                           edge_time + sample_period - $realtime < sample_period / 4.0))
      sync_near_edge = sync_near_edge + 1;
  end

  // Take one sample per rising edge and decode ping sync
  always @(posedge sample_clk) begin
    bit mark;
    if (edge_count > 0) sample_period = $realtime - edge_time;
    edge_time = $realtime;
    mark = 1'b0;
    if (sync_position < 0) begin
      if (ping_sync) sync_position = 0;
    end else begin
      sync_position = sync_position + 1;
      if (sync_position >= 1 && sync_position <= 4) sync_number[sync_position - 1] = ping_sync;
      else if (sync_position == 5 && ping_sync) sync_position = -1;
      else if (sync_position == 6) begin
        mark = ping_sync;
        sync_position = -1;
      end
    end
    if (mark) begin
      marks_seen = marks_seen + 1;
      if (!playing) begin
        playing = 1'b1;
        first_mark_edge = edge_count;
      end
      if (last_mark_edge >= 0 && ping_stave_samples > 0 &&
          edge_count - last_mark_edge != ping_stave_samples)
        mark_spacing_errors = mark_spacing_errors + 1;
      last_mark_edge = edge_count;
      if (mark_log != 0) begin
        $fdisplay(mark_log, "%0d %0d %0d %0.0f %0.3f", marks_seen - 1, sync_number,
                  edge_count - first_mark_edge, $realtime, sample_period);
        $fflush(mark_log);
      end
    end
    next_row();
    build_frames(mark, sync_number);
    edge_count = edge_count + 1;
  end

  function automatic real wander(realtime at);
    return WANDER_PS * $sin(2.0 * 3.14159265358979 * at / WANDER_PERIOD_PS);
  endfunction

  // Serialize the frame of sample k - LATENCY in the period after edge k,
  // the clock CLOCK_OFFSET_PS after the data
  initial begin
    longint  edge_seen;
    realtime start, at;
    real     step;
    integer  frame, earlier, position;
    logic    value;
    link_clk = 1'b0;
    link_data = '0;
    forever begin
      @(posedge sample_clk);
      #1;
      edge_seen = edge_count - 1;
      start = edge_time;
      step = sample_period / BITS;
      frame = integer'((edge_seen - LATENCY + 8) % 8);
      earlier = (frame + 7) % 8;
      for (integer i = 0; i < BITS; i++) begin
        at = start + step * i + wander(start) + 2000.0;
        if (at > $realtime) #(at - $realtime);
        for (integer lane = 0; lane < 8; lane++) begin
          position = i - LANE_SKEW_BITS[lane];
          value = position >= 0 ? frame_ring[frame][lane][BITS - 1 - position]
                                : frame_ring[earlier][lane][-1 - position];
          if (link_dropped || dropped_lanes[lane] || edge_seen < LATENCY + 1) value = 1'b0;
          link_data[lane] = value;
        end
        #(CLOCK_OFFSET_PS);
        link_clk = !clock_stopped && (i % 2) == 0;
      end
    end
  end

  // Report the board checks at the end of a run
  function automatic void report();
    check(sync_near_edge == 0, "board_ping_sync_settled",
          $sformatf("%0d changes within a quarter period of a rising edge", sync_near_edge));
    if (ping_stave_samples > 0)
      check(marks_seen > 1 && mark_spacing_errors == 0, "board_mark_spacing",
            $sformatf("%0d marks, %0d off the ping period", marks_seen, mark_spacing_errors));
    note($sformatf("board sent %0d stave rows from the file, %0d marks", staves_total, marks_seen));
  endfunction

endmodule
