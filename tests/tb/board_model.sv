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
  // forwarded clock has its own phase. +lane_skew gives one digit per lane,
  // lane 0 first, and +link_clock_offset_ps moves the forwarded clock.
  integer lane_skew_bits [8] = '{0, 1, 2, 1, 0, 2, 1, 2};
  real    clock_offset_ps = CLOCK_OFFSET_PS;

  initial begin
    string skew_text;
    if ($value$plusargs("lane_skew=%s", skew_text)) begin
      if (skew_text.len() != 8) check(1'b0, "board_lane_skew_plusarg", skew_text);
      for (integer lane = 0; lane < 8 && lane < skew_text.len(); lane++)
        lane_skew_bits[lane] = skew_text.getc(lane) - "0";
    end
    if ($value$plusargs("link_clock_offset_ps=%f", clock_offset_ps)) ;
    $display("     board: lane skew %0d%0d%0d%0d%0d%0d%0d%0d bits, clock %0.0f ps after the data",
             lane_skew_bits[0], lane_skew_bits[1], lane_skew_bits[2], lane_skew_bits[3],
             lane_skew_bits[4], lane_skew_bits[5], lane_skew_bits[6], lane_skew_bits[7],
             clock_offset_ps);
  end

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
  bit      sample_gap = 1'b0;
  integer  sample_clock_jumps = 0;
  realtime last_sync_change = 0.0;
  integer  sync_position = -1;
  logic [3:0] sync_number = '0;
  integer  sync_near_edge = 0;
  integer  marks_seen = 0;
  integer  mark_log = 0;
  longint  ping_stave_samples = 0;
  integer  grid_restarts = 0;
  bit      skips_allowed = 1'b0;
  integer  mark_spacing_errors = 0;
  longint  last_mark_edge = -1;

  // Link drops timed from the marks, each logged with the end of the last
  // whole frame on lane 0 before it
  realtime last_frame_end = 0.0;
  integer  event_log = 0;
  integer  drops_done = 0;

  initial begin
    string path;
    if ($value$plusargs("out=%s", path)) event_log = $fopen({path, "/link_events.txt"}, "w");
  end

  task automatic drop_after_mark(input integer index);
    integer mark_index, delay_ns, length_us;
    if (!$value$plusargs($sformatf("drop%0d_mark=%%d", index), mark_index)) return;
    if (!$value$plusargs($sformatf("drop%0d_delay_ns=%%d", index), delay_ns)) delay_ns = 10000;
    if (!$value$plusargs($sformatf("drop%0d_length_us=%%d", index), length_us)) length_us = 50;
    wait (marks_seen > mark_index);
    #(1000.0 * delay_ns);
    link_dropped = 1'b1;
    note($sformatf("board: link dropped %0d ns after mark %0d, at %0.3f us", delay_ns, mark_index,
                   $realtime / 1.0e6));
    if (event_log != 0) $fdisplay(event_log, "drop %0d %0.0f %0.0f", mark_index, $realtime, last_frame_end);
    #(1.0e6 * length_us);
    link_dropped = 1'b0;
    drops_done = drops_done + 1;
    note($sformatf("board: link restored at %0.3f us", $realtime / 1.0e6));
    if (event_log != 0) begin
      $fdisplay(event_log, "restore %0d %0.0f", mark_index, $realtime);
      $fflush(event_log);
    end
  endtask

  initial begin
    fork
      drop_after_mark(0);
      drop_after_mark(1);
      drop_after_mark(2);
      drop_after_mark(3);
    join_none
  end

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
    if (!$value$plusargs("ping_grid_restarts=%d", grid_restarts)) grid_restarts = 0;
    skips_allowed = $test$plusargs("ping_skips");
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
    if (edge_count > 0) begin
      if ($realtime - edge_time > 1.01 * sample_period || $realtime - edge_time < 0.99 * sample_period)
        sample_gap = 1'b1;
      if ($realtime - edge_time < 1.5 * sample_period) sample_period = $realtime - edge_time;
    end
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
          (skips_allowed ? (edge_count - last_mark_edge) % ping_stave_samples != 0
                         : edge_count - last_mark_edge != ping_stave_samples))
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

  // Start each frame 2 ns after its sample edge, earlier when the clock
  // lags the data by more than 1.5 ns, so that the last clock edge of a frame
  // still comes before the next sample edge
  real    lead_ps = 2000.0;
  integer frames_missed = 0;

  initial begin
    #1;
    lead_ps = clock_offset_ps > 1500.0 ? 2000.0 - (clock_offset_ps - 1500.0) : 2000.0;
    if (lead_ps < 300.0) lead_ps = 300.0;
  end

  // Serialize the frame of sample k - LATENCY in the period after edge k,
  // the clock CLOCK_OFFSET_PS after the data
  initial begin
    longint  edge_seen = -1;
    realtime start, at;
    real     step;
    integer  frame, earlier, position;
    logic    value;
    link_clk = 1'b0;
    link_data = '0;
    forever begin
      @(posedge sample_clk);
      #1;
      // A sample clock that stops or jumps in phase (the TCXO stop of the
      // duty case, while PLL C relocks) can end a period before its frame is
      // out, which is not a serializer fault, so such edges are not counted
      if (edge_seen >= 0 && edge_count - 1 != edge_seen + 1) begin
        if (sample_gap) sample_clock_jumps = sample_clock_jumps + 1;
        else frames_missed = frames_missed + 1;
      end
      sample_gap = 1'b0;
      edge_seen = edge_count - 1;
      start = edge_time;
      step = sample_period / BITS;
      frame = integer'((edge_seen - LATENCY + 8) % 8);
      earlier = (frame + 7) % 8;
      for (integer i = 0; i < BITS; i++) begin
        at = start + step * i + wander(start) + lead_ps;
        if (at > $realtime) #(at - $realtime);
        for (integer lane = 0; lane < 8; lane++) begin
          position = i - lane_skew_bits[lane];
          value = position >= 0 ? frame_ring[frame][lane][BITS - 1 - position]
                                : frame_ring[earlier][lane][-1 - position];
          if (link_dropped || dropped_lanes[lane] || edge_seen < LATENCY + 1) value = 1'b0;
          link_data[lane] = value;
          if (lane == 0 && (position == BITS - 1 || position == -1) && !link_dropped &&
              !dropped_lanes[0] && edge_seen >= LATENCY + 1)
            last_frame_end = at + step;
        end
        #(clock_offset_ps);
        link_clk = !clock_stopped && (i % 2) == 0;
      end
    end
  end

  // Report the board checks at the end of a run
  // Marks follow one another by one ping period, or by whole periods with
  // +ping_skips where pings are left out. A tx reset starts the grid again,
  // so +ping_grid_restarts allows that many marks off it.
  function automatic void report();
    check(sync_near_edge == 0, "board_ping_sync_settled",
          $sformatf("%0d changes within a quarter period of a rising edge", sync_near_edge));
    if (ping_stave_samples > 0)
      check(marks_seen > 1 && mark_spacing_errors <= grid_restarts, "board_mark_spacing",
            $sformatf("%0d marks, %0d off the ping grid, %0d grid restarts allowed", marks_seen,
                      mark_spacing_errors, grid_restarts));
    check(frames_missed == 0, "board_frame_every_period",
          $sformatf("%0d sample periods without a frame, %0d after a stop or phase jump of the sample clock",
                    frames_missed, sample_clock_jumps));
    note($sformatf("board sent %0d stave rows from the file, %0d marks", staves_total, marks_seen));
  endfunction

endmodule
