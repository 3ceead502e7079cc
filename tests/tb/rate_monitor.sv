// Rate monitors of the top-level testbench
`timescale 1ps/1ps

`ifndef BEAM_PATH
`define BEAM_PATH dut.beam
`endif

// High-water mark of one FIFO, seen from its write side
module rate_fifo_level #(
  parameter int LEVEL_BITS = 10,
  parameter int DEPTH      = 512
) (
  input logic                  clk,
  input logic                  reset,
  input logic                  push,
  input logic                  ready,
  input logic [LEVEL_BITS-1:0] level
);
  integer highest = 0;
  longint pushes = 0;
  longint refused = 0;
  string  path = "";

  initial void'($value$plusargs("rates_fifo_log=%s", path));

  always @(posedge clk) begin
    if (!reset) begin
      if (integer'(level) > highest) highest = integer'(level);
      if (push && ready) pushes = pushes + 1;
      if (push && !ready) refused = refused + 1;
    end
  end

  final begin
    if (path != "") begin
      integer file;
      file = $fopen(path, "a");
      $fdisplay(file, "%m %0d %0d %0d %0d", DEPTH, highest, pushes, refused);
      $fclose(file);
    end
  end
endmodule

// Sweep schedule, record FIFO, SDRAM load, Ethernet occupancy and the
// volume of preloaded fans
module rate_monitor;
  import check_pkg::*;
  import sonar_pkg::*;

  bind async_fifo rate_fifo_level #(.LEVEL_BITS(DEPTH_LOG2 + 1), .DEPTH(1 << DEPTH_LOG2)) rate_level (
    .clk(wr_clk), .reset(wr_reset), .push(wr_valid), .ready(wr_ready), .level(wr_level)
  );

  bind payload_fifo rate_fifo_level #(.LEVEL_BITS(DEPTH_LOG2 + 1), .DEPTH(1 << DEPTH_LOG2)) rate_level (
    .clk(push_clk), .reset(push_reset), .push(push_valid), .ready(push_ready), .level(push_level)
  );

  string  summary_path = "";
  string  rows_path = "";
  string  plan_path = "";
  integer rows_file = 0;
  integer period_us = 0;
  integer row_us = 100;
  integer volume_frames_wanted = 0;
  integer header_frames_wanted = 8;
  integer snapshot_frames_wanted = 0;
  integer volume_wait_us = 100000;

  initial begin
    void'($value$plusargs("rates_summary=%s", summary_path));
    void'($value$plusargs("rates_rows=%s", rows_path));
    void'($value$plusargs("rates_plan=%s", plan_path));
    void'($value$plusargs("rates_period_us=%d", period_us));
    void'($value$plusargs("rates_row_us=%d", row_us));
    void'($value$plusargs("rates_volume_frames=%d", volume_frames_wanted));
    void'($value$plusargs("rates_header_frames=%d", header_frames_wanted));
    void'($value$plusargs("rates_snapshot_frames=%d", snapshot_frames_wanted));
    void'($value$plusargs("rates_volume_wait_us=%d", volume_wait_us));
    if (rows_path != "") rows_file = $fopen(rows_path, "w");
  end

  // ------------------------------------------------------------------
  // Sweep schedule of the engines, core clock
  // ------------------------------------------------------------------

  longint core_cycle = 0;
  bit     was_issuing = 1'b0;
  bit     was_request = 1'b0;
  bit     start_real = 1'b0;
  bit     ended_real = 1'b0;
  bit     arrival_real = 1'b0;
  bit     arrival_open = 1'b0;
  longint start_cycle = 0;
  longint end_cycle = 0;
  longint arrival_cycle = 0;
  longint last_real_arrival = -1;
  integer sweeps = 0;
  integer used_most = 0;
  integer used_least = 1 << 30;
  integer sweep_beams = 0;
  integer slack_least = 1 << 30;
  integer slack_samples = 0;
  integer period_least = 1 << 30;
  integer period_most = 0;
  integer wait_most = 0;
  integer overruns = 0;

  function automatic void take_slack(input longint value);
    slack_samples = slack_samples + 1;
    if (value < slack_least) slack_least = integer'(value);
  endfunction

  always @(posedge tb_top.`BEAM_PATH.core_clk) begin
    core_cycle = core_cycle + 1;
    if (tb_top.`BEAM_PATH.expander.sweep_overrun) overruns = overruns + 1;

    // Record each request as it arrives
    if (tb_top.`BEAM_PATH.expander.request_valid && !was_request) begin
      arrival_cycle = core_cycle;
      arrival_real = !tb_top.`BEAM_PATH.expander.request.null_ping &&
                     !tb_top.`BEAM_PATH.expander.request.end_only;
      arrival_open = 1'b0;
      if (arrival_real && ended_real && !tb_top.`BEAM_PATH.expander.issuing)
        take_slack(arrival_cycle - end_cycle);
      else if (arrival_real && start_real && tb_top.`BEAM_PATH.expander.issuing)
        arrival_open = 1'b1;
      if (arrival_real && last_real_arrival >= 0) begin
        if (arrival_cycle - last_real_arrival < period_least) period_least = integer'(arrival_cycle - last_real_arrival);
        if (arrival_cycle - last_real_arrival > period_most) period_most = integer'(arrival_cycle - last_real_arrival);
      end
      last_real_arrival = arrival_real ? arrival_cycle : -1;
    end
    was_request = tb_top.`BEAM_PATH.expander.request_valid && !tb_top.`BEAM_PATH.expander.issue_take;

    // Each sweep from its take to the end of its issue
    if (tb_top.`BEAM_PATH.expander.issue_take) begin
      start_cycle = core_cycle;
      start_real = !tb_top.`BEAM_PATH.expander.request.null_ping &&
                   !tb_top.`BEAM_PATH.expander.request.end_only;
      if (start_real) begin
        sweep_beams = integer'(tb_top.`BEAM_PATH.expander.request.beams);
        if (core_cycle - arrival_cycle > wait_most) wait_most = integer'(core_cycle - arrival_cycle);
      end
    end
    if (was_issuing && !tb_top.`BEAM_PATH.expander.issuing) begin
      end_cycle = core_cycle;
      ended_real = start_real;
      if (start_real) begin
        sweeps = sweeps + 1;
        // The take cycle is counted once, before the first issue cycle
        if (end_cycle - start_cycle - 1 > used_most) used_most = integer'(end_cycle - start_cycle - 1);
        if (end_cycle - start_cycle - 1 < used_least) used_least = integer'(end_cycle - start_cycle - 1);
        if (arrival_open) begin
          take_slack(arrival_cycle - end_cycle);
          arrival_open = 1'b0;
        end
      end
    end
    was_issuing = tb_top.`BEAM_PATH.expander.issuing;
  end

  // ------------------------------------------------------------------
  // Record FIFO level while each ping is formed, core clock
  // ------------------------------------------------------------------

  integer record_least [16];
  integer record_least_sample [16];
  integer record_pings = 0;
  bit     forming = 1'b0;
  longint ping_start_cycle [16];
  integer ping_starts = 0;

  initial for (integer k = 0; k < 16; k++) record_least[k] = 1 << 30;

  always @(posedge tb_top.`BEAM_PATH.core_clk) begin
    if (tb_top.`BEAM_PATH.beam_ping_start) begin
      if (ping_starts < 16) ping_start_cycle[ping_starts] = core_cycle;
      ping_starts = ping_starts + 1;
      forming = 1'b1;
      record_pings = ping_starts;
    end
    if (forming && record_pings > 0 && record_pings <= 16 &&
        integer'(tb_top.`BEAM_PATH.record_read_level) < record_least[record_pings - 1]) begin
      record_least[record_pings - 1] = integer'(tb_top.`BEAM_PATH.record_read_level);
      record_least_sample[record_pings - 1] = integer'(tb_top.`BEAM_PATH.expander.running_sample);
    end
    if (tb_top.`BEAM_PATH.beam_ping_end) forming = 1'b0;
  end

  // ------------------------------------------------------------------
  // Client words from the arbiter and controller, sdram clock
  // ------------------------------------------------------------------

  longint client_words [7];
  longint client_chunks [7];
  integer fans_closed = 0;

  initial for (integer c = 0; c < 7; c++) begin
    client_words[c] = 0;
    client_chunks[c] = 0;
  end

  always @(posedge tb_top.dut.sdram_domain_clk) begin
    if (tb_top.dut.read_valid) client_words[tb_top.dut.read_client] = client_words[tb_top.dut.read_client] + 1;
    if (tb_top.dut.write_take && tb_top.dut.write_valid)
      client_words[tb_top.dut.write_client] = client_words[tb_top.dut.write_client] + 1;
    if (tb_top.dut.chunk_valid && tb_top.dut.chunk_ready)
      client_chunks[tb_top.dut.chunk_client] = client_chunks[tb_top.dut.chunk_client] + 1;
    if (tb_top.dut.fan_closed) fans_closed = fans_closed + 1;
  end

  // ------------------------------------------------------------------
  // RGMII transmit line at the pins, frames by datagram kind
  // ------------------------------------------------------------------

  // Kinds: 0 other, 1 volume, 2 snapshot, 3 fan header
  longint eth_cycles = 0;
  longint kind_cycles [4];
  longint kind_frames [4];
  bit     in_frame = 1'b0;
  integer frame_cycles = 0;
  integer frame_bytes = 0;
  logic [3:0] low_nibble;
  byte unsigned frame_head [64];
  realtime first_volume_start = -1.0;
  realtime last_volume_end = -1.0;
  realtime frame_start = 0.0;

  initial for (integer k = 0; k < 4; k++) begin
    kind_cycles[k] = 0;
    kind_frames[k] = 0;
  end

  bit volume_logged = 1'b0;

  function automatic bit volume_sent();
    return kind_frames[1] >= volume_frames_wanted && kind_frames[3] >= header_frames_wanted;
  endfunction

  function automatic bit snapshot_sent();
    return kind_frames[2] >= snapshot_frames_wanted;
  endfunction

  function automatic integer frame_kind();
    integer base = -1;
    for (integer i = 0; i < 9; i++) if (base < 0 && frame_head[i] == 8'hD5) base = i + 1;
    if (base < 0 || frame_bytes < base + 45) return 0;
    if ({frame_head[base + 42], frame_head[base + 43]} != 16'h5344) return 0;
    if ({frame_head[base + 36], frame_head[base + 37]} == 16'd40000) return 0;
    if (frame_head[base + 44] >= 1 && frame_head[base + 44] <= 3) return integer'(frame_head[base + 44]);
    return 0;
  endfunction

  always @(posedge tb_top.rgmii_txc) begin
    eth_cycles = eth_cycles + 1;
    low_nibble = tb_top.rgmii_txd;
    if (tb_top.rgmii_tx_ctl) begin
      if (!in_frame) begin
        frame_start = $realtime;
        frame_cycles = 0;
        frame_bytes = 0;
      end
      in_frame = 1'b1;
      frame_cycles = frame_cycles + 1;
    end else if (in_frame) begin
      integer kind;
      in_frame = 1'b0;
      kind = frame_kind();
      kind_cycles[kind] = kind_cycles[kind] + frame_cycles;
      kind_frames[kind] = kind_frames[kind] + 1;
      if (kind == 1 || kind == 3) begin
        if (first_volume_start < 0.0) first_volume_start = frame_start;
        last_volume_end = $realtime;
        if (volume_sent() && !volume_logged) begin
          write_row("last_volume", 0);
          volume_logged = 1'b1;
        end
      end
      if (kind == 2 && kind_frames[2] == 1) write_row("first_snapshot", 0);
      if (kind == 2 && kind_frames[2] == snapshot_frames_wanted) write_row("last_snapshot", 0);
    end
  end

  always @(negedge tb_top.rgmii_txc) begin
    if (in_frame) begin
      if (frame_bytes < 64) frame_head[frame_bytes] = {tb_top.rgmii_txd, low_nibble};
      frame_bytes = frame_bytes + 1;
    end
  end

  // ------------------------------------------------------------------
  // Rows of running totals: every row_us, at each mark, one ping period
  // after it, and at the volume's events
  // ------------------------------------------------------------------

  function automatic void write_row(input string tag, input integer index);
    if (rows_file == 0) return;
    $fwrite(rows_file, "%s %0d %0.0f %0d %0d %0d", tag, index, $realtime, tb_top.sdram.cycle,
            tb_top.sdram.words_read, tb_top.sdram.words_written);
    $fwrite(rows_file, " %0d %0d %0d %0d %0d %0d", tb_top.sdram.commands[3], tb_top.sdram.commands[5],
            tb_top.sdram.commands[4], tb_top.sdram.commands[2], tb_top.sdram.commands[1],
            tb_top.sdram.commands[6]);
    for (integer c = 0; c < 7; c++) $fwrite(rows_file, " %0d", client_words[c]);
    $fwrite(rows_file, " %0d", eth_cycles);
    for (integer k = 0; k < 4; k++) $fwrite(rows_file, " %0d %0d", kind_cycles[k], kind_frames[k]);
    $fwrite(rows_file, " %0d\n", core_cycle);
  endfunction

  initial begin
    #1;
    if (rows_file != 0) begin
      forever begin
        #(1.0e6 * row_us);
        write_row("tick", 0);
      end
    end
  end

  integer marks_logged = 0;

  initial begin
    #1;
    forever begin
      @(tb_top.board.marks_seen);
      write_row("mark", marks_logged);
      fork
        automatic integer index = marks_logged;
        begin
          #(1.0e6 * period_us);
          write_row("period_end", index);
        end
      join_none
      marks_logged = marks_logged + 1;
    end
  end

  // ------------------------------------------------------------------
  // Volume from fans preloaded through the SDRAM backdoor
  // ------------------------------------------------------------------

  integer  fans_injected = 0;
  integer  inject_errors = 0;
  realtime last_fan_time = -1.0;
  realtime volume_wait_start = 0.0;

  // Close one fan at the merger as the fan writer does, for one sdram
  // cycle. The pulse is forced low for a cycle before its release, because
  // a released variable keeps the forced value until its driver next
  // writes it, which the merger would take as a second close.
  task automatic close_fan(input integer buffer, input integer sector, input integer position,
                           input integer sweep);
    @(negedge tb_top.dut.sdram_domain_clk);
    force tb_top.dut.fan_closed = 1'b1;
    force tb_top.dut.closed_buffer = 1'(buffer);
    force tb_top.dut.closed_sector = 3'(sector);
    force tb_top.dut.closed_position = 3'(position);
    force tb_top.dut.closed_sweep = 16'(sweep);
    @(negedge tb_top.dut.sdram_domain_clk);
    force tb_top.dut.fan_closed = 1'b0;
    @(negedge tb_top.dut.sdram_domain_clk);
    release tb_top.dut.fan_closed;
    release tb_top.dut.closed_buffer;
    release tb_top.dut.closed_sector;
    release tb_top.dut.closed_position;
    release tb_top.dut.closed_sweep;
  endtask

  // Claim a buffer at the merger as the fan writer does at the first
  // position of a sweep, so that the buffer takes the registered weights.
  // Used only when the image forms none of the sweep's fans.
  task automatic claim_fan_buffer(input integer buffer);
    @(negedge tb_top.dut.sdram_domain_clk);
    force tb_top.dut.buffer_claim = 1'b1;
    force tb_top.dut.claim_buffer = 1'(buffer);
    @(negedge tb_top.dut.sdram_domain_clk);
    force tb_top.dut.buffer_claim = 1'b0;
    @(negedge tb_top.dut.sdram_domain_clk);
    release tb_top.dut.buffer_claim;
    release tb_top.dut.claim_buffer;
    // The weights are copied one a cycle
    repeat (256) @(negedge tb_top.dut.sdram_domain_clk);
  endtask

  task automatic inject_fans();
    integer  file, got, position, sector, buffer, sweep, words, first;
    string   bins_path, header_path;
    realtime deadline;
    file = $fopen(plan_path, "r");
    if (file == 0) begin
      inject_errors = inject_errors + 1;
      note($sformatf("rates: no injection plan %s", plan_path));
      return;
    end
    got = $fscanf(file, "%d\n", first);

    // Wait for the fans of the real pings to close first
    deadline = $realtime + 1.0e6 * volume_wait_us;
    while (fans_closed < first && $realtime < deadline) #(1.0e6);
    if (fans_closed < first) inject_errors = inject_errors + 1;
    note($sformatf("rates: %0d fans closed by the fan writer at %0.1f us", fans_closed, $realtime / 1.0e6));

    // Load each fan and its header, then close it
    while (!$feof(file)) begin
      got = $fscanf(file, "%d %d %d %d %s %s\n", position, sector, buffer, sweep, bins_path, header_path);
      if (got != 6) break;
      if (first == 0 && fans_injected == 0) begin
        claim_fan_buffer(buffer);
        note($sformatf("rates: buffer %0d claimed at the merger at %0.1f us", buffer, $realtime / 1.0e6));
      end
      tb_top.sdram.load_file(FAN_BASE_WORD + 24'(8 * buffer + sector) * FAN_STRIDE_WORD, bins_path, words);
      if (words == 0) inject_errors = inject_errors + 1;
      tb_top.sdram.load_file(FAN_HEADER_BASE_WORD + 24'(8 * (8 * buffer + sector)), header_path, words);
      if (words != 8) inject_errors = inject_errors + 1;
      close_fan(buffer, sector, position, sweep);
      fans_injected = fans_injected + 1;
      last_fan_time = $realtime;
      repeat (64) @(negedge tb_top.dut.sdram_domain_clk);
    end
    $fclose(file);
    write_row("last_fan", fans_injected);
    note($sformatf("rates: %0d fans preloaded and closed, the last at %0.1f us", fans_injected,
                   last_fan_time / 1.0e6));
  endtask

  // The host script waits at its mark until the volume and the snapshot
  // have left the pins
  initial begin
    realtime deadline;
    if (plan_path != "") begin
      forever begin
        #(1.0e6);
        if (tb_top.phy.script_mark == "rates_volume") break;
      end
      inject_fans();
      deadline = $realtime + 1.0e6 * volume_wait_us;
      while (!(volume_sent() && snapshot_sent()) && $realtime < deadline) #(1.0e6);
      note($sformatf("rates: %0d of %0d volume, %0d of %0d fan header and %0d of %0d snapshot datagrams at %0.1f us",
                     kind_frames[1], volume_frames_wanted, kind_frames[3], header_frames_wanted,
                     kind_frames[2], snapshot_frames_wanted, $realtime / 1.0e6));
      tb_top.phy.script_mark = "";
    end
  end

  // ------------------------------------------------------------------
  // Summary for the runner
  // ------------------------------------------------------------------

  final begin
    if (summary_path != "") begin
      integer file;
      write_row("final", 0);
      file = $fopen(summary_path, "w");
      $fdisplay(file, "sweeps %0d", sweeps);
      $fdisplay(file, "sweep_beams %0d", sweep_beams);
      $fdisplay(file, "sweep_used_most %0d", used_most);
      $fdisplay(file, "sweep_used_least %0d", used_least);
      $fdisplay(file, "sweep_wait_most %0d", wait_most);
      $fdisplay(file, "slack_least %0d", slack_least);
      $fdisplay(file, "slack_samples %0d", slack_samples);
      $fdisplay(file, "sample_period_least %0d", period_least);
      $fdisplay(file, "sample_period_most %0d", period_most);
      $fdisplay(file, "sweep_overruns %0d", overruns);
      $fdisplay(file, "ping_starts %0d", ping_starts);
      for (integer k = 0; k < ping_starts && k < 16; k++) begin
        $fdisplay(file, "ping_start_cycle %0d %0d", k, ping_start_cycle[k]);
        $fdisplay(file, "record_least %0d %0d %0d", k, record_least[k], record_least_sample[k]);
      end
      $fdisplay(file, "fans_closed %0d", fans_closed);
      $fdisplay(file, "fans_injected %0d", fans_injected);
      $fdisplay(file, "inject_errors %0d", inject_errors);
      $fdisplay(file, "last_fan_ps %0.0f", last_fan_time);
      $fdisplay(file, "first_volume_ps %0.0f", first_volume_start);
      $fdisplay(file, "last_volume_ps %0.0f", last_volume_end);
      $fdisplay(file, "snapshot_frames %0d", kind_frames[2]);
      for (integer c = 0; c < 7; c++)
        $fdisplay(file, "client %0d %0d %0d", c, client_words[c], client_chunks[c]);
      $fclose(file);
    end
    if (rows_file != 0) $fclose(rows_file);
  end

endmodule
