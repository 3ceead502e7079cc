// Core resets at queued bins
`timescale 1ps/1ps

`ifndef BEAM_PATH
`define BEAM_PATH dut.beam
`endif

module core_bins;
  import check_pkg::*;
  import sonar_pkg::*;

  localparam int KINDS = 3;
  localparam string KIND_NAMES [KINDS] = '{"queued", "writing", "stale"};

  // The stale kind aims at a time after E0 instead of a bin, silences the
  // staves at the send and needs no calibration
  localparam int STALE = 2;

  // Aim of each kind, given by the runner
  integer aim_bin [KINDS];
  integer aim_ping = 3;
  integer pings_after = 4;
  integer beams = 256;
  integer margin_ns = 200;
  integer stop_us = 1000;
  integer send_us = 1000;
  integer earliest_us = 300;
  integer latest_us = 2200;

  // Kind and bin of the aim in this run
  integer kind_planned = -1;
  integer kind_running = -1;
  integer bin_aimed = -1;

  initial begin
    string plan;
    for (integer kind = 0; kind < KINDS; kind++) begin
      aim_bin[kind] = -1;
      void'($value$plusargs($sformatf("core_bins_%s_bin=%%d", KIND_NAMES[kind]), aim_bin[kind]));
    end
    void'($value$plusargs("core_bins_ping=%d", aim_ping));
    void'($value$plusargs("core_bins_pings_after=%d", pings_after));
    void'($value$plusargs("core_bins_beams=%d", beams));
    void'($value$plusargs("core_bins_margin_ns=%d", margin_ns));
    void'($value$plusargs("core_bins_stop_us=%d", stop_us));
    void'($value$plusargs("core_bins_send_us=%d", send_us));
    void'($value$plusargs("core_bins_earliest_us=%d", earliest_us));
    void'($value$plusargs("core_bins_latest_us=%d", latest_us));

    // Measure from power-up the bin of the first kind in the reset plan
    if ($value$plusargs("reset_plan=%s", plan))
      for (integer at = plan.len() - 1; at >= 0; at--)
        for (integer kind = 0; kind < KINDS; kind++) begin
          string step;
          step = {"core_bins_", KIND_NAMES[kind]};
          if (at + step.len() <= plan.len() && plan.substr(at, at + step.len() - 1) == step) kind_planned = kind;
        end
    if (kind_planned >= 0) bin_aimed = aim_bin[kind_planned];
  end

  // Times of the aimed bin in each ping: its first word pushed into the
  // bin FIFO, and its first and last word written at the SDRAM pins
  realtime queued_at [$];
  realtime written_first [$];
  realtime written_last [$];
  integer  written_words [$];

  always @(posedge tb_top.`BEAM_PATH.core_clk) begin
    if (tb_top.`BEAM_PATH.beam_ping_start) begin
      queued_at.push_back(-1.0);
      written_first.push_back(-1.0);
      written_last.push_back(-1.0);
      written_words.push_back(0);
    end
  end

  function automatic realtime ping_e0(input integer ping);
    return tb_top.aiming.started_e0(ping);
  endfunction

  function automatic integer pings_started();
    return tb_top.aiming.ping_marks.size();
  endfunction

  function automatic integer words_per_bin();
    return beams / 2;
  endfunction

  // Count the data entries pushed since each start entry, which belongs to
  // the latest ping started
  integer push_ping = -1;
  integer push_words = 0;

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.dut.fans.push && !tb_top.dut.core_reset) begin
      if (tb_top.dut.fans.push_entry[34:32] == 3'd1) begin
        push_ping = pings_started() - 1;
        push_words = 0;
      end else if (tb_top.dut.fans.push_entry[34:32] == 3'd0) begin
        if (bin_aimed >= 0 && push_ping >= 0 && push_words == bin_aimed * words_per_bin() &&
            queued_at[push_ping] < 0.0)
          queued_at[push_ping] = $realtime;
        push_words = push_words + 1;
      end
    end
  end

  // Writes of the aimed bin at the SDRAM pins, given to the latest ping of
  // their fan buffer. The row comes from the SDRAM model, whose ACTIVE
  // precedes the write, and masked words are left out.
  always @(posedge tb_top.sdram_clk) begin
    if (bin_aimed >= 0 && !tb_top.sdram_cs_n && {tb_top.sdram_ras_n, tb_top.sdram_cas_n, tb_top.sdram_we_n} == 3'b100 &&
        tb_top.sdram_dqm != 4'hF) begin
      logic [23:0] address;
      integer      owner;
      address = tb_top.sdram.word_address(tb_top.sdram_ba, tb_top.sdram.open_row[tb_top.sdram_ba],
                                          tb_top.sdram_a[8:0]);
      owner = -1;
      for (integer ping = 0; ping < written_first.size() && ping < pings_started(); ping++) begin
        longint first;
        first = longint'(FAN_BASE_WORD) + longint'(tb_top.aiming.ping_blocks[ping]) * longint'(FAN_STRIDE_WORD) +
                longint'(bin_aimed * words_per_bin());
        if (longint'(address) >= first && longint'(address) < first + longint'(words_per_bin())) owner = ping;
      end
      if (owner >= 0) begin
        if (written_first[owner] < 0.0) written_first[owner] = $realtime;
        written_last[owner] = $realtime;
        written_words[owner] = written_words[owner] + 1;
      end
    end
  end

  // Fan writer's sdram side on the edge before each core reset asserts
  string   state_seen = "";
  integer  bin_seen = -1;
  integer  word_seen = -1;
  integer  queued_seen = 0;
  bit      in_ping_seen = 1'b0;
  string   state_at_reset = "";
  integer  bin_at_reset = -1;
  integer  word_at_reset = -1;
  integer  queued_at_reset = 0;
  bit      in_ping_at_reset = 1'b0;
  integer  written_at_reset = -1;
  realtime reset_asserted_at = -1.0;
  realtime reset_released_at = -1.0;
  realtime reset_sent_at = -1.0;

  always @(posedge tb_top.dut.sdram_domain_clk) begin
    if (!tb_top.dut.core_reset) begin
      state_seen = tb_top.dut.fans.state.name();
      bin_seen = integer'(tb_top.dut.fans.bin);
      word_seen = integer'(tb_top.dut.fans.word);
      queued_seen = integer'(tb_top.dut.fans.fifo_count) + integer'(tb_top.dut.fans.stage_words);
      in_ping_seen = tb_top.dut.fans.in_ping;
    end
  end

  always @(posedge tb_top.dut.core_reset) begin
    reset_asserted_at = $realtime;
    state_at_reset = state_seen;
    bin_at_reset = bin_seen;
    word_at_reset = word_seen;
    queued_at_reset = queued_seen;
    in_ping_at_reset = in_ping_seen;
    written_at_reset = aim_ping < written_words.size() ? written_words[aim_ping] : -1;
  end

  always @(negedge tb_top.dut.core_reset) reset_released_at = $realtime;

  // Window of the aimed bin after E0, averaged over the pings before the
  // aimed one: from the first word queued to the first word written, or
  // from the first word written to the last
  integer  measured = 0;
  real     window_open = 0.0;
  real     window_close = 0.0;
  real     window_spread = 0.0;
  string   window_values = "";

  function automatic void bin_window(input integer kind);
    real low, high, open_sum, close_sum;
    measured = 0;
    open_sum = 0.0;
    close_sum = 0.0;
    low = 0.0;
    high = 0.0;
    window_values = "";
    for (integer ping = 0; ping < aim_ping && ping < written_last.size(); ping++) begin
      real opened, closed;
      if (ping_e0(ping) < 0.0 || queued_at[ping] < 0.0 || written_first[ping] < 0.0 ||
          written_words[ping] != words_per_bin()) continue;
      opened = (kind == 0 ? queued_at[ping] : written_first[ping]) - ping_e0(ping);
      closed = (kind == 0 ? written_first[ping] : written_last[ping]) - ping_e0(ping);
      if (measured == 0 || opened < low) low = opened;
      if (measured == 0 || opened > high) high = opened;
      open_sum = open_sum + opened;
      close_sum = close_sum + closed;
      measured = measured + 1;
      window_values = {window_values, $sformatf(" %0d:%0.3f/%0.3f", ping, opened / 1.0e6, closed / 1.0e6)};
    end
    window_open = measured > 0 ? open_sum / measured : 0.0;
    window_close = measured > 0 ? close_sum / measured : 0.0;
    window_spread = high - low;
  endfunction

  // Outcome of the aim
  real     frame_path = -1.0;
  realtime aim_e0 = -1.0;
  realtime aim_due = -1.0;
  string   aim_detail = "not reached";
  string   calibration = "not made";

  // Time the path of a CONTROL write once bin 1 is written whole
  task automatic calibrate(input realtime give_up);
    while (!(written_last.size() > 1 && written_words[1] == words_per_bin()) && $realtime < give_up) #(1.0e6);
    tb_top.aiming.calibrate("core_bins_run", give_up, frame_path, calibration);
    if (frame_path >= 0.0) note({"core bins: ", calibration});
  endtask

  // Assert the core reset in the middle of the aimed bin's window in the
  // aimed ping, or send it send_us after E0 for the stale kind, then hand
  // the host script back once the receiver is open
  task automatic aim();
    realtime give_up, queue_at, sent_at;
    integer  kind;
    give_up = $realtime + 40.0e9;
    kind = kind_running;
    if (kind != STALE) calibrate(give_up);
    while (!(ping_e0(aim_ping) >= 0.0) && $realtime < give_up) #(1.0e6);
    if (kind != STALE) bin_window(kind);
    if ((kind != STALE && (measured < 2 || frame_path < 0.0)) || ping_e0(aim_ping) < 0.0) begin
      aim_detail = kind == STALE ? $sformatf("no aim: ping %0d never started", aim_ping)
                                 : $sformatf("no aim: bin %0d measured in %0d pings, %s", bin_aimed, measured, calibration);
      note({"core bins: ", aim_detail});
      tb_top.phy.script_mark = "";
      return;
    end
    aim_e0 = ping_e0(aim_ping);
    aim_due = kind == STALE ? aim_e0 + 1.0e6 * send_us : aim_e0 + (window_open + window_close) / 2.0;
    queue_at = kind == STALE ? aim_due : aim_due - frame_path;
    if (queue_at < $realtime) begin
      aim_detail = $sformatf("no aim: the send was due at %0.3f us, already past", queue_at / 1.0e6);
      note({"core bins: ", aim_detail});
      tb_top.phy.script_mark = "";
      return;
    end
    #(queue_at - $realtime);
    tb_top.aiming.send_when_idle("core_bins_reset", sent_at);
    reset_sent_at = sent_at;
    if (kind == STALE) tb_top.board.silence();
    while (!(reset_asserted_at > sent_at) && $realtime < give_up) #(10000);
    while (!(reset_released_at > reset_asserted_at) && $realtime < give_up) #(10000);
    if (kind == STALE)
      aim_detail = $sformatf("sent %0.3f us after E0 of ping %0d, staves silent from %0.3f us, core reset asserted %0.3f us after E0, %0.3f us after the send, released %0.3f us later",
                             (sent_at - aim_e0) / 1.0e6, aim_ping, (tb_top.board.silent_at - aim_e0) / 1.0e6,
                             (reset_asserted_at - aim_e0) / 1.0e6, (reset_asserted_at - sent_at) / 1.0e6,
                             (reset_released_at - reset_asserted_at) / 1.0e6);
    else
      aim_detail = $sformatf("bin %0d %s from %0.3f to %0.3f us after E0 (ping:from/to%s), core reset asserted %0.3f us after E0 of ping %0d, %0.3f us after the send, released %0.3f us later",
                             bin_aimed, kind == 0 ? string'("queued") : string'("written"), window_open / 1.0e6, window_close / 1.0e6,
                             window_values, (reset_asserted_at - aim_e0) / 1.0e6, aim_ping,
                             (reset_asserted_at - sent_at) / 1.0e6, (reset_released_at - reset_asserted_at) / 1.0e6);
    note({"core bins: ", aim_detail});
    #(20.0e6);
    tb_top.phy.script_mark = "";
  endtask

  // Hand the host script back once the pings after the reset have fired
  // and the last of them has run for stop_us
  integer pings_before_reset = -1;

  task automatic stop_after_pings();
    realtime give_up;
    integer  last;
    give_up = $realtime + 60.0e9;
    if (pings_before_reset < 0) pings_before_reset = pings_started();
    last = pings_before_reset + pings_after - 1;
    while (!(ping_e0(last) >= 0.0) && $realtime < give_up) #(1.0e6);
    if (ping_e0(last) >= 0.0 && ping_e0(last) + 1.0e6 * stop_us > $realtime)
      #(ping_e0(last) + 1.0e6 * stop_us - $realtime);
    note($sformatf("core bins: %0d pings started after the reset, host stops pinging at %0.3f us",
                   pings_started() - pings_before_reset, $realtime / 1.0e6));
    tb_top.phy.script_mark = "";
  endtask

  always @(negedge tb_top.dut.core_reset)
    if (kind_running >= 0 && pings_before_reset < 0 && reset_asserted_at > 0.0)
      pings_before_reset = pings_started();

  // Start the aim or the stop when the host script reaches its mark. The
  // aim reads its kind from kind_running, because a forked call reads its
  // arguments only once it runs.
  always @(tb_top.phy.script_mark) begin
    for (integer kind = 0; kind < KINDS; kind++) begin
      if (tb_top.phy.script_mark != {"place_core_bins_", KIND_NAMES[kind]}) continue;
      if (kind_running < 0 && kind == kind_planned) begin
        kind_running = kind;
        fork aim(); join_none
      end else begin
        check(1'b0, "core_bins_one_aim_a_run",
              $sformatf("%s reached with bin %0d measured, run each step of the plan from its own power-up",
                        tb_top.phy.script_mark, bin_aimed));
        tb_top.phy.script_mark = "";
      end
    end
    if (tb_top.phy.script_mark == "core_bins_stop") fork stop_after_pings(); join_none
  end

  function automatic void report();
    string kind_name;
    if (kind_planned < 0) return;
    kind_name = KIND_NAMES[kind_planned];
    if (kind_running < 0 || (bin_aimed < 0 && kind_planned != STALE)) begin
      check(1'b0, $sformatf("core_bins_%s_aimed", kind_name),
            $sformatf("bin %0d given, the host script %0s its mark", bin_aimed, kind_running < 0 ? "never reached" : "reached"));
      return;
    end

    if (kind_planned == STALE) report_stale();
    else report_bin(kind_name);

    // The reset fell in the aimed ping, and the pings after it fired
    check(pings_before_reset == aim_ping + 1 && pings_started() == pings_before_reset + pings_after,
          $sformatf("core_bins_%s_pings", kind_name),
          $sformatf("%0d pings started before the reset (%0d wanted), %0d after it (%0d wanted)",
                    pings_before_reset, aim_ping + 1, pings_started() - pings_before_reset, pings_after));
  endfunction

  // The reset inside its window after E0, and the staves silent from the
  // first sample edge after the send
  function automatic void report_stale();
    real after_e0;
    bit  landed;
    after_e0 = reset_asserted_at - aim_e0;
    landed = aim_e0 > 0.0 && reset_sent_at > aim_e0 && reset_asserted_at > reset_sent_at &&
             after_e0 >= 1.0e6 * earliest_us && after_e0 <= 1.0e6 * latest_us;
    check(landed, "core_bins_stale_reset_landed",
          $sformatf("%s; wanted from %0d to %0d us after E0", aim_detail, earliest_us, latest_us));
    check(reset_sent_at > 0.0 && tb_top.board.silent_at >= reset_sent_at &&
          tb_top.board.silent_at - reset_sent_at <= 1.01 * tb_top.board.sample_period &&
          tb_top.board.silent_at <= reset_asserted_at, "core_bins_stale_silent_from_send",
          $sformatf("sent at %0.3f us, staves zero from stave sample %0d at %0.3f us, core reset at %0.3f us",
                    reset_sent_at / 1.0e6, tb_top.board.silent_from, tb_top.board.silent_at / 1.0e6,
                    reset_asserted_at / 1.0e6));
  endfunction

  function automatic void report_bin(input string kind_name);
    bit landed;

    // Aimed bin at the same time after E0 in the pings before the reset
    bin_window(kind_planned);
    check(measured >= 2 && window_spread <= 1000.0 * margin_ns, $sformatf("core_bins_%s_window_steady", kind_name),
          $sformatf("bin %0d in %0d pings, window from %0.3f to %0.3f us after E0, spread %0.3f us (margin %0.3f), by ping:from/to%s",
                    bin_aimed, measured, window_open / 1.0e6, window_close / 1.0e6, window_spread / 1.0e6,
                    margin_ns / 1000.0, window_values));

    // The reset inside the window by the margin at both ends, and the fan
    // writer caught with the aimed bin in hand
    landed = aim_e0 > 0.0 && reset_asserted_at >= aim_e0 + window_open + 1000.0 * margin_ns &&
             reset_asserted_at <= aim_e0 + window_close - 1000.0 * margin_ns && in_ping_at_reset &&
             bin_at_reset == bin_aimed && queued_at_reset > 0;
    if (kind_planned == 0)
      landed = landed && state_at_reset == "TAKE" && written_at_reset == 0;
    else
      landed = landed && (state_at_reset == "ASK" || state_at_reset == "STREAM") &&
               written_at_reset > 0 && written_at_reset < words_per_bin();
    check(landed, $sformatf("core_bins_%s_reset_landed", kind_name),
          $sformatf("%s; fan writer in %s, %0s, bin %0d word %0d, %0d entries queued, %0d words of bin %0d written at the pins in ping %0d",
                    aim_detail, state_at_reset == "" ? "no state" : state_at_reset,
                    in_ping_at_reset ? "in a ping" : "outside a ping", bin_at_reset, word_at_reset,
                    queued_at_reset, written_at_reset, bin_aimed, aim_ping));
  endfunction

endmodule
