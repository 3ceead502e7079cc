// Fan writer stall and bin FIFO room
`timescale 1ps/1ps

`ifndef BEAM_PATH
`define BEAM_PATH dut.beam
`endif

module fan_stall;
  import check_pkg::*;

  localparam int FIFO_WORDS = 512;
  localparam int SPARE_WORDS = 8;
  localparam int NARROW_BIN_WORDS = 128;

  string  out_dir = ".";
  bit     enabled = 1'b0;
  integer stall_ping = 1;
  integer stall_us = 0;
  integer stall_length_ns = 200000;

  // Level trace of every bin judged in the stalled ping and the one before
  integer level_log = 0;

  initial begin
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    enabled = $value$plusargs("fan_stall_us=%d", stall_us);
    void'($value$plusargs("fan_stall_length_ns=%d", stall_length_ns));
    void'($value$plusargs("fan_stall_ping=%d", stall_ping));
    if (enabled) level_log = $fopen({out_dir, "/fan_levels.txt"}, "w");
  end

  // Count the ping starts of the beam path
  integer beam_pings = 0;

  always @(posedge tb_top.`BEAM_PATH.core_clk)
    if (tb_top.`BEAM_PATH.beam_ping_start) beam_pings = beam_pings + 1;

  // Hold the request port of SDRAM client 1 closed for the window. Its
  // ready is forced where the arbiter drives it, so the arbiter and the fan
  // writer both see the handshake closed. The arbiter takes a request only
  // once the last one has ended, so no chunk or write burst is cut. The
  // writer's req_valid is not forced, because a released register would
  // keep the forced value until the writer assigns it again.
  //
  // Held, the level at each beam 0 is a partly queued bin plus whole bins
  // of 140 entries (137, 277, 417), and no page split of a 280-beam fan
  // puts it between 360 and 371. The window therefore ends just before a
  // beam 0, so that the writer has streamed part of the oldest queued bin
  // by then; its length is set in nanoseconds from the level trace.
  realtime stall_start = -1.0;
  realtime stall_end = -1.0;

  initial begin
    #1;
    if (enabled) begin
      wait (beam_pings > stall_ping);
      #(1.0e6 * stall_us);
      @(negedge tb_top.dut.sdram_domain_clk);
      force tb_top.dut.arbiter.req_ready[1] = 1'b0;
      stall_start = $realtime;
      note($sformatf("fan stall: client 1 requests held from %0.3f us, %0d us into ping %0d",
                     $realtime / 1.0e6, stall_us, stall_ping));
      #(1.0e3 * stall_length_ns);
      @(negedge tb_top.dut.sdram_domain_clk);
      release tb_top.dut.arbiter.req_ready[1];
      stall_end = $realtime;
      note($sformatf("fan stall: client 1 released at %0.3f us", $realtime / 1.0e6));
    end
  end

  // Bin FIFO write port, level and refusals
  integer highest_level = 0;
  integer level_before = 0;
  integer refused_pushes = 0;
  integer full_cycles = 0;

  // Room rule of every bin. A bin is taken whole when the level of the
  // cycle before its beam 0 is at most the room limit, and otherwise
  // neither it nor any later bin of its ping is pushed.
  integer fan_pings = -1;
  integer ping_bins = 0;
  bit     ping_refused = 1'b0;
  bit     bin_open = 1'b0;
  bit     bin_wanted = 1'b0;
  integer bin_number = 0;
  integer bin_level = 0;
  integer bin_limit = 0;
  integer bin_words = 0;
  integer bin_pushes = 0;
  integer bins_judged = 0;
  integer bins_taken = 0;
  integer rule_errors = 0;
  string  first_rule_error = "";
  bit     overflow_due = 1'b0;

  // Drops that the writer reports, each against the bin of the latest beam 0
  integer ping_taken = 0;
  integer ping_highest = 0;
  bit     ping_dropped = 1'b0;
  integer drops = 0;
  integer drop_ping = -1;
  integer drop_bin = -1;
  integer drop_level = -1;
  integer drop_limit = -1;
  integer drop_beams = 0;
  integer drop_bins_taken = 0;
  integer drop_highest = 0;
  realtime drop_time = -1.0;
  integer bins_after_release = 0;
  integer drop_bins_after_release = 0;
  integer drops_at_room_check = 0;
  integer pushes_after_drop = 0;

  function automatic void close_bin();
    if (!bin_open) return;
    bin_open = 1'b0;
    bins_judged = bins_judged + 1;
    if (bin_pushes == bin_words) begin
      bins_taken = bins_taken + 1;
      if (!ping_dropped) ping_taken = ping_taken + 1;
    end
    if (bin_pushes != (bin_wanted ? bin_words : 0)) begin
      rule_errors = rule_errors + 1;
      if (first_rule_error == "")
        first_rule_error = $sformatf(", first ping %0d bin %0d at level %0d against %0d, %0d of %0d words pushed",
                                     fan_pings, bin_number, bin_level, bin_limit, bin_pushes, bin_words);
    end
  endfunction

  always @(posedge tb_top.dut.core_clk) begin
    if (!tb_top.dut.fans.bin_fifo.wr_hold) begin
      integer level;
      level = integer'(tb_top.dut.fans.bin_fifo.wr_level);
      if (level > highest_level) highest_level = level;
      if (level > ping_highest) ping_highest = level;
      if (!tb_top.dut.fans.bin_fifo.wr_ready) full_cycles = full_cycles + 1;

      // Count the data words pushed into the bin of the latest beam 0
      if (tb_top.dut.fans.bin_fifo.wr_valid && !tb_top.dut.fans.bin_fifo.wr_ready)
        refused_pushes = refused_pushes + 1;
      if (tb_top.dut.fans.bin_fifo.wr_valid && tb_top.dut.fans.bin_fifo.wr_ready &&
          tb_top.dut.fans.bin_fifo.wr_data[34:32] == tb_top.dut.fans.ENTRY_DATA) begin
        bin_pushes = bin_pushes + 1;
        if (ping_dropped) pushes_after_drop = pushes_after_drop + 1;
      end

      // Follow each drop that the writer reports, and keep the first
      if (tb_top.dut.fans.ping_overflow) begin
        drops = drops + 1;
        if (overflow_due) drops_at_room_check = drops_at_room_check + 1;
        ping_dropped = 1'b1;
        if (drops == 1) begin
          drop_ping = fan_pings;
          drop_bin = bin_number;
          drop_level = bin_level;
          drop_limit = bin_limit;
          drop_beams = 2 * bin_words;
          drop_bins_taken = ping_taken;
          drop_highest = ping_highest;
          drop_time = $realtime;
          drop_bins_after_release = bins_after_release;
        end
      end
      overflow_due = 1'b0;
      if (fan_pings == drop_ping && level > drop_highest) drop_highest = level;

      if (tb_top.dut.fans.bin_ping_start) begin
        close_bin();
        fan_pings = fan_pings + 1;
        ping_bins = integer'(tb_top.dut.fans.bin_count);
        ping_refused = 1'b0;
        ping_dropped = 1'b0;
        ping_taken = 0;
        ping_highest = level;
      end

      // Judge each bin at its beam 0 from the level of the cycle before
      if (tb_top.dut.fans.bin_valid && tb_top.dut.fans.bin_beam == 0 && fan_pings >= 0) begin
        close_bin();
        if (integer'(tb_top.dut.fans.bin_index) < ping_bins) begin
          if (stall_end >= 0.0 && fan_pings == stall_ping) bins_after_release = bins_after_release + 1;
          bin_open = 1'b1;
          bin_number = integer'(tb_top.dut.fans.bin_index);
          bin_words = integer'(tb_top.dut.fans.bin_beam_count) / 2;
          bin_limit = FIFO_WORDS - SPARE_WORDS - bin_words - 5;
          bin_level = level_before;
          bin_pushes = 0;
          bin_wanted = !ping_refused && level_before <= bin_limit;
          if (!ping_refused && !bin_wanted) begin
            ping_refused = 1'b1;
            overflow_due = 1'b1;
          end
          if (level_log != 0 && fan_pings >= stall_ping - 1 && fan_pings <= stall_ping)
            $fdisplay(level_log, "%0d %0d %0.3f %0d %0d %0d", fan_pings, bin_number, $realtime / 1.0e6,
                      level_before, bin_limit, bin_wanted);
        end
      end
      level_before = level;

      // Trace the level from the release to the next beam 0 of the stalled ping
      if (level_log != 0 && stall_end >= 0.0 && fan_pings == stall_ping && bins_after_release == 0)
        $fdisplay(level_log, "level %0.3f %0d", $realtime / 1.0e6, level);
    end
  end

  // Data words that SDRAM client 1 takes for each ping, in the order in
  // which the writer's sdram side starts them
  integer sdram_pings = -1;
  integer client_words [integer];

  always @(posedge tb_top.dut.sdram_domain_clk) begin
    if (!tb_top.dut.fans.sdram_reset) begin
      if (tb_top.fan_ping_start) begin
        sdram_pings = sdram_pings + 1;
        client_words[sdram_pings] = 0;
      end
      if (tb_top.dut.fans.state == tb_top.dut.fans.STREAM && tb_top.dut.wr_valid[1] && tb_top.dut.wr_ready[1] &&
          sdram_pings >= 0)
        client_words[sdram_pings] = client_words[sdram_pings] + 1;
    end
  end

  // Report the stall and the room checks, and log the dropped ping
  function automatic void report();
    integer words;
    integer file;
    if (!enabled) return;
    close_bin();
    words = client_words.exists(drop_ping) ? client_words[drop_ping] : -1;

    check(stall_start >= 0.0 && stall_end > stall_start, "fan_stall_window",
          $sformatf("client 1 held from %0.3f us to %0.3f us", stall_start / 1.0e6, stall_end / 1.0e6));
    check(drops == 1 && drop_ping == stall_ping && drop_time >= stall_start && drop_bins_after_release <= 1 &&
          drop_level > drop_limit && drop_bin == drop_bins_taken, "fan_stall_ping_dropped_for_room",
          $sformatf("%0d pings dropped, the first ping %0d (stalled %0d) at bin %0d with the level at %0d against the room limit %0d of %0d beams, %0d bins taken before it, %0d bins judged after the release, highest level %0d",
                    drops, drop_ping, stall_ping, drop_bin, drop_level, drop_limit, drop_beams,
                    drop_bins_taken, drop_bins_after_release, drop_highest));
    check(drops == 1 && drops_at_room_check == 1, "fan_stall_drop_reported_by_the_room_check",
          $sformatf("%0d drops reported, %0d in the cycle after a bin refused for room", drops,
                    drops_at_room_check));
    check(drops > 0 && pushes_after_drop == 0 && words == drop_bins_taken * drop_beams / 2,
          "fan_stall_no_bins_after_drop",
          $sformatf("%0d words pushed after the drop, client 1 wrote %0d data words of the ping for %0d bins",
                    pushes_after_drop, words, drop_bins_taken));
    check(bins_judged > 0 && rule_errors == 0, "bin_fifo_room_rule",
          $sformatf("%0d bins judged, %0d taken, %0d against the rule%s", bins_judged, bins_taken,
                    rule_errors, first_rule_error));
    check(refused_pushes == 0 && full_cycles == 0, "bin_fifo_never_refused",
          $sformatf("wr_ready low in %0d cycles out of reset, %0d pushes offered against it", full_cycles,
                    refused_pushes));
    check(highest_level <= FIFO_WORDS - SPARE_WORDS, "bin_fifo_kept_eight_spare_entries",
          $sformatf("highest level %0d of %0d", highest_level, FIFO_WORDS));

    // A limit left at the 256-beam value would take the bin refused here
    if (drop_beams != 2 * NARROW_BIN_WORDS)
      check(drops > 0 && drop_level > drop_limit &&
            drop_level <= FIFO_WORDS - SPARE_WORDS - NARROW_BIN_WORDS - 5, "fan_stall_drop_under_256_beam_limit",
            $sformatf("level %0d at the drop, room limits %0d at %0d beams and %0d at 256 beams", drop_level,
                      drop_limit, drop_beams, FIFO_WORDS - SPARE_WORDS - NARROW_BIN_WORDS - 5));
    if (level_log != 0) $fclose(level_log);

    file = $fopen({out_dir, "/fan_stall.txt"}, "w");
    if (file != 0) begin
      $fdisplay(file, "%0d %0d %0d %0d %0d %0d", drop_ping, drop_bins_taken, drop_bin, drop_level, drop_highest,
                words);
      $fclose(file);
    end
  endfunction

endmodule
