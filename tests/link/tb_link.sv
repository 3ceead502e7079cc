// Link receiver testbench
`timescale 1ps/1ps

module tb_link;
  import sonar_pkg::*;

  localparam longint BIT_PS   = 4167;
  localparam longint FRAME_PS = 150 * BIT_PS;
  localparam int     PERIOD   = 400;
  localparam int     MARK_AT  = 37;

  logic link_clk = 1'b0;
  logic core_clk = 1'b0;
  logic link_reset = 1'b1;
  logic core_reset = 1'b1;
  logic [7:0] link_data = '0;

  // Forwarded clock at the line rate, core clock 0.07 % slower
  always #(BIT_PS) link_clk = ~link_clk;
  always #4170 core_clk = ~core_clk;

  logic        stave_valid, stave_mark, stave_error, lanes_aligned;
  logic [5:0]  stave_index;
  logic [15:0] stave_sample;
  logic [3:0]  stave_ping;
  logic [7:0]  lane_locked, good_frame_toggle, lane_locked_core, lane_status_core;
  logic        link_activity_toggle, crc_error_pulse, realign_pulse;
  lane_eye_t [7:0] lane_eye_core;

  link_receiver dut (.*);

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit good, input string name);
    if (good) passed++;
    else failed++;
    $display("%s %s", good ? "PASS" : "FAIL", name);
  endtask

  // Board side: frame contents and faults
  function automatic logic [15:0] stave_value(input longint t, input int stave);
    if (stave % 8 == 0) return 16'(t);
    return 16'((t * 40503 + stave * 9973 + (t >> 3) * stave) ^ (t >> 5));
  endfunction

  function automatic logic [7:0] crc8(input logic [133:0] body);
    logic [7:0] crc = 8'h00;
    for (int i = 133; i >= 0; i--) begin
      logic feedback = crc[7] ^ body[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [149:0] make_frame(input int lane, input longint t);
    logic [133:0] body;
    logic         mark = (t % PERIOD) == MARK_AT;
    body[133]     = mark;
    body[132:129] = mark ? 4'(t / PERIOD) : 4'd0;
    body[128]     = 1'b1;
    for (int s = 0; s < 8; s++) body[127 - 16 * s -: 16] = stave_value(t, 8 * lane + s);
    return {FRAME_SYNC, body, crc8(body)};
  endfunction

  longint lane_skew [8] = '{0, 1700, 8300, 4100, 600, 6900, 2900, 8000};
  longint lane_shift [8] = '{default: 0};
  longint lane_late [8] = '{default: 0};
  longint crc_bad_sample [8] = '{default: -1};
  longint drift_ps = 350;
  longint jitter_ps = 150;
  longint start_ps = 50000;
  longint board_sample = 0;

  function automatic longint drift(input longint at);
    longint phase = at % 4000000000;
    longint ramp = phase < 2000000000 ? phase : 4000000000 - phase;
    return (ramp * 2 * drift_ps) / 2000000000 - drift_ps;
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_source
    initial begin
      longint t = 0;
      longint index = 0;
      longint edge_time;
      logic [149:0] frame;
      #(start_ps);
      forever begin
        frame = make_frame(lane, t - lane_late[lane]);
        if (t - lane_late[lane] == crc_bad_sample[lane]) frame[20] = ~frame[20];
        for (int b = 149; b >= 0; b--) begin
          edge_time = start_ps + lane_skew[lane] + lane_shift[lane] + index * BIT_PS + drift(index * BIT_PS) +
                      longint'($urandom_range(2 * jitter_ps)) - jitter_ps;
          if (edge_time > $time) #(edge_time - $time);
          link_data[lane] = frame[b];
          index++;
        end
        if (lane == 0) board_sample = t;
        t++;
      end
    end
  end

  // Core side: check every frame of the stave stream
  logic [15:0] beats [64];
  integer      beat_count = 0;
  integer      frames_seen = 0;
  integer      frames_bad = 0;
  integer      frames_error = 0;
  integer      marks_seen = 0;
  integer      gaps = 0;
  integer      short_spacing = 0;
  integer      crc_pulses = 0;
  integer      realigns = 0;
  longint      last_sample = -1;
  longint      last_start = -1000;
  longint      core_cycle = 0;
  bit          aligned_before = 1'b0;
  bit          checking = 1'b1;

  always @(posedge core_clk) begin
    core_cycle++;
    if (crc_error_pulse) crc_pulses++;
    if (realign_pulse) realigns++;
    if (!lanes_aligned) aligned_before = 1'b0;
    if (stave_valid) begin
      if (stave_index == 6'd0) begin
        if (core_cycle - last_start < 74) short_spacing++;
        last_start = core_cycle;
        beat_count = 0;
      end
      if (stave_index == 6'(beat_count)) beats[beat_count] = stave_sample;
      beat_count++;
      if (stave_index == 6'd63) begin
        longint t;
        bit bad;
        bit any_bad_lane;
        bad = beat_count != 64;
        any_bad_lane = 1'b0;
        t = longint'(beats[0]);
        for (int lane = 0; lane < 8; lane++) begin
          bit lane_bad;
          lane_bad = crc_bad_sample[lane] == t;
          any_bad_lane |= lane_bad;
          for (int s = 0; s < 8; s++) begin
            logic [15:0] want;
            want = lane_bad ? 16'd0 : stave_value(t, 8 * lane + s);
            if (beats[8 * lane + s] !== want) bad = 1'b1;
          end
        end
        if (stave_error !== any_bad_lane) bad = 1'b1;
        if (stave_mark !== ((t % PERIOD) == MARK_AT)) bad = 1'b1;
        if (stave_mark && stave_ping !== 4'(t / PERIOD)) bad = 1'b1;
        if (aligned_before && last_sample >= 0 && t != last_sample + 1) gaps++;
        if (stave_error) frames_error++;
        if (stave_mark) marks_seen++;
        if (bad && checking) begin
          frames_bad++;
          if (frames_bad < 5) $display("tb_link: bad frame at sample %0d beats %0d err %b mark %b ping %0d", t, beat_count, stave_error, stave_mark, stave_ping);
        end
        frames_seen++;
        last_sample = t;
        aligned_before = 1'b1;
      end
    end
  end

  // Compare every copy of the bank shift, and the pops, with what the
  // current state decodes to, since both are decided a cycle ahead
  integer shift_checks = 0;
  integer shift_misses = 0;
  integer pop_misses = 0;
  integer first_misses = 0;

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (dut.read_pop !== ({8{dut.aligner.state == 2'd2}} | dut.aligner.dropping)) pop_misses++;
      if (dut.aligner.beat_first !== (dut.aligner.beat == 6'd0)) first_misses++;
      for (int lane = 0; lane < 8; lane++) begin
        logic want;
        want = dut.aligner.state == 2'd2 || (dut.aligner.state == 2'd3 && dut.aligner.beat[5:3] == 3'(lane) &&
                                             dut.aligner.beat[0] && dut.aligner.frame_ok);
        for (int word = 0; word < 4; word++) begin
          shift_checks++;
          if (dut.aligner.bank_shift[lane][word] !== want) shift_misses++;
        end
      end
    end
  end

  // Good-frame toggles of lane 0 in the link domain
  integer toggles = 0;
  logic   toggle_last = 1'b0;
  integer activity_edges = 0;
  logic   activity_last = 1'b0;

  always @(posedge link_clk) begin
    if (good_frame_toggle[0] != toggle_last) toggles++;
    toggle_last = good_frame_toggle[0];
    if (link_activity_toggle != activity_last) activity_edges++;
    activity_last = link_activity_toggle;
  end

  // Lane eye: each sweep's tap verdicts kept beside the trainer, the widest
  // clean run worked out again here and compared with the reported result
  lane_eye_t sent_eye [8];
  integer    sweeps [8] = '{default: 0};
  integer    eye_misses [8] = '{default: 0};
  integer    target_misses [8] = '{default: 0};
  integer    eye_events = 0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_eye
    bit clean [128];

    always @(posedge link_clk) begin
      if (link_reset) begin
        sweeps[lane]   = 0;
        sent_eye[lane] = '0;
      end else begin
        if (dut.g_lane[lane].receiver.tap_done)
          clean[dut.g_lane[lane].receiver.tap] = dut.g_lane[lane].receiver.tap_clean;
        if (dut.g_lane[lane].receiver.eye_valid) begin
          lane_eye_t want;
          integer run, start, best, best_start;
          run = 0;
          start = 0;
          best = 0;
          best_start = 0;
          for (int tap = 0; tap < 128; tap++) begin
            if (clean[tap]) begin
              if (run == 0) start = tap;
              run++;
              if (run > best) begin
                best = run;
                best_start = start;
              end
            end else begin
              run = 0;
            end
          end
          sweeps[lane]++;
          want.count = 8'(sweeps[lane]);
          want.width = 8'(best);
          want.tap   = best == 0 ? 7'd0 : 7'(best_start + best / 2);
          sent_eye[lane] = dut.g_lane[lane].receiver.eye;
          eye_events++;
          if (sent_eye[lane] !== want) begin
            eye_misses[lane]++;
            $display("tb_link: lane %0d sweep %0d reports tap %0d width %0d count %0d, the verdicts give %0d, %0d, %0d",
                     lane, sweeps[lane], sent_eye[lane].tap, sent_eye[lane].width, sent_eye[lane].count,
                     want.tap, want.width, want.count);
          end
          if (best != 0 && dut.g_lane[lane].receiver.target !== want.tap) target_misses[lane]++;
        end
      end
    end
  end

  // Every change of a core-side eye word must be a whole word that the lane
  // sent, or zero while a reset of either side is being refreshed
  lane_eye_t core_last [8];
  integer    torn_words = 0;
  integer    core_changes = 0;
  bit        refreshing = 1'b0;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_eye_core[lane] !== core_last[lane]) begin
        core_changes++;
        if (lane_eye_core[lane] !== sent_eye[lane] && !(refreshing && lane_eye_core[lane] === '0)) begin
          torn_words++;
          $display("tb_link: lane %0d core eye word %h, the lane sent %h", lane, lane_eye_core[lane], sent_eye[lane]);
        end
      end
      core_last[lane] = lane_eye_core[lane];
    end
  end

  function automatic bit eye_settled(input integer lane);
    return lane_eye_core[lane] === sent_eye[lane];
  endfunction

  task automatic check_eyes(input string when, input integer expect_sweeps []);
    bit     good = 1'b1;
    integer misses = 0;
    string  counts = "";
    for (int lane = 0; lane < 8; lane++) begin
      misses += eye_misses[lane] + target_misses[lane];
      if (!eye_settled(lane) || sweeps[lane] != expect_sweeps[lane] || sent_eye[lane].width == 8'd0) good = 1'b0;
      counts = {counts, $sformatf(" %0d/%0d/%0d", lane_eye_core[lane].tap, lane_eye_core[lane].width,
                                  lane_eye_core[lane].count)};
    end
    check(good && misses == 0 && torn_words == 0,
          $sformatf("lane eye %s: tap/width/count%s", when, counts));
  endtask

  task automatic wait_frames(input int count);
    #(longint'(count) * FRAME_PS);
  endtask

  task automatic wait_locked(input longint limit_ps, output longint took);
    longint began = $time;
    while (lane_locked !== 8'hFF && $time - began < limit_ps) #(FRAME_PS);
    took = $time - began;
  endtask

  task automatic wait_aligned(input longint limit_ps);
    longint began = $time;
    while (lanes_aligned !== 1'b1 && $time - began < limit_ps) #(FRAME_PS);
  endtask

  initial begin
    longint took;
    integer count;
    integer frames_then;
    longint next_mark;

    #200000;
    @(negedge link_clk) link_reset = 1'b0;
    @(negedge core_clk) core_reset = 1'b0;
    #(longint'(100000000));
    check(lane_eye_core == '0 && eye_events == 0, "lane eye reads zero before the first sweep ends");

    // Train every lane and align on the first mark
    wait_locked(4000000000, took);
    check(lane_locked == 8'hFF, $sformatf("all lanes locked after %0d us", took / 1000000));
    wait_aligned(1000000000);
    check_eyes("after the first training", '{1, 1, 1, 1, 1, 1, 1, 1});
    check(lanes_aligned, "lanes aligned on a ping mark");
    frames_then = frames_seen;
    wait_frames(2 * PERIOD);
    check(frames_seen - frames_then >= 2 * PERIOD - 2 && frames_bad == 0 && gaps == 0,
          $sformatf("%0d frames bit-equal and in sequence", frames_seen - frames_then));
    check(marks_seen >= 2, "ping marks and echoes pass through");
    check(short_spacing == 0, "frames at least 74 core cycles apart");
    check(lane_locked == 8'hFF && realigns == 0, "lock held through the phase drift");
    check(toggles >= 2 * PERIOD - 2, $sformatf("lane 0 good-frame toggle counted %0d", toggles));

    // Corrupt one frame on lane 2
    crc_bad_sample[2] = board_sample + 20;
    wait_frames(60);
    check(frames_error == 1 && frames_bad == 0 && gaps == 0, "bad CRC zeroes its lane and keeps its place");
    check(crc_pulses == 1, "one CRC error pulse");
    check(lane_locked == 8'hFF, "a single bad frame keeps the lock");

    // Make lane 3 fall one frame behind
    lane_late[3] = 1;
    checking = 1'b0;
    next_mark = ((board_sample / PERIOD) + 1) * PERIOD + MARK_AT;
    wait(board_sample >= next_mark + 2);
    wait_frames(10);
    checking = 1'b1;
    frames_then = frames_bad;
    check(realigns == 1, $sformatf("late lane found at the next mark, %0d realignment", realigns));
    count = frames_seen;
    wait_frames(100);
    check(lanes_aligned && frames_seen - count >= 98 && frames_bad == frames_then,
          "stream recovered at that mark");

    // Jump the phase of lane 5 to force a retrain
    lane_shift[5] = 1900;
    checking = 1'b0;
    #(20 * FRAME_PS);
    check(lane_locked[5] == 1'b0, "phase jump on lane 5 loses lock");
    wait_locked(4000000000, took);
    check(lane_locked == 8'hFF, $sformatf("lane 5 retrained in %0d us", took / 1000000));
    wait_aligned(1000000000);
    check_eyes("after lane 5 retrained", '{1, 1, 1, 1, 1, 2, 1, 1});
    wait_frames(5);
    checking = 1'b1;
    frames_then = frames_bad;
    wait_frames(PERIOD);
    check(lanes_aligned && frames_bad == frames_then, "stream correct after the retrain");

    // Reset the link domain alone in mid-traffic
    checking = 1'b0;
    count = frames_seen;
    refreshing = 1'b1;
    @(negedge link_clk) link_reset = 1'b1;
    repeat (8) @(posedge core_clk);
    check(!lanes_aligned || lane_locked_core != 8'hFF, "link reset drops the alignment");
    repeat (40) @(negedge link_clk);
    link_reset = 1'b0;
    @(posedge link_clk);
    #1;
    check(lane_locked == 8'h00 && dut.write_valid == 8'h00, "nothing written in the first link cycle after reset");
    check(activity_edges > 0, "activity toggle runs");
    wait_frames(10);
    check(frames_seen - count <= 1, "no stale frame after the link reset");
    check(lane_eye_core == '0, "lane eye cleared by the link reset");
    refreshing = 1'b0;
    wait_locked(4000000000, took);
    wait_aligned(1000000000);
    wait_frames(5);
    checking = 1'b1;
    frames_then = frames_bad;
    wait_frames(PERIOD);
    check(lane_locked == 8'hFF && lanes_aligned && frames_bad == frames_then,
          $sformatf("retrained and realigned after the link reset in %0d us", took / 1000000));
    check_eyes("counted again from the link reset", '{1, 1, 1, 1, 1, 1, 1, 1});

    // Reset the core domain alone in mid-traffic
    checking = 1'b0;
    refreshing = 1'b1;
    @(negedge core_clk) core_reset = 1'b1;
    repeat (10) @(negedge core_clk);
    check(lane_eye_core == '0, "lane eye reads zero in core reset");
    core_reset = 1'b0;
    @(posedge core_clk);
    #1;
    check(!stave_valid && dut.read_pop == 8'h00, "nothing popped in the first core cycle after reset");
    check(lane_locked == 8'hFF, "core reset leaves the lanes locked");
    repeat (40) @(posedge core_clk);
    refreshing = 1'b0;
    check_eyes("restored after the core reset", '{1, 1, 1, 1, 1, 1, 1, 1});
    wait_aligned(1000000000);
    wait_frames(5);
    checking = 1'b1;
    frames_then = frames_bad;
    wait_frames(PERIOD);
    check(lanes_aligned && frames_bad == frames_then, "stream correct after the core reset");
    check(short_spacing == 0, "frame spacing held through every reset");
    check(shift_checks > 0 && shift_misses == 0,
          $sformatf("bank shift copies match the state in %0d of %0d checks", shift_checks - shift_misses, shift_checks));
    check(shift_checks > 0 && pop_misses == 0, $sformatf("FIFO pops match the state in every cycle, %0d differ", pop_misses));
    check(shift_checks > 0 && first_misses == 0,
          $sformatf("first-beat flag matches the beat counter in every cycle, %0d differ", first_misses));

    $display("tb_link: %0d frames checked, %0d with a CRC error, %0d realignments", frames_seen, frames_error, realigns);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(longint'(40000000000));
    $display("FAIL time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
