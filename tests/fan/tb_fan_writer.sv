// Fan writer testbench with an ideal SDRAM port
`timescale 1ns/1ps
module tb_fan_writer;
  import sonar_pkg::*;

  logic core_clk = 1'b0, sdram_clk = 1'b0;
  logic core_reset = 1'b1, sdram_reset = 1'b1;
  always #4.167 core_clk = ~core_clk;
  always #5.0   sdram_clk = ~sdram_clk;

  logic [12:0]          bin_count;
  logic [1:0]           active_slot = 2'd2;
  logic                 bin_valid = 1'b0, bin_ping_start = 1'b0, bin_ping_end = 1'b0;
  logic [BEAM_BITS-1:0] bin_beam, bin_beam_count;
  logic [12:0]          bin_index;
  logic [15:0]          bin_value;
  ping_desc_t           bin_desc;
  ping_flags_t          bin_flags;
  logic                 ping_overflow;
  logic [3:0][31:0]     table_id = {32'hDDDD0003, 32'hCAFE0002, 32'hBBBB0001, 32'hAAAA0000};
  logic                 req_valid, req_ready, req_write, wr_valid, wr_ready;
  logic [23:0]          req_address;
  logic [8:0]           req_length;
  logic [31:0]          wr_data;
  logic [3:0]           wr_mask;
  logic                 buffer_claim, claim_buffer, fan_closed, closed_buffer;
  logic [2:0]           closed_sector, closed_position;
  logic [15:0]          closed_sweep;

  fan_writer dut (.*);

  int passed = 0, failed = 0;
  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++; else failed++;
    $display("check %-44s %s  %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  // Ideal client port with random waits; a stall holds every request
  logic [31:0] memory [int unsigned];
  bit          stalled = 1'b0;
  int          beats_left = 0;
  logic [23:0] beat_address;
  int          page_crossings = 0;
  int          claims = 0, closes = 0, overflows = 0;
  int          zero_requests = 0, outside_writes = 0, refused_pushes = 0;
  int          bins_outside_ping = 0;
  int          pushes_past_fan = 0;

  assign req_ready = req_valid && beats_left == 0 && !stalled && ($urandom % 3 == 0);
  assign wr_ready  = beats_left > 0 && wr_valid && ($urandom % 4 != 0);

  // Fans closed by sweep, end entries as the FIFO takes them
  int closes_of [int];
  int ends_pushed = 0, dropped_ends_pushed = 0;

  // Words written after a core reset, kept apart for the ping it cut and
  // the ping after it. A burst granted before the reset may still write the
  // two words that the head stage held when the reset asserted.
  bit          watching = 1'b0;
  bit          burst_late = 1'b0;
  int          cut_ping, cut_region, next_ping_number, next_region;
  int          held_words, late_words, wrong_words, stray_words;

  // Find the fan buffer of an address
  function automatic int region_of(input logic [23:0] address);
    if (address < FAN_BASE_WORD || address >= FAN_BASE_WORD + 16 * FAN_STRIDE_WORD) return -1;
    return int'((address - FAN_BASE_WORD) / FAN_STRIDE_WORD);
  endfunction

  // Word of a 256-beam, 6-bin fan at its address, x past the fan
  function automatic logic [31:0] fan_word(input int ping, input logic [23:0] address);
    int offset, bin, pair;
    offset = int'((address - FAN_BASE_WORD) % FAN_STRIDE_WORD);
    bin    = offset / 128;
    pair   = offset % 128;
    if (bin >= 6) return 'x;
    return {value_of(ping, 2 * pair + 1, bin), value_of(ping, 2 * pair, bin)};
  endfunction

  // Sort a word written since the core reset
  task automatic note_word(input logic [23:0] address, input logic [31:0] data);
    int region;
    region = region_of(address);
    if (!watching || region < 0) return;
    if (region == cut_region) begin
      if (burst_late) late_words++;
      else held_words++;
      if (data !== fan_word(cut_ping, address)) wrong_words++;
    end else if (region == next_region) begin
      if (data !== fan_word(next_ping_number, address)) wrong_words++;
    end else begin
      stray_words++;
    end
  endtask

  // Write only the bytes whose mask bit is set
  task automatic write_beat(input logic [23:0] address, input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] merged;
    if (mask == 4'h0) return;
    merged = memory.exists(address) ? memory[address] : 32'h0;
    for (int b = 0; b < 4; b++) if (mask[b]) merged[8 * b +: 8] = data[8 * b +: 8];
    memory[address] = merged;
    note_word(address, data);
  endtask

  // Drop a burst cut by an sdram reset, since the controller is reset with
  // the domain and would otherwise hold req_ready low for good
  always @(posedge sdram_clk) begin
    if (sdram_reset) begin
      beats_left = 0;
    end else if (req_valid && req_ready) begin
      beats_left   = int'(req_length);
      beat_address = req_address;
      burst_late   = watching;
      if (req_address[8:0] + req_length > 10'd512) page_crossings++;
      if (!req_write || req_length == 0) page_crossings++;
      if (req_length == 0) zero_requests++;
      if (!(req_address >= FAN_BASE_WORD && req_address + req_length <= FAN_BASE_WORD + 16 * FAN_STRIDE_WORD)
          && !(req_address >= FAN_HEADER_BASE_WORD && req_address + req_length <= FAN_HEADER_BASE_WORD + 128))
        outside_writes++;
    end else if (wr_valid && wr_ready) begin
      write_beat(beat_address, wr_data, wr_mask);
      beat_address++;
      beats_left--;
    end
    if (buffer_claim) claims++;
    if (fan_closed) closes++;
  end

  // Record a close even when a reset clears fan_closed before the next edge
  always @(posedge fan_closed) begin
    #0.1;
    closes_of[int'(closed_sweep)] = closes_for(int'(closed_sweep)) + 1;
  end

  function automatic int closes_for(input int sweep);
    return closes_of.exists(sweep) ? closes_of[sweep] : 0;
  endfunction

  always @(posedge core_clk) begin
    if (ping_overflow) overflows++;
    if (dut.push && !dut.fifo_ready) refused_pushes++;
    if (dut.bin_taken && !dut.core_in_ping) bins_outside_ping++;
    if (dut.data_push && dut.bin_index >= dut.held_bins) pushes_past_fan++;
    if (dut.push && dut.fifo_ready && dut.push_entry[34:32] == 3'd4) begin
      ends_pushed++;
      if (dut.push_entry[4]) dropped_ends_pushed++;
    end
  end

  function automatic logic [15:0] value_of(input int ping, input int beam, input int index);
    return 16'((ping * 7919 + beam * 131 + index * 17) & 16'hFFFF);
  endfunction

  // A core reset resets the beam path too, so it cuts the ping being driven
  bit drive_cut = 1'b0;

  // Drive one ping: beams every four cycles, bins of all beams in turn
  task automatic drive_ping(input int ping, input int beams, input int fan_bins, input int sector,
                            input int position, input int sweep, input ping_flags_t flags,
                            input int samples);
    drive_cut = 1'b0;
    @(posedge core_clk);
    bin_desc.ping_number <= 16'(ping);
    bin_desc.sweep       <= 16'(sweep);
    bin_desc.position    <= 3'(position);
    bin_desc.sector      <= 3'(sector);
    bin_desc.samples     <= 16'(samples);
    bin_flags            <= '0;
    bin_beam_count       <= BEAM_BITS'(beams);
    bin_ping_start       <= 1'b1;
    @(posedge core_clk);
    bin_ping_start <= 1'b0;
    repeat (30) @(posedge core_clk);
    for (int k = 0; k < fan_bins + 2 && !drive_cut; k++) begin
      for (int b = 0; b < beams && !drive_cut; b++) begin
        bin_valid <= 1'b1;
        bin_beam  <= BEAM_BITS'(b);
        bin_index <= 13'(k);
        bin_value <= value_of(ping, b, k);
        @(posedge core_clk);
        bin_valid <= 1'b0;
        repeat (3) @(posedge core_clk);
      end
    end
    if (drive_cut) return;
    bin_flags    <= flags;
    bin_ping_end <= 1'b1;
    @(posedge core_clk);
    bin_ping_end <= 1'b0;
  endtask

  // Drive a ping with no bins, as the beam path gives for a ping not loaded
  task automatic drive_empty_ping(input int ping, input int sector, input int sweep, input ping_flags_t flags);
    @(posedge core_clk);
    bin_desc.ping_number <= 16'(ping);
    bin_desc.sweep       <= 16'(sweep);
    bin_desc.position    <= 3'd1;
    bin_desc.sector      <= 3'(sector);
    bin_desc.samples     <= 16'd64;
    bin_flags            <= '0;
    bin_beam_count       <= BEAM_BITS'(256);
    bin_ping_start       <= 1'b1;
    @(posedge core_clk);
    bin_ping_start <= 1'b0;
    repeat (30) @(posedge core_clk);
    bin_flags    <= flags;
    bin_ping_end <= 1'b1;
    @(posedge core_clk);
    bin_ping_end <= 1'b0;
  endtask

  // Compare a fan and its header with what was driven
  task automatic check_fan(input string name, input int ping, input int beams, input int fan_bins,
                           input int sector, input int sweep, input bit expect_valid,
                           input logic [3:0] expect_flags, input bit whole, input int overlap);
    int wrong = 0, missing = 0;
    logic [23:0] base, header;
    logic [31:0] word;
    base   = FAN_BASE_WORD + 24'((8 * (sweep % 2) + sector) * int'(FAN_STRIDE_WORD));
    header = FAN_HEADER_BASE_WORD + 24'((8 * (sweep % 2) + sector) * 8);
    if (whole) begin
      for (int k = 0; k < fan_bins; k++) begin
        for (int w = 0; w < beams / 2; w++) begin
          logic [23:0] address;
          address = base + 24'(k * beams / 2 + w);
          if (!memory.exists(address)) missing++;
          else if (memory[address] !== {value_of(ping, 2 * w + 1, k), value_of(ping, 2 * w, k)}) wrong++;
        end
      end
      // Bins past BINS must not be written
      if (memory.exists(base + 24'(fan_bins * beams / 2))) wrong++;
    end
    check({name, " fan words"}, wrong == 0 && missing == 0,
          $sformatf("%0d bins of %0d beams, %0d wrong, %0d missing", fan_bins, beams, wrong, missing));
    word = memory.exists(header + 4) ? memory[header + 4] : 32'hFFFFFFFF;
    check({name, " header"},
          memory.exists(header) && memory[header] == 32'h314E4146 && memory[header + 1] == 32'(ping) &&
          memory[header + 2] == 32'(sweep) &&
          memory[header + 3] == {7'd0, 9'(beams), 6'd0, 2'd2, 5'd0, 3'(sector)} &&
          word == {11'd0, expect_flags, expect_valid, 3'd0, 13'(fan_bins)} &&
          memory[header + 5] == 32'(overlap) &&
          memory[header + 6] == 32'hCAFE0002,
          $sformatf("flags word 0x%08x, overlap %0d", word,
                    memory.exists(header + 5) ? int'(memory[header + 5]) : -1));
  endtask

  // Find the stage that a reset aims at, polled just after an sdram edge
  function automatic bit at_stage(input string stage, input int ping, input int count);
    case (stage)
      "next ping started":
        return dut.core_in_ping && dut.held_desc.ping_number == 16'(ping) && dut.start_step == 0;
      "end in flight":
        return ends_pushed >= count && dut.ping_number == 16'(ping) && dut.state.name() == "TAKE"
               && dut.bins_written == dut.fan_bins;
      "header request":
        return dut.ping_number == 16'(ping) && dut.state.name() == "HEADER_ASK";
      "header word 4":
        return dut.ping_number == 16'(ping) && dut.state.name() == "HEADER" && dut.header_word == 3'd4;
      "close":
        return dut.ping_number == 16'(ping) && dut.state.name() == "CLOSE";
      "fan closed":
        return fan_closed && closed_sweep == 16'(ping);
      "ends queued":
        return ends_pushed >= count;
      "dropped end queued":
        return dropped_ends_pushed >= count;
      "bin part queued":
        return dut.ping_number == 16'(ping) && dut.state.name() == "TAKE" && dut.in_ping
               && dut.head_valid && dut.head_entry[34:32] == 3'd0 && dut.settle == 0 && !dut.segment_ready
               && int'(dut.bins_written) >= count && dut.words_waiting < 11'(dut.words_per_bin);
      "segment asked":
        return dut.ping_number == 16'(ping) && dut.state.name() == "ASK" && req_valid
               && int'(dut.bins_written) >= count;
      "segment streaming":
        return dut.ping_number == 16'(ping) && dut.state.name() == "STREAM" && int'(dut.bins_written) >= count
               && dut.segment > 8'd8 && 9'(dut.segment) <= dut.req_length / 2;
      "start at head":
        return dut.state.name() == "TAKE" && dut.head_valid && dut.head_entry[34:32] == 3'd1
               && dut.head_entry[31:16] == 16'(ping);
      "idle":
        return closes_for(ping) == 1 && dut.state.name() == "TAKE" && !dut.head_valid && dut.fifo_count == 0
               && !dut.in_ping && !dut.core_in_ping && !req_valid && beats_left == 0;
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic wait_for(input string stage, input int ping, input int count, output bit hit);
    hit = 1'b0;
    for (int n = 0; n < 20000 && !hit; n++) begin
      @(posedge sdram_clk);
      #1;
      hit = at_stage(stage, ping, count);
    end
  endtask

  // Assert the sdram reset between edges, lift the stall and release on an edge
  task automatic reset_sdram(input int cycles);
    sdram_reset = 1'b1;
    repeat (cycles) @(posedge sdram_clk);
    stalled = 1'b0;
    sdram_reset <= 1'b0;
  endtask

  // Wait for the FIFO to take entries again and for late counts
  task automatic settle_after_reset();
    for (int n = 0; n < 1000 && !dut.fifo_ready; n++) @(posedge core_clk);
    repeat (200) @(posedge core_clk);
  endtask

  function automatic string stage_seen();
    return $sformatf("ping %0d in %s, %0d of %0d bins written, FIFO level %0d", dut.ping_number,
                     dut.state.name(), dut.bins_written, dut.fan_bins, dut.fifo_level);
  endfunction

  // Drive a whole ping after the reset and compare its fan
  task automatic next_ping(input string name, input int ping, input int sector);
    drive_ping(ping, 256, 6, sector, 0, ping, '0, 64);
    repeat (3000) @(posedge sdram_clk);
    check_fan({name, " next ping"}, ping, 256, 6, sector, ping, 1'b1, 4'b0000, 1'b1, 6);
  endtask

  // Lost pings count once each and close nothing, the next ping closes once
  task automatic check_case(input string name, input int counted_before, input int expected,
                            input int first_lost, input int lost, input int next);
    int closed = 0;
    for (int p = first_lost; p < first_lost + lost; p++) closed += closes_for(p);
    check({name, " counts"}, overflows - counted_before == expected,
          $sformatf("%0d counted, %0d expected", overflows - counted_before, expected));
    check({name, " closes"}, closed == 0 && closes_for(next) == 1,
          $sformatf("%0d of %0d lost fans closed, next ping closed %0d times", closed, lost, closes_for(next)));
  endtask

  // Assert the core reset between edges, cut the ping being driven, lift
  // the stall and release on an edge
  task automatic reset_core(input int cycles);
    core_reset = 1'b1;
    drive_cut  = 1'b1;
    watching   = 1'b1;
    repeat (cycles) @(posedge core_clk);
    stalled = 1'b0;
    core_reset <= 1'b0;
  endtask

  // Name the fan that a core reset cuts and the next one, clear the counts
  task automatic watch_core(input int cut, input int cut_sector, input int next, input int next_sector);
    watching         = 1'b0;
    cut_ping         = cut;
    cut_region       = 8 * (cut % 2) + cut_sector;
    next_ping_number = next;
    next_region      = 8 * (next % 2) + next_sector;
    held_words       = 0;
    late_words       = 0;
    wrong_words      = 0;
    stray_words      = 0;
    memory.delete();
  endtask

  // Fail a fan that has not closed within bound sdram cycles of its ping end
  task automatic watch_close(input string name, input int ping, input int bound);
    int waited = 0;
    do @(posedge core_clk); while (!(bin_ping_end && bin_desc.ping_number == 16'(ping)));
    while (closes_for(ping) == 0 && waited < bound) begin
      @(posedge sdram_clk);
      waited++;
    end
    check({name, " fan closes in time"}, closes_for(ping) != 0,
          $sformatf("%0d sdram cycles after its ping end, bound %0d", waited, bound));
  endtask

  // Run the next ping under the watchdog and check every word since the reset
  task automatic finish_core_case(input string name, input int counted_before, input int lost);
    fork
      next_ping(name, next_ping_number, next_region % 8);
      watch_close(name, next_ping_number, 2000);
    join
    watching = 1'b0;
    check({name, " cut segment ends unwritten"}, late_words == 0 && held_words <= 2,
          $sformatf("%0d words of bursts granted before the reset, %0d after", held_words, late_words));
    check({name, " words in their own fan"}, wrong_words == 0 && stray_words == 0,
          $sformatf("%0d wrong, %0d in another fan", wrong_words, stray_words));
    check_case(name, counted_before, 0, cut_ping, lost, next_ping_number);

    // Reset a stopped sdram side, so that the next case starts clean
    if (closes_for(next_ping_number) == 0) begin
      $display("%s: sdram side stopped, reset before the next case", name);
      reset_sdram(20);
      settle_after_reset();
    end
  endtask

  initial begin
    ping_flags_t none;
    bit          hit, settled;
    string       aim, after;
    int          counted, ends, dropped_ends;
    none = '0;
    bin_count = 13'd6;
    repeat (4) @(posedge core_clk);
    core_reset <= 1'b0;
    sdram_reset <= 1'b0;
    repeat (10) @(posedge core_clk);

    $display("ping 1: 256 beams, sector 3, first of sweep 4");
    // Overlap figures from fans.first_overlap_bin of the model: 64 samples
    // give none of 6 bins (6), 30 give 4, 10 give 0 and 27 give 3
    drive_ping(1, 256, 6, 3, 0, 4, none, 64);
    repeat (3000) @(posedge sdram_clk);
    check_fan("256 beams", 1, 256, 6, 3, 4, 1'b1, 4'b0000, 1'b1, 6);

    $display("ping 2: 280 beams, bins cross pages, link error flagged");
    drive_ping(2, 280, 6, 5, 1, 4, 4'b0001, 30);
    repeat (3000) @(posedge sdram_clk);
    check_fan("280 beams", 2, 280, 6, 5, 4, 1'b1, 4'b0001, 1'b1, 4);
    check("bin segments stay within a page", page_crossings == 0, $sformatf("%0d", page_crossings));

    $display("ping 3: SDRAM stalled, the FIFO fills");
    stalled = 1'b1;
    fork
      drive_ping(3, 256, 6, 6, 2, 4, none, 10);
      begin repeat (9000) @(posedge sdram_clk); stalled = 1'b0; end
    join
    repeat (4000) @(posedge sdram_clk);
    check("overflow marks the ping and counts it", overflows == 1, $sformatf("%0d counted", overflows));
    check_fan("overflowed ping", 3, 256, 6, 6, 4, 1'b0, 4'b0000, 1'b0, 0);

    $display("ping 4: the next ping is whole again");
    drive_ping(4, 256, 6, 7, 3, 4, 4'b1000, 27);
    repeat (3000) @(posedge sdram_clk);
    check_fan("ping after overflow", 4, 256, 6, 7, 4, 1'b0, 4'b1000, 1'b1, 3);
    check("merger sees claims and closes", claims == 1 && closes == 4,
          $sformatf("%0d claims, %0d closes", claims, closes));

    $display("ping 5: SDRAM domain reset in mid-ping, a ping start in the first cycle after it");
    memory.delete();
    fork
      drive_ping(5, 256, 6, 2, 0, 6, none, 64);
      begin
        repeat (400) @(posedge core_clk);
        @(posedge sdram_clk);
        sdram_reset <= 1'b1;
        repeat (20) @(posedge sdram_clk);
        sdram_reset <= 1'b0;
      end
    join
    repeat (3000) @(posedge sdram_clk);
    check("reset ping counted through ping_overflow", overflows == 2, $sformatf("%0d counted", overflows));
    check("reset ping never pushes into a held FIFO", refused_pushes == 0, $sformatf("%0d refused", refused_pushes));
    check("reset ping writes nothing", memory.size() == 0 && zero_requests == 0 && outside_writes == 0,
          $sformatf("%0d words, %0d zero-length, %0d outside the fan", memory.size(), zero_requests, outside_writes));

    // Start the next ping the cycle the FIFO takes entries again
    sdram_reset <= 1'b1;
    repeat (20) @(posedge sdram_clk);
    sdram_reset <= 1'b0;
    @(posedge core_clk);
    while (!dut.fifo_ready) @(posedge core_clk);
    drive_ping(6, 256, 6, 1, 0, 6, none, 64);
    repeat (3000) @(posedge sdram_clk);
    check_fan("ping started just after reset", 6, 256, 6, 1, 6, 1'b1, 4'b0000, 1'b1, 6);
    check("no write outside the fan after reset", zero_requests == 0 && outside_writes == 0 && refused_pushes == 0,
          $sformatf("%0d zero-length, %0d outside, %0d refused", zero_requests, outside_writes, refused_pushes));

    $display("reset a: bins of ping 101 queued behind a stall, ping 102 started");
    memory.delete();
    counted = overflows;
    ends = ends_pushed;
    fork
      begin
        drive_ping(101, 256, 6, 0, 0, 101, none, 64);
        drive_ping(102, 256, 6, 1, 0, 102, none, 64);
      end
      begin
        // Hold the port from bin 4, so two bins stay within the room
        while (!(bin_valid && bin_index == 13'd4 && bin_desc.ping_number == 16'd101)) @(posedge core_clk);
        stalled = 1'b1;
        wait_for("next ping started", 102, 0, hit);
        hit &= ends_pushed > ends && dut.ping_number == 16'd101 && dut.bins_written < dut.fan_bins
               && !dut.dropping && overflows == counted;
        aim = stage_seen();
        reset_sdram(20);
      end
    join
    settle_after_reset();
    check("reset a aimed at queued bins", hit, aim);
    next_ping("reset a", 103, 2);
    check_case("reset a", counted, 2, 101, 2, 103);

    $display("reset b: only the end entry of ping 111 queued");
    memory.delete();
    counted = overflows;
    ends = ends_pushed;
    fork
      drive_ping(111, 256, 6, 3, 0, 111, none, 64);
      begin
        wait_for("end in flight", 111, ends + 1, hit);
        aim = stage_seen();
        reset_sdram(20);
      end
    join
    settle_after_reset();
    check("reset b aimed at the end entry", hit, aim);
    next_ping("reset b", 112, 4);
    check_case("reset b", counted, 1, 111, 1, 112);

    $display("reset c1: header request of ping 121 held");
    memory.delete();
    counted = overflows;
    fork
      drive_ping(121, 256, 6, 5, 0, 121, none, 64);
      begin
        wait_for("header request", 121, 0, hit);
        stalled = 1'b1;
        repeat (20) @(posedge sdram_clk);
        #1;
        hit &= dut.state.name() == "HEADER_ASK";
        aim = stage_seen();
        reset_sdram(20);
      end
    join
    settle_after_reset();
    check("reset c1 aimed at HEADER_ASK", hit, aim);
    next_ping("reset c1", 122, 6);
    check_case("reset c1", counted, 1, 121, 1, 122);

    $display("reset c2: header of ping 131 half written");
    memory.delete();
    counted = overflows;
    fork
      drive_ping(131, 256, 6, 7, 0, 131, none, 64);
      begin
        wait_for("header word 4", 131, 0, hit);
        aim = {stage_seen(), $sformatf(", header word %0d", dut.header_word)};
        reset_sdram(20);
      end
    join
    settle_after_reset();
    check("reset c2 aimed at HEADER", hit, aim);
    next_ping("reset c2", 132, 0);
    check_case("reset c2", counted, 1, 131, 1, 132);

    // Three sdram cycles is the shortest reset that reset_sync gives
    $display("reset c3: shortest reset in the CLOSE cycle of ping 141");
    memory.delete();
    counted = overflows;
    fork
      drive_ping(141, 256, 6, 1, 0, 141, none, 64);
      begin
        wait_for("close", 141, 0, hit);
        aim = stage_seen();
        reset_sdram(3);
      end
    join
    settle_after_reset();
    check("reset c3 aimed at CLOSE", hit, aim);
    next_ping("reset c3", 142, 2);
    check_case("reset c3", counted, 1, 141, 1, 142);

    $display("reset d: pings 151 and 152 queued whole behind a stall");
    memory.delete();
    counted = overflows;
    ends = ends_pushed;
    stalled = 1'b1;
    drive_ping(151, 64, 6, 3, 0, 151, none, 64);
    drive_ping(152, 64, 6, 4, 0, 152, none, 64);
    wait_for("ends queued", 0, ends + 2, hit);
    hit &= dut.ping_number == 16'd151 && !dut.core_in_ping && overflows == counted
           && closes_for(151) + closes_for(152) == 0;
    aim = {stage_seen(), $sformatf(", %0d ends queued", ends_pushed - ends)};
    reset_sdram(20);
    settle_after_reset();
    check("reset d aimed at two queued pings", hit, aim);
    next_ping("reset d", 153, 5);
    check_case("reset d", counted, 2, 151, 2, 153);

    $display("reset e: shortest reset just after ping 161 closed");
    memory.delete();
    counted = overflows;
    fork
      drive_ping(161, 256, 6, 6, 0, 161, none, 64);
      begin
        wait_for("fan closed", 161, 0, hit);
        hit &= !dut.core_in_ping && dut.state.name() == "TAKE";
        aim = stage_seen();
        reset_sdram(3);
      end
    join
    settle_after_reset();
    check("reset e aimed just after fan_closed", hit, aim);
    check("reset e closed fan kept", closes_for(161) == 1, $sformatf("closed %0d times", closes_for(161)));
    next_ping("reset e", 162, 7);
    check_case("reset e", counted, 0, 161, 0, 162);

    $display("reset f: ping 171 dropped for room, then its end entry lost");
    memory.delete();
    counted = overflows;
    dropped_ends = dropped_ends_pushed;
    stalled = 1'b1;
    fork
      drive_ping(171, 256, 6, 0, 0, 171, none, 64);
      begin
        wait_for("dropped end queued", 0, dropped_ends + 1, hit);
        hit &= overflows == counted + 1 && closes_for(171) == 0;
        aim = {stage_seen(), $sformatf(", %0d counted", overflows - counted)};
        reset_sdram(20);
      end
    join
    settle_after_reset();
    check("reset f aimed at a dropped end entry", hit, aim);
    next_ping("reset f", 172, 1);
    check_case("reset f", counted, 1, 171, 1, 172);

    // The core reset clears COUNT_DROPPED, so only later counts matter
    $display("reset g: core reset with pings 181 and 182 queued, then an sdram reset with nothing queued");
    memory.delete();
    ends = ends_pushed;
    stalled = 1'b1;
    drive_ping(181, 64, 6, 2, 0, 181, none, 64);
    drive_ping(182, 64, 6, 3, 0, 182, none, 64);
    wait_for("ends queued", 0, ends + 2, hit);
    hit &= dut.ping_number == 16'd181 && closes_for(181) + closes_for(182) == 0;
    aim = {stage_seen(), $sformatf(", %0d ends queued", ends_pushed - ends)};
    core_reset = 1'b1;
    repeat (16) @(posedge core_clk);
    core_reset <= 1'b0;
    counted = overflows;
    stalled = 1'b0;
    repeat (1000) @(posedge sdram_clk);
    #1;
    settled = dut.fifo_ready && dut.fifo_level == 0 && dut.fifo_count == 0 && !dut.fifo_valid
              && !dut.core_in_ping && !dut.end_pending;
    after = stage_seen();
    reset_sdram(20);
    settle_after_reset();
    check("reset g aimed at queued fans", hit, aim);
    check("reset g sdram reset with nothing queued", settled, after);
    next_ping("reset g", 183, 4);
    check_case("reset g", counted, 0, 181, 2, 183);

    // A ping not loaded is counted by the beam path, so the fan writer
    // never counts it, whether its fan closes or a reset loses it
    $display("reset h: ping 191 not loaded closes, ping 193 not loaded queued behind a stall, then an sdram reset");
    begin
      ping_flags_t unloaded;
      unloaded = '0;
      unloaded.not_loaded = 1'b1;
      memory.delete();
      counted = overflows;
      drive_empty_ping(191, 3, 191, unloaded);
      repeat (3000) @(posedge sdram_clk);
      check("reset h not-loaded fan closes uncounted", overflows == counted && closes_for(191) == 1,
            $sformatf("%0d counted, closed %0d times", overflows - counted, closes_for(191)));
      ends = ends_pushed;
      stalled = 1'b1;
      drive_empty_ping(193, 4, 193, unloaded);
      wait_for("ends queued", 0, ends + 1, hit);
      hit &= closes_for(193) == 0;
      aim = {stage_seen(), $sformatf(", %0d ends queued", ends_pushed - ends)};
      reset_sdram(20);
      settle_after_reset();
      check("reset h aimed at a queued not-loaded fan", hit, aim);
      next_ping("reset h", 194, 5);
      check_case("reset h", counted, 0, 193, 1, 194);
    end

    // A core reset clears COUNT_DROPPED, so every count from its release on
    // belongs to a later ping, and no later ping is lost
    $display("core i: core reset in TAKE with words of bin 2 of ping 201 queued");
    watch_core(201, 0, 202, 1);
    fork
      drive_ping(201, 256, 6, 0, 0, 201, none, 64);
      begin
        wait_for("bin part queued", 201, 2, hit);
        aim = {stage_seen(), $sformatf(", %0d words in the head stage", dut.stage_words)};
        reset_core(16);
      end
    join
    counted = overflows;
    settle_after_reset();
    check("core i aimed at TAKE with a bin part queued", hit, aim);
    finish_core_case("core i", counted, 1);

    $display("core ii: core reset with a segment request of ping 211 held");
    watch_core(211, 2, 212, 3);
    fork
      drive_ping(211, 256, 6, 2, 0, 211, none, 64);
      begin
        while (!(bin_valid && bin_index == 13'd2 && bin_desc.ping_number == 16'd211)) @(posedge core_clk);
        stalled = 1'b1;
        wait_for("segment asked", 211, 1, hit);
        repeat (20) @(posedge sdram_clk);
        #1;
        hit &= dut.state.name() == "ASK" && req_valid;
        aim = stage_seen();
        reset_core(16);
      end
    join
    counted = overflows;
    settle_after_reset();
    check("core ii aimed at ASK", hit, aim);
    finish_core_case("core ii", counted, 1);

    $display("core iii: core reset in mid-segment of bin 2 of ping 221");
    watch_core(221, 4, 222, 5);
    fork
      drive_ping(221, 256, 6, 4, 0, 221, none, 64);
      begin
        wait_for("segment streaming", 221, 2, hit);
        aim = {stage_seen(), $sformatf(", %0d of %0d words left", dut.segment, dut.req_length)};
        reset_core(16);
      end
    join
    counted = overflows;
    settle_after_reset();
    check("core iii aimed at STREAM", hit, aim);
    finish_core_case("core iii", counted, 1);

    $display("core iv: core reset with start entries of ping 231 at the head, next ping on the first cycle after it");
    watch_core(231, 6, 232, 7);
    fork
      drive_ping(231, 256, 6, 6, 0, 231, none, 64);
      begin
        wait_for("start at head", 231, 0, hit);
        aim = {stage_seen(), $sformatf(", entry type %0d at the head, second entry %0d",
                                       dut.head_entry[34:32], dut.head_stage.second_valid)};
        reset_core(16);
      end
    join
    counted = overflows;
    @(posedge core_clk);
    while (!dut.fifo_ready) @(posedge core_clk);
    check("core iv aimed at start entries", hit, aim);
    finish_core_case("core iv", counted, 1);

    $display("core v1: core reset with the header request of ping 241 held");
    watch_core(241, 1, 242, 2);
    fork
      drive_ping(241, 256, 6, 1, 0, 241, none, 64);
      begin
        wait_for("header request", 241, 0, hit);
        stalled = 1'b1;
        repeat (20) @(posedge sdram_clk);
        #1;
        hit &= dut.state.name() == "HEADER_ASK";
        aim = stage_seen();
        reset_core(16);
      end
    join
    counted = overflows;
    settle_after_reset();
    check("core v1 aimed at HEADER_ASK", hit, aim);
    finish_core_case("core v1", counted, 0);
    check_fan("core v1 completed ping", 241, 256, 6, 1, 241, 1'b1, 4'b0000, 1'b1, 6);
    check("core v1 completed fan closed once", closes_for(241) == 1, $sformatf("closed %0d times", closes_for(241)));

    $display("core v2: core reset in the header of ping 251");
    watch_core(251, 3, 252, 4);
    fork
      drive_ping(251, 256, 6, 3, 0, 251, none, 64);
      begin
        wait_for("header word 4", 251, 0, hit);
        aim = {stage_seen(), $sformatf(", header word %0d", dut.header_word)};
        reset_core(16);
      end
    join
    counted = overflows;
    settle_after_reset();
    check("core v2 aimed at HEADER", hit, aim);
    finish_core_case("core v2", counted, 0);
    check_fan("core v2 completed ping", 251, 256, 6, 3, 251, 1'b1, 4'b0000, 1'b1, 6);
    check("core v2 completed fan closed once", closes_for(251) == 1, $sformatf("closed %0d times", closes_for(251)));

    $display("core vi: core reset while idle after ping 252");
    watch_core(252, 4, 262, 6);
    wait_for("idle", 252, 0, hit);
    aim = stage_seen();
    reset_core(16);
    counted = overflows;
    settle_after_reset();
    check("core vi aimed at an idle writer", hit, aim);
    finish_core_case("core vi", counted, 0);
    check("core vi earlier fan kept", closes_for(252) == 1, $sformatf("closed %0d times", closes_for(252)));

    check("no write outside a fan in the reset cases", zero_requests == 0 && outside_writes == 0,
          $sformatf("%0d zero-length, %0d outside, %0d refused", zero_requests, outside_writes, refused_pushes));

    // The entry loads without fifo_ready, which holds only while every bin
    // taken falls inside a ping
    check("every bin taken inside a ping", bins_outside_ping == 0, $sformatf("%0d outside", bins_outside_ping));

    // Odd beams push on accept_bin alone, so beam 0 of a bin past the fan
    // must have closed it
    check("no bin past the fan pushed", pushes_past_fan == 0, $sformatf("%0d pushed", pushes_past_fan));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
