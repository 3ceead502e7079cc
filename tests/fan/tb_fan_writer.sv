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

  always @(posedge sdram_clk) begin
    if (req_valid && req_ready) begin
      beats_left   = int'(req_length);
      beat_address = req_address;
      if (req_address[8:0] + req_length > 10'd512) page_crossings++;
      if (!req_write || req_length == 0) page_crossings++;
      if (req_length == 0) zero_requests++;
      if (!(req_address >= FAN_BASE_WORD && req_address + req_length <= FAN_BASE_WORD + 16 * FAN_STRIDE_WORD)
          && !(req_address >= FAN_HEADER_BASE_WORD && req_address + req_length <= FAN_HEADER_BASE_WORD + 128))
        outside_writes++;
    end else if (wr_valid && wr_ready) begin
      memory[beat_address] = wr_data;
      beat_address++;
      beats_left--;
    end
    if (buffer_claim) claims++;
    if (fan_closed) closes++;
  end

  always @(posedge core_clk) begin
    if (ping_overflow) overflows++;
    if (dut.push && !dut.fifo_ready) refused_pushes++;
    if (dut.bin_taken && !dut.core_in_ping) bins_outside_ping++;
    if (dut.data_push && dut.bin_index >= dut.held_bins) pushes_past_fan++;
  end

  function automatic logic [15:0] value_of(input int ping, input int beam, input int index);
    return 16'((ping * 7919 + beam * 131 + index * 17) & 16'hFFFF);
  endfunction

  // Drive one ping: beams every four cycles, bins of all beams in turn
  task automatic drive_ping(input int ping, input int beams, input int fan_bins, input int sector,
                            input int position, input int sweep, input ping_flags_t flags,
                            input int samples);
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
    for (int k = 0; k < fan_bins + 2; k++) begin
      for (int b = 0; b < beams; b++) begin
        bin_valid <= 1'b1;
        bin_beam  <= BEAM_BITS'(b);
        bin_index <= 13'(k);
        bin_value <= value_of(ping, b, k);
        @(posedge core_clk);
        bin_valid <= 1'b0;
        repeat (3) @(posedge core_clk);
      end
    end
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

  initial begin
    ping_flags_t none;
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
