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

  // Part of a bit added to each lane's skew, from +lane_delay_ps (eight
  // comma-separated values in ps). Only then do the lanes pass through
  // delay lines of their own, which costs simulation time.
  integer lane_delay_ps [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit     lanes_delayed = 1'b0;

  function automatic bit parse_delays(input string text, output integer delays [8]);
    integer found;
    found = $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d", delays[0], delays[1], delays[2], delays[3],
                    delays[4], delays[5], delays[6], delays[7]);
    return found == 8;
  endfunction

  initial begin
    string skew_text;
    if ($value$plusargs("lane_skew=%s", skew_text)) begin
      if (skew_text.len() != 8) check(1'b0, "board_lane_skew_plusarg", skew_text);
      for (integer lane = 0; lane < 8 && lane < skew_text.len(); lane++)
        lane_skew_bits[lane] = skew_text.getc(lane) - "0";
    end
    if ($value$plusargs("link_clock_offset_ps=%f", clock_offset_ps)) ;
    if ($value$plusargs("lane_delay_ps=%s", skew_text)) begin
      lanes_delayed = 1'b1;
      if (!parse_delays(skew_text, lane_delay_ps)) check(1'b0, "board_lane_delay_plusarg", skew_text);
    end
    $display("     board: lane skew %0d%0d%0d%0d%0d%0d%0d%0d bits, clock %0.0f ps after the data",
             lane_skew_bits[0], lane_skew_bits[1], lane_skew_bits[2], lane_skew_bits[3],
             lane_skew_bits[4], lane_skew_bits[5], lane_skew_bits[6], lane_skew_bits[7],
             clock_offset_ps);
    if (lanes_delayed)
      $display("     board: lanes delayed by %0d %0d %0d %0d %0d %0d %0d %0d ps more", lane_delay_ps[0],
               lane_delay_ps[1], lane_delay_ps[2], lane_delay_ps[3], lane_delay_ps[4], lane_delay_ps[5],
               lane_delay_ps[6], lane_delay_ps[7]);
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

  // Staves held at zero from the first sample edge after silence(). The
  // file is still read, so the stave index keeps the offsets of the mark log.
  bit      silenced = 1'b0;
  longint  silent_from = -1;
  realtime silent_at = -1.0;
  string   out_path = "";

  function automatic void silence();
    silenced = 1'b1;
  endfunction

  // Log the stave index where the silence began
  function automatic void log_silence();
    integer file;
    silent_from = edge_count - first_mark_edge;
    silent_at = $realtime;
    note($sformatf("board: every stave zero from stave sample %0d (%0.3f us)", silent_from, silent_at / 1.0e6));
    if (out_path == "") return;
    file = $fopen({out_path, "/silence.txt"}, "w");
    $fdisplay(file, "%0d %0.0f", silent_from, silent_at);
    $fclose(file);
  endfunction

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
    if ($value$plusargs("out=%s", path)) begin
      event_log = $fopen({path, "/link_events.txt"}, "w");
      out_path = path;
    end
  end

  // A drop lasts +dropN_length_ns when given, else +dropN_length_us, and
  // silences only the lanes of +dropN_lanes (a hex mask) when given
  task automatic drop_after_mark(input integer index);
    integer mark_index, delay_ns, length_us, length_ns;
    logic [7:0] lanes;
    if (!$value$plusargs($sformatf("drop%0d_mark=%%d", index), mark_index)) return;
    if (!$value$plusargs($sformatf("drop%0d_delay_ns=%%d", index), delay_ns)) delay_ns = 10000;
    if (!$value$plusargs($sformatf("drop%0d_length_us=%%d", index), length_us)) length_us = 50;
    if (!$value$plusargs($sformatf("drop%0d_length_ns=%%d", index), length_ns)) length_ns = 1000 * length_us;
    if (!$value$plusargs($sformatf("drop%0d_lanes=%%h", index), lanes)) lanes = '1;
    wait (marks_seen > mark_index);
    #(1000.0 * delay_ns);
    note($sformatf("board: link dropped %0d ns after mark %0d", delay_ns, mark_index));
    drop_link(mark_index, length_ns / 1000.0, lanes);
  endtask

  // Drop the link now, logged against the latest mark. Lanes left out of
  // the mask keep sending.
  task automatic drop_link(input integer mark_index, input real length_us, input logic [7:0] lanes = '1);
    if (&lanes) link_dropped = 1'b1;
    else dropped_lanes = dropped_lanes | lanes;
    note($sformatf("board: link dropped at %0.3f us for %0.3f us on lanes %b", $realtime / 1.0e6, length_us,
                   lanes));
    if (event_log != 0) $fdisplay(event_log, "drop %0d %0.0f %0.0f", mark_index, $realtime, last_frame_end);
    #(1.0e6 * length_us);
    if (&lanes) link_dropped = 1'b0;
    else dropped_lanes = dropped_lanes & ~lanes;
    drops_done = drops_done + 1;
    note($sformatf("board: link restored at %0.3f us", $realtime / 1.0e6));
    if (event_log != 0) begin
      $fdisplay(event_log, "restore %0d %0.0f", mark_index, $realtime);
      $fflush(event_log);
    end
  endtask

  // Log the link timing in force: time, clock offset, bit period, then the
  // whole-bit skew and the added delay of each lane
  task automatic log_timing();
    string text;
    if (event_log == 0) return;
    text = $sformatf("timing %0.0f %0.0f %0.3f", $realtime, clock_offset_ps, sample_period / BITS);
    for (integer lane = 0; lane < 8; lane++)
      text = {text, $sformatf(" %0d %0d", lane_skew_bits[lane], lane_delay_ps[lane])};
    $fdisplay(event_log, "%s", text);
    $fflush(event_log);
  endtask

  // Drop the link for a while and retime it at the first frame of the drop,
  // so that the clock and the lanes move while no data edge is sent
  bit     retime_due = 1'b0;
  real    next_offset_ps;
  integer next_delay_ps [8];

  task automatic drop_and_retime(input integer length_us, input real offset_ps, input string delays);
    if (!parse_delays(delays, next_delay_ps)) begin
      check(1'b0, "board_retime_delays", delays);
      return;
    end
    next_offset_ps = offset_ps;
    link_dropped = 1'b1;
    note($sformatf("board: link dropped at %0.3f us for %0d us, to return with clock %0.0f ps, lanes %s ps",
                   $realtime / 1.0e6, length_us, offset_ps, delays));
    if (event_log != 0) $fdisplay(event_log, "drop -1 %0.0f %0.0f", $realtime, last_frame_end);
    retime_due = 1'b1;
    #(1.0e6 * length_us);
    if (retime_due) check(1'b0, "board_retimed_in_drop");
    link_dropped = 1'b0;
    drops_done = drops_done + 1;
    note($sformatf("board: link restored at %0.3f us", $realtime / 1.0e6));
    if (event_log != 0) begin
      $fdisplay(event_log, "restore -1 %0.0f", $realtime);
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
    if (silenced && silent_from < 0) log_silence();
    for (integer s = 0; s < 64; s++)
      row[s] = got == 128 && !silenced ? {bytes[2 * s + 1], bytes[2 * s]} : 16'h0000;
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

  function automatic real lead_for(real offset_ps);
    real lead;
    lead = offset_ps > 1500.0 ? 2000.0 - (offset_ps - 1500.0) : 2000.0;
    return lead < 300.0 ? 300.0 : lead;
  endfunction

  initial begin
    #1;
    lead_ps = lead_for(clock_offset_ps);
  end

  // Delay lines of the lanes, queued so that no edge is lost
  logic [7:0] lane_bits = '0;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_lines
    realtime due [$];
    logic    level [$];
    event    pushed;

    always @(lane_bits[lane]) begin
      realtime at;
      at = $realtime + lane_delay_ps[lane];
      if (due.size() > 0 && at < due[due.size() - 1]) at = due[due.size() - 1];
      due.push_back(at);
      level.push_back(lane_bits[lane]);
      -> pushed;
    end

    initial begin
      forever begin
        if (due.size() == 0) @(pushed);
        while (due.size() > 0) begin
          if (due[0] > $realtime) #(due[0] - $realtime);
          link_data[lane] = level.pop_front();
          void'(due.pop_front());
        end
      end
    end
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
      if (edge_seen == LATENCY + 1) begin
        log_timing();
        if (event_log != 0) $fdisplay(event_log, "start %0.0f", start + wander(start) + lead_ps);
      end
      if (retime_due) begin
        clock_offset_ps = next_offset_ps;
        lead_ps = lead_for(clock_offset_ps);
        lane_delay_ps = next_delay_ps;
        lanes_delayed = 1'b1;
        retime_due = 1'b0;
        log_timing();
      end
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
          if (lanes_delayed) lane_bits[lane] = value;
          else link_data[lane] = value;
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
