// sdram resets in a fan's tail
`timescale 1ps/1ps

`ifndef BEAM_PATH
`define BEAM_PATH dut.beam
`endif

module fan_tail;
  import check_pkg::*;
  import sonar_pkg::*;

  localparam int AIMS_MAX = 4;
  localparam int HEADER_BLOCKS = 16;

  // Aims given by the runner, one fan each
  integer aims = 0;
  integer aim_fan [AIMS_MAX];
  integer margin_ns = 200;
  integer release_us = 12;
  integer stop_ping = 8;
  integer stop_us = 1000;

  // A diagnostic run can aim a fixed lead ahead of the header instead of
  // the middle of the tail, to see the checks fail
  integer lead_ns = -1;

  initial begin
    for (integer index = 0; index < AIMS_MAX; index++)
      if ($value$plusargs($sformatf("fan_tail%0d_fan=%%d", index), aim_fan[index])) aims = index + 1;
    void'($value$plusargs("fan_tail_margin_ns=%d", margin_ns));
    void'($value$plusargs("fan_tail_lead_ns=%d", lead_ns));
    void'($value$plusargs("fan_tail_release_us=%d", release_us));
    void'($value$plusargs("fan_tail_stop_ping=%d", stop_ping));
    void'($value$plusargs("fan_tail_stop_us=%d", stop_us));
  end

  // Header write of each ping started
  realtime header_times [$];

  always @(posedge tb_top.`BEAM_PATH.core_clk)
    if (tb_top.`BEAM_PATH.beam_ping_start) header_times.push_back(-1.0);

  // End entries offered by the fan writer's core side, by ping
  integer  bin_ends = 0;
  realtime end_times [$];

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.dut.bin_ping_end) begin
      bin_ends = bin_ends + 1;
      end_times.push_back(-1.0);
    end else if (tb_top.dut.fans.push && tb_top.dut.fans.push_entry[34:32] == 3'd4 && bin_ends > 0 &&
                 end_times[bin_ends - 1] < 0.0) begin
      end_times[bin_ends - 1] = $realtime;
    end
  end

  function automatic realtime ping_e0(input integer ping);
    return tb_top.aiming.ping_e0(ping);
  endfunction

  // Header writes at the SDRAM pins: a write burst that starts on word 0
  // of a header block, given to the latest ping of that block without one.
  // The row comes from the SDRAM model, whose ACTIVE precedes the write.
  integer      headers_unpaired = 0;
  string       unpaired_detail = "";

  always @(posedge tb_top.sdram_clk) begin
    if (!tb_top.sdram_cs_n && {tb_top.sdram_ras_n, tb_top.sdram_cas_n, tb_top.sdram_we_n} == 3'b100) begin
      logic [23:0] address;
      address = tb_top.sdram.word_address(tb_top.sdram_ba, tb_top.sdram.open_row[tb_top.sdram_ba],
                                          tb_top.sdram_a[8:0]);
      if (address >= FAN_HEADER_BASE_WORD && address < FAN_HEADER_BASE_WORD + 24'(8 * HEADER_BLOCKS) &&
          address[2:0] == 3'd0) begin
        integer block, owner;
        block = integer'(address - FAN_HEADER_BASE_WORD) / 8;
        owner = -1;
        for (integer ping = 0; ping < header_times.size() && ping < tb_top.aiming.ping_blocks.size(); ping++)
          if (tb_top.aiming.ping_blocks[ping] == block && header_times[ping] < 0.0) owner = ping;
        if (owner >= 0) begin
          header_times[owner] = $realtime;
          note($sformatf("fan tail: header of ping %0d written at %0.3f us, %0.3f us after its end entry%s",
                         owner, $realtime / 1.0e6,
                         owner < end_times.size() && end_times[owner] >= 0.0 ? ($realtime - end_times[owner]) / 1.0e6 : -1.0,
                         ping_e0(owner + 1) < 0.0 ? "" :
                         $sformatf(" and %0.3f us after E0 of ping %0d", ($realtime - ping_e0(owner + 1)) / 1.0e6, owner + 1)));
        end else begin
          headers_unpaired = headers_unpaired + 1;
          unpaired_detail = $sformatf(", first to block %0d at %0.3f us", block, $realtime / 1.0e6);
        end
      end
    end
  end

  // Header and end entry delays after the next E0, averaged over the fans
  // closed before a ping
  function automatic void header_delays(input integer pings, output integer count, output real mean,
                                        output real end_mean, output real spread, output string values);
    real low, high, sum, end_sum;
    count = 0;
    sum = 0.0;
    end_sum = 0.0;
    low = 0.0;
    high = 0.0;
    values = "";
    for (integer ping = 0; ping < pings && ping < header_times.size(); ping++) begin
      real delay, end_delay;
      if (header_times[ping] < 0.0 || ping_e0(ping + 1) < 0.0 || ping >= end_times.size() ||
          end_times[ping] < 0.0) continue;
      delay = header_times[ping] - ping_e0(ping + 1);
      end_delay = end_times[ping] - ping_e0(ping + 1);
      if (count == 0 || delay < low) low = delay;
      if (count == 0 || delay > high) high = delay;
      sum = sum + delay;
      end_sum = end_sum + end_delay;
      count = count + 1;
      values = {values, $sformatf(" %0d:%0.3f/%0.3f", ping, end_delay / 1.0e6, delay / 1.0e6)};
    end
    mean = count > 0 ? sum / count : 0.0;
    end_mean = count > 0 ? end_sum / count : 0.0;
    spread = high - low;
  endfunction

  // The fan writer's sdram reset
  realtime reset_asserted_at = -1.0;
  realtime reset_released_at = -1.0;

  always @(posedge tb_top.dut.fans.sdram_reset) reset_asserted_at = $realtime;
  always @(negedge tb_top.dut.fans.sdram_reset) reset_released_at = $realtime;

  // Outcome of each aim
  realtime aim_e0 [AIMS_MAX];
  realtime aim_due [AIMS_MAX];
  realtime aim_asserted [AIMS_MAX];
  realtime aim_released [AIMS_MAX];
  string   aim_detail [AIMS_MAX];
  real     frame_path = -1.0;
  string   calibration = "not made";

  initial for (integer index = 0; index < AIMS_MAX; index++) begin
    aim_e0[index] = -1.0;
    aim_due[index] = -1.0;
    aim_asserted[index] = -1.0;
    aim_released[index] = -1.0;
    aim_detail[index] = "not reached";
  end

  // Time the path of a CONTROL write once two headers are known
  task automatic calibrate(input realtime give_up);
    while (!(header_times.size() > 1 && header_times[1] >= 0.0) && $realtime < give_up) #(1.0e6);
    tb_top.aiming.calibrate("fan_tail_run", give_up, frame_path, calibration);
    if (frame_path >= 0.0) note({"fan tail: ", calibration});
  endtask

  // Assert the sdram reset in the middle of a fan's tail, between its end
  // entry and its header as the earlier fans foretell them, during the
  // ping after it, and release it 12 us later
  task automatic aim(input integer index, input realtime give_up);
    integer  fan, count;
    real     mean, end_mean, spread, lead;
    string   values;
    realtime due, queue_at, sent_at, asserted_before;
    fan = aim_fan[index];
    while (!(ping_e0(fan + 1) >= 0.0) && $realtime < give_up) #(1.0e6);
    header_delays(fan, count, mean, end_mean, spread, values);
    if (count < 2 || frame_path < 0.0 || ping_e0(fan + 1) < 0.0) begin
      aim_detail[index] = $sformatf("no aim: %0d header delays known, %s", count, calibration);
      return;
    end
    due = ping_e0(fan + 1) + mean;
    lead = lead_ns >= 0 ? 1000.0 * real'(lead_ns) : (mean - end_mean) / 2.0;
    queue_at = due - lead - frame_path;
    if (queue_at < $realtime) begin
      aim_detail[index] = $sformatf("no aim: the send was due at %0.3f us, already past", queue_at / 1.0e6);
      return;
    end
    aim_e0[index] = ping_e0(fan + 1);
    aim_due[index] = due;
    #(queue_at - $realtime);
    asserted_before = reset_asserted_at;
    tb_top.aiming.send_when_idle("fan_tail_reset", sent_at);
    while (reset_asserted_at == asserted_before && $realtime < give_up) #(10000);
    if (reset_asserted_at != asserted_before) begin
      aim_asserted[index] = reset_asserted_at;
      frame_path = reset_asserted_at - sent_at;
    end
    if (sent_at + 1.0e6 * release_us > $realtime) #(sent_at + 1.0e6 * release_us - $realtime);
    tb_top.aiming.send_when_idle("fan_tail_run", sent_at);
    while (!(reset_released_at > aim_asserted[index]) && $realtime < give_up) #(10000);
    if (reset_released_at > aim_asserted[index]) aim_released[index] = reset_released_at;
    aim_detail[index] = $sformatf("end entry and header of ping %0d due %0.3f and %0.3f us after E0 of ping %0d (ping:end/header%s), sdram reset asserted %0.3f us before the header at %0.3f us, released %0.3f us later",
                                  fan, end_mean / 1.0e6, mean / 1.0e6, fan + 1, values,
                                  (due - aim_asserted[index]) / 1.0e6, aim_asserted[index] / 1.0e6,
                                  (aim_released[index] - aim_asserted[index]) / 1.0e6);
    note($sformatf("fan tail: aim %0d: %s", index, aim_detail[index]));
  endtask

  // Place every aim when the host script reaches its mark, then let it
  // stop pinging in ping stop_ping
  task automatic place();
    realtime give_up;
    give_up = $realtime + 40.0e9;
    calibrate(give_up);
    for (integer index = 0; index < aims; index++) aim(index, give_up);
    while (!(ping_e0(stop_ping) >= 0.0) && $realtime < give_up) #(1.0e6);
    if (ping_e0(stop_ping) + 1.0e6 * stop_us > $realtime) #(ping_e0(stop_ping) + 1.0e6 * stop_us - $realtime);
    note($sformatf("fan tail: host stops pinging at %0.3f us", $realtime / 1.0e6));
    tb_top.phy.script_mark = "";
  endtask

  bit placing = 1'b0;

  always @(tb_top.phy.script_mark) begin
    if (tb_top.phy.script_mark == "place_fan_tail" && !placing) begin
      placing = 1'b1;
      fork place(); join_none
    end
  end

  function automatic void report();
    integer count;
    real    mean, end_mean, spread;
    string  values, closed, missing, extra;
    if (aims == 0) return;

    // Header delays of every fan closed, steady to within the margin
    header_delays(tb_top.aiming.ping_marks.size(), count, mean, end_mean, spread, values);
    check(count >= 2 && spread <= 1000.0 * margin_ns, "fan_tail_header_delay_steady",
          $sformatf("%0d headers, %0.3f us after the next E0 on average and %0.3f us after their end entries, spread %0.3f us (margin %0.3f), by ping:end/header%s",
                    count, mean / 1.0e6, (mean - end_mean) / 1.0e6, spread / 1.0e6, margin_ns / 1000.0, values));

    // Each reset inside the tail of its fan, after the end entry was
    // offered and before the header is due, by the margin at both ends. The
    // aim counts marks ahead of the ping that follows the fan, so that ping
    // must start on the mark taken as its E0.
    for (integer index = 0; index < aims; index++) begin
      realtime ended, run_due;
      integer  fan;
      fan = aim_fan[index];
      ended = fan < end_times.size() ? end_times[fan] : -1.0;
      run_due = ping_e0(fan + 1) + mean;
      check(ended > 0.0 && aim_asserted[index] >= ended + 1000.0 * margin_ns &&
            aim_asserted[index] <= aim_due[index] - 1000.0 * margin_ns && aim_released[index] > aim_asserted[index] &&
            aim_e0[index] == ping_e0(fan + 1), $sformatf("fan_tail_reset_%0d_in_tail", index),
            $sformatf("%s; %s, ping %0d started on the mark %0s (margin %0.3f us)", aim_detail[index],
                      ended > 0.0 ? $sformatf("end entry offered at %0.3f us, %0.3f us before the reset", ended / 1.0e6,
                                              (aim_asserted[index] - ended) / 1.0e6)
                                  : "no end entry offered for the fan",
                      fan + 1, aim_e0[index] == ping_e0(fan + 1) ? "aimed from" : "after it", margin_ns / 1000.0));
      check(ended > 0.0 && count >= 2 && aim_asserted[index] <= run_due - 1000.0 * margin_ns &&
            aim_asserted[index] >= ended + 1000.0 * margin_ns, $sformatf("fan_tail_reset_%0d_against_run_delay", index),
            $sformatf("ping %0d: reset %0.3f us before the header due from the mean delay of the run", fan,
                      (run_due - aim_asserted[index]) / 1.0e6));
    end

    // A header for every ping started but the dropped ones, and none for those
    closed = "";
    missing = "";
    extra = "";
    for (integer ping = 0; ping < header_times.size(); ping++) begin
      bit dropped = 1'b0;
      for (integer index = 0; index < aims; index++)
        if (ping == aim_fan[index] || ping == aim_fan[index] + 1) dropped = 1'b1;
      if (header_times[ping] >= 0.0) closed = {closed, $sformatf(" %0d", ping)};
      if (header_times[ping] >= 0.0 && dropped) extra = {extra, $sformatf(" %0d", ping)};
      if (header_times[ping] < 0.0 && !dropped) missing = {missing, $sformatf(" %0d", ping)};
    end
    check(header_times.size() == stop_ping + 1 && missing == "" && extra == "" && headers_unpaired == 0,
          "fan_tail_headers_written",
          $sformatf("%0d pings started, headers at the pins for pings%s; missing%s, of dropped pings%s, %0d unpaired%s",
                    header_times.size(), closed, missing == "" ? " none" : missing,
                    extra == "" ? " none" : extra, headers_unpaired, unpaired_detail));
  endfunction

endmodule
