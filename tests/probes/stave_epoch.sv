// Stave buffer epoch probe
`timescale 1ns/1ps
module probe_stave_epoch;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #4.1667 clk = ~clk;

  logic        stave_valid = 1'b0;
  logic [5:0]  stave_index = '0;
  logic [15:0] stave_sample = '0;
  logic        stave_mark = 1'b0;
  logic [3:0]  stave_ping = '0;
  logic        stave_error = 1'b0;
  logic        lanes_aligned = 1'b0;

  logic        bb_valid, bb_lead;
  logic [5:0]  bb_stave;
  logic [15:0] bb_i, bb_q, bb_sample;
  logic        mark_valid, mark_rephase, overrun;
  logic [3:0]  mark_ping;
  logic [15:0] mark_sample;
  logic        half_valid, half_ready_valid;
  logic [5:0]  half_stave;
  logic [15:0] half_index, half_i, half_q, half_ready_sample;

  downconverter dut (
    .clk, .reset, .stave_valid, .stave_index, .stave_sample, .stave_mark, .stave_ping, .stave_error,
    .lanes_aligned, .bb_valid, .bb_stave, .bb_i, .bb_q, .bb_sample, .bb_lead,
    .mark_valid, .mark_ping, .mark_sample, .mark_rephase, .overrun
  );

  halfband interpolator (
    .clk, .reset, .bb_valid, .bb_stave, .bb_i, .bb_q, .bb_sample, .bb_lead,
    .half_valid, .half_stave, .half_index, .half_i, .half_q,
    .half_ready_valid, .half_ready_sample
  );

  localparam int FRAMES = 5600;
  localparam int SWEEPS = 40;
  localparam int PHASE_FRAMES = 16;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Record each phase and its cause
  // A record opens at power-up, a core reset, a realignment or a mark off
  // the phase, and the mark that sets the new phase closes it.
  typedef struct {
    string  cause;
    longint cause_cycle;
    bit     set;
    int     frame;
    bit     seen;
    int     start;
    int     sweeps;
    int     stale;
    bit     lead_checked;
    int     nonzero;
  } phase_t;

  phase_t phases [$];
  bit     cause_open = 1'b0;

  function automatic void open_cause(input string cause, input longint at);
    phase_t record;
    record.cause        = cause;
    record.cause_cycle  = at;
    record.set          = 1'b0;
    record.frame        = -1;
    record.seen         = 1'b0;
    record.start        = -1;
    record.sweeps       = 0;
    record.stale        = 0;
    record.lead_checked = 1'b0;
    record.nonzero      = 0;
    phases.push_back(record);
    cause_open = 1'b1;
  endfunction

  // Track the phase of the sent frames
  bit phase_set = 1'b0;
  int frames_in_phase = 0;
  int phase_frame = -1;

  typedef struct { int frame; bit off_phase; bit sets_phase; int phase; } sent_mark_t;
  sent_mark_t sent_marks [$];

  int rephase_frame = 3905;
  bit rephase_sent = 1'b0;
  bit rephase_off = 1'b0;
  string rephase_detail = "the mark was never sent";

  // Judge a mark as it is sent
  // A mark sets the phase when none is set or when it falls off the running
  // phase, which restarts the block count (specification, "Down-converter
  // and half-band").
  function automatic void note_mark(input int frame);
    sent_mark_t mark;
    mark.frame      = frame;
    mark.off_phase  = phase_set && frames_in_phase % PHASE_FRAMES != 0;
    mark.sets_phase = !phase_set || mark.off_phase;

    if (frame == rephase_frame) begin
      rephase_sent = 1'b1;
      rephase_off  = mark.off_phase;
      if (!phase_set)
        rephase_detail = "no phase was set, so the mark cannot fall off one";
      else
        rephase_detail = $sformatf("%0d frames after the phase mark at frame %0d, %0s the phase",
                                   frames_in_phase, phase_frame, mark.off_phase ? "off" : "on");
    end

    if (mark.sets_phase) begin
      if (!cause_open) open_cause($sformatf("mark off the phase at frame %0d", frame), cycle);
      phases[phases.size() - 1].set   = 1'b1;
      phases[phases.size() - 1].frame = frame;
      cause_open                      = 1'b0;
      phase_set                       = 1'b1;
      frames_in_phase                 = 0;
      phase_frame                     = frame;
    end
    mark.phase = phases.size() - 1;
    sent_marks.push_back(mark);
  endfunction

  // Mirror the stave buffers
  // Each word keeps the cycle, value and half-sample index of its last
  // write. The buffers start at zero as every block RAM does after
  // configuration, so a word never written holds zero from cycle 0.
  longint      written  [64][64];
  logic [31:0] value    [64][64];
  logic [15:0] index_of [64][64];
  bit          ever     [64][64];

  initial for (int s = 0; s < 64; s++) for (int h = 0; h < 64; h++) begin
    written[s][h]  = 0;
    value[s][h]    = '0;
    index_of[s][h] = '0;
    ever[s][h]     = 1'b0;
  end

  // Follow the marks of the down-converter
  typedef struct { int start; int phase; bit first; } ping_t;
  ping_t pings [$];
  int    marks_seen = 0, marks_off = 0, flags_wrong = 0, marks_unsent = 0;
  string first_wrong_flag = "";
  int    later_sweeps = 0, later_stale = 0, wrong_index = 0;

  always @(posedge clk) begin
    if (mark_valid) begin
      if (sent_marks.size() == 0) begin
        marks_unsent++;
        $display("%0d mark at output %0d with no mark sent", cycle, mark_sample);
      end else begin
        sent_mark_t mark;
        ping_t      ping;
        mark = sent_marks.pop_front();
        marks_seen++;
        if (mark.off_phase) marks_off++;
        if (mark_rephase != mark.off_phase) begin
          if (flags_wrong == 0)
            first_wrong_flag = $sformatf("mark of frame %0d has mark_rephase %0b", mark.frame, mark_rephase);
          flags_wrong++;
        end
        ping.start = int'(mark_sample);
        ping.phase = mark.phase;
        ping.first = mark.sets_phase;
        if (mark.sets_phase) begin
          phases[mark.phase].seen  = 1'b1;
          phases[mark.phase].start = ping.start;
        end
        pings.push_back(ping);
        $display("%0d mark of frame %0d: output 0 at %0d, mark_rephase %0b, %0s", cycle, mark.frame,
                 mark_sample, mark_rephase,
                 mark.sets_phase ? $sformatf("sets the phase after the %0s", phases[mark.phase].cause)
                                 : "in the running phase");
      end
    end
  end

  // Mirror the writes, then check the sweep
  // The sweep of output n reads half-samples 2n - 8 to 2n + 8 once
  // half_ready_sample has reached n + 4 (specification, "Stave buffer
  // depth"). Writes in the cycle of half_ready land before the sweep reads.
  always @(posedge clk) begin
    if (half_valid) begin
      written[half_stave][half_index[5:0]]  = cycle;
      value[half_stave][half_index[5:0]]    = {half_i, half_q};
      index_of[half_stave][half_index[5:0]] = half_index;
      ever[half_stave][half_index[5:0]]     = 1'b1;
    end

    if (half_ready_valid) begin
      int output_n;
      output_n = int'(half_ready_sample) - 4;
      foreach (pings[k]) begin
        int     n, stale;
        longint cause_cycle;
        n = output_n - pings[k].start;
        cause_cycle = phases[pings[k].phase].cause_cycle;
        if (n >= 0 && n < SWEEPS) begin
          stale = 0;
          for (int h = 2 * output_n - 8; h <= 2 * output_n + 8; h++)
            for (int s = 0; s < 64; s++) begin
              if (ever[s][h & 63] && index_of[s][h & 63] != 16'(h)) begin
                if (wrong_index == 0)
                  $display("%0d WRONG sweep %0d of the ping at output %0d: stave %0d word of half-sample %0d holds half-sample %0d",
                           cycle, n, pings[k].start, s, h, index_of[s][h & 63]);
                wrong_index++;
              end
              if (written[s][h & 63] < cause_cycle) begin
                if (stale == 0)
                  $display("%0d STALE sweep %0d of the ping at output %0d: stave %0d half-sample %0d written at %0d, before the %0s",
                           cycle, n, pings[k].start, s, h, written[s][h & 63], phases[pings[k].phase].cause);
                stale++;
              end
            end
          if (pings[k].first) begin
            phases[pings[k].phase].sweeps++;
            phases[pings[k].phase].stale += stale;
          end else begin
            later_sweeps++;
            later_stale += stale;
          end
        end

        // Check the lead half-samples of a first ping
        if (n == 0 && pings[k].first) begin
          phases[pings[k].phase].lead_checked = 1'b1;
          for (int h = 2 * output_n - 12; h < 2 * output_n; h++)
            for (int s = 0; s < 64; s++)
              if (value[s][h & 63] != 32'd0) begin
                if (phases[pings[k].phase].nonzero == 0)
                  $display("%0d NONZERO before output %0d: stave %0d half-sample %0d = %08h", cycle,
                           pings[k].start, s, h, value[s][h & 63]);
                phases[pings[k].phase].nonzero++;
              end
        end
      end
    end
  end

  // Send a frame of 64 random staves every 75 cycles
  int frame_number = 0;
  logic [31:0] random_state = 32'h1357_9BDF;

  task automatic send_frame(input bit aligned, input bit mark);
    if (aligned && mark) note_mark(frame_number);
    if (!aligned) phase_set = 1'b0;
    for (int s = 0; s < 64; s++) begin
      @(negedge clk);
      random_state  = random_state * 32'd1664525 + 32'd1013904223;
      lanes_aligned = aligned;
      stave_valid   = aligned;
      stave_index   = 6'(s);
      stave_sample  = random_state[31:16];
      stave_mark    = mark;
      stave_ping    = 4'(frame_number / 640);
    end
    @(negedge clk);
    stave_valid = 1'b0;
    stave_mark  = 1'b0;
    repeat (10) @(negedge clk);
    if (aligned) frames_in_phase++;
    frame_number++;
  endtask

  // Mark every 640th frame from frame 100
  function automatic bit on_grid(input int f);
    return f >= 100 && (f - 100) % 640 == 0;
  endfunction

  int reset_frame = 1500, realign_frame = 2900, realign_frames = 40;
  bit reset_done = 1'b0, realign_done = 1'b0;

  // Stop a run that hangs
  initial begin
    #20ms;
    check_pkg::check(1'b0, "run_finished", "time-out at 20 ms");
    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    $fatal(1, "stave_epoch: time-out");
  end

  initial begin
    void'($value$plusargs("reset_frame=%d", reset_frame));
    void'($value$plusargs("realign_frame=%d", realign_frame));
    void'($value$plusargs("realign_frames=%d", realign_frames));
    void'($value$plusargs("rephase_frame=%d", rephase_frame));
    $display("placements: core reset at frame %0d, realignment at frame %0d for %0d frames, mark off the phase at frame %0d",
             reset_frame, realign_frame, realign_frames, rephase_frame);

    open_cause("power-up", 0);
    repeat (5) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    lanes_aligned = 1'b1;

    while (frame_number < FRAMES) begin
      // Reset the core between frames
      if (frame_number == reset_frame) begin
        $display("%0d core reset at frame %0d", cycle, frame_number);
        open_cause($sformatf("core reset at frame %0d", frame_number), cycle);
        reset = 1'b1;
        repeat (20) @(negedge clk);
        reset = 1'b0;
        phase_set = 1'b0;
        sent_marks.delete();
        pings.delete();
        reset_done = 1'b1;
      end

      // Take the lanes down for a realignment
      if (frame_number >= realign_frame && frame_number < realign_frame + realign_frames) begin
        if (frame_number == realign_frame) $display("%0d realignment from frame %0d", cycle, frame_number);
        send_frame(1'b0, 1'b0);
        if (frame_number == realign_frame + realign_frames) begin
          $display("%0d lanes aligned again at frame %0d", cycle, frame_number);
          open_cause($sformatf("realignment at frames %0d to %0d", realign_frame, frame_number - 1), cycle);
          realign_done = 1'b1;
        end
        continue;
      end

      if (frame_number == rephase_frame) $display("%0d mark at frame %0d, meant off the phase", cycle, frame_number);
      send_frame(1'b1, on_grid(frame_number) || frame_number == rephase_frame);
    end
    repeat (3000) @(posedge clk);

    // Judge the placements
    check_pkg::check(reset_done, "core_reset_placed", $sformatf("frame %0d of %0d", reset_frame, FRAMES));
    check_pkg::check(realign_done, "realignment_placed",
                     realign_frames < 1 ? "no frame with the lanes down"
                                        : $sformatf("frames %0d to %0d of %0d", realign_frame,
                                                    realign_frame + realign_frames - 1, FRAMES));
    check_pkg::check(rephase_sent && rephase_off, "rephase_mark_off_the_phase",
                     $sformatf("mark at frame %0d: %0s", rephase_frame, rephase_detail));

    // Judge every phase, whatever set it
    // After every phase set, power-up, core reset or realignment the 12
    // half-samples before output 0 are zero (specification, "Down-converter
    // and half-band"), and no sweep may read a word left from before.
    foreach (phases[k]) begin
      string name;
      name = phases[k].cause;
      if (!phases[k].set)
        check_pkg::check(1'b0, {name, ": phase set"}, "no mark set a phase after it");
      else if (!phases[k].seen)
        check_pkg::check(1'b0, {name, ": phase set"},
                         $sformatf("the mark of frame %0d never came out of the down-converter", phases[k].frame));
      else
        check_pkg::check(1'b1, {name, ": phase set"},
                         $sformatf("mark of frame %0d, output 0 at %0d", phases[k].frame, phases[k].start));
      if (phases[k].seen) begin
        check_pkg::check(phases[k].sweeps > 0 && phases[k].stale == 0, {name, ": no stale read"},
                         $sformatf("%0d sweeps of the ping at output %0d, %0d half-samples written before it",
                                   phases[k].sweeps, phases[k].start, phases[k].stale));
        check_pkg::check(phases[k].lead_checked && phases[k].nonzero == 0, {name, ": lead half-samples zero"},
                         phases[k].lead_checked
                           ? $sformatf("%0d of 768 half-samples before output %0d nonzero at its sweep 0",
                                       phases[k].nonzero, phases[k].start)
                           : "sweep 0 of its ping never came");
      end
    end

    // Judge the marks, later pings and overrun
    check_pkg::check(flags_wrong == 0 && marks_unsent == 0 && sent_marks.size() == 0 && marks_seen > 0,
                     "marks_reported",
                     flags_wrong != 0 ? first_wrong_flag
                                      : $sformatf("%0d marks, %0d off the phase, %0d not sent, %0d lost", marks_seen,
                                                  marks_off, marks_unsent, sent_marks.size()));
    check_pkg::check(later_sweeps > 0 && later_stale == 0, "later_pings_no_stale_read",
                     $sformatf("%0d sweeps, %0d half-samples written before their phase", later_sweeps, later_stale));
    check_pkg::check(wrong_index == 0, "sweeps_read_the_addressed_half_sample",
                     $sformatf("%0d words last written for another half-sample", wrong_index));
    check_pkg::check(!overrun, "no_overrun", overrun ? "overrun set" : "overrun low through the run");

    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    if (check_pkg::failed != 0) $fatal(1, "stave_epoch: %0d checks failed", check_pkg::failed);
    $finish;
  end

endmodule
