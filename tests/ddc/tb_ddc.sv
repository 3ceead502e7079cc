// Down-converter and half-band testbench
`timescale 1ns/1ps

module tb_ddc;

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

  logic        bb_valid;
  logic [5:0]  bb_stave;
  logic [15:0] bb_i, bb_q, bb_sample;
  logic        bb_lead;
  logic        mark_valid, mark_rephase, overrun;
  logic [3:0]  mark_ping;
  logic [15:0] mark_sample;

  logic        half_valid;
  logic [5:0]  half_stave;
  logic [15:0] half_index, half_i, half_q;
  logic        half_ready_valid;
  logic [15:0] half_ready_sample;

  downconverter dut (
    .clk, .reset,
    .stave_valid, .stave_index, .stave_sample, .stave_mark, .stave_ping, .stave_error,
    .lanes_aligned,
    .bb_valid, .bb_stave, .bb_i, .bb_q, .bb_sample, .bb_lead,
    .mark_valid, .mark_ping, .mark_sample, .mark_rephase, .overrun
  );

  halfband interpolator (
    .clk, .reset,
    .bb_valid, .bb_stave, .bb_i, .bb_q, .bb_sample, .bb_lead,
    .half_valid, .half_stave, .half_index, .half_i, .half_q,
    .half_ready_valid, .half_ready_sample
  );

  localparam int RESET_CYCLES = 4;

  integer frames_file, bb_file, half_file, ready_file, mark_file;
  longint cycle = 0;
  longint last_bb = -1000;
  integer bb_close = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Record every output stream
  always @(posedge clk) begin
    if (bb_valid) begin
      $fdisplay(bb_file, "%0d %0d %0d %0d %0d %0d", cycle, bb_sample, bb_stave, $signed(bb_i), $signed(bb_q), bb_lead);
      if (cycle - last_bb < 2) bb_close = bb_close + 1;
      last_bb = cycle;
    end
    if (half_valid)
      $fdisplay(half_file, "%0d %0d %0d %0d %0d", cycle, half_index, half_stave, $signed(half_i), $signed(half_q));
    if (half_ready_valid) $fdisplay(ready_file, "%0d %0d", cycle, half_ready_sample);
    if (mark_valid) $fdisplay(mark_file, "%0d %0d %0d %0d", cycle, mark_sample, mark_ping, mark_rephase);
  end

  // Count block RAM reads whose data is used and that meet a write of the
  // same address in the same cycle, since synthesis builds no bypass logic
  integer collisions = 0;

  function automatic logic stage_used(input int step);
    return dut.control[step].active && dut.control[step].cycle != 5'd0;
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 3; b++)
        if (dut.in_valid && dut.frame_store && dut.write_bank == 2'(b) && dut.busy && dut.step_cycle != 5'd0 &&
            dut.run_bank == 2'(b) && {dut.in_index, dut.frame_slot} == dut.read_address[0])
          collisions++;
      for (int p = 1; p < 12; p++)
        if (dut.forward_write[p-1] && stage_used(p == 11 ? 10 : p) &&
            dut.forward_address[p-1] == dut.read_address[p])
          collisions++;
      if (bb_valid && interpolator.job_active &&
          {bb_sample[2:0], bb_stave} == {interpolator.read_slot, interpolator.job_stave})
        collisions++;
    end
  end

  // Play the frames of the case file
  initial begin
    string path;
    string out;
    integer gap, aligned, mark, ping, error, got, frames;
    integer value;
    integer reset_frame, reset_stave, nonzero;
    if (!$value$plusargs("frames=%s", path)) $fatal(1, "no +frames");
    if (!$value$plusargs("out=%s", out)) $fatal(1, "no +out");
    frames_file = $fopen(path, "r");
    if (frames_file == 0) $fatal(1, "cannot open %s", path);
    bb_file    = $fopen({out, "/bb.txt"}, "w");
    half_file  = $fopen({out, "/half.txt"}, "w");
    ready_file = $fopen({out, "/ready.txt"}, "w");
    mark_file  = $fopen({out, "/marks.txt"}, "w");

    // Take the core reset in mid-frame from the plusargs
    if (!$value$plusargs("reset_frame=%d", reset_frame)) reset_frame = -1;
    if (!$value$plusargs("reset_stave=%d", reset_stave)) reset_stave = 32;
    if (reset_stave < 0 || reset_stave > 64 - 1 - RESET_CYCLES) $fatal(1, "reset stave %0d out of range", reset_stave);

    repeat (5) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    frames = 0;
    while (!$feof(frames_file)) begin
      got = $fscanf(frames_file, "%d %d %d %d %d", gap, aligned, mark, ping, error);
      if (got != 5) break;
      repeat (gap) @(negedge clk);
      lanes_aligned = aligned[0];
      for (int s = 0; s < 64; s++) begin
        got = $fscanf(frames_file, "%d", value);
        stave_valid  = aligned[0];
        stave_index  = 6'(s);
        stave_sample = 16'(value);
        stave_mark   = mark[0];
        stave_ping   = 4'(ping);
        stave_error  = error[0];

        // Pulse the reset while the frame goes on
        if (frames == reset_frame && s == reset_stave) begin
          nonzero = 0;
          for (int word = 0; word < 64 * 8; word++) if (interpolator.history[word] != '0) nonzero++;
          $display("tb_ddc: half-band history words nonzero at the reset %0d of %0d", nonzero, 64 * 8);
          $display("tb_ddc: core reset at cycle %0d, frame %0d stave %0d", cycle, frames, s);
          reset = 1'b1;
        end
        if (frames == reset_frame && s == reset_stave + RESET_CYCLES) begin
          reset = 1'b0;
          $display("tb_ddc: core reset released at cycle %0d", cycle);
        end
        @(negedge clk);
      end
      stave_valid = 1'b0;
      frames = frames + 1;
      if (frames % 500 == 0) $display("tb_ddc: %0d frames played", frames);
    end

    // Let the last periods drain
    repeat (3000) @(posedge clk);
    if (reset_frame >= frames) $fatal(1, "reset frame %0d never played", reset_frame);
    $display("tb_ddc: block RAM read-write collisions %0d", collisions);
    $display("tb_ddc: %0d frames played, overrun %0d, close baseband beats %0d", frames, overrun, bb_close);
    $fclose(bb_file);
    $fclose(half_file);
    $fclose(ready_file);
    $fclose(mark_file);
    $finish;
  end

endmodule
