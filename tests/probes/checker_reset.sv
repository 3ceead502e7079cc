// Table checker core reset probe
`timescale 1ns/1ps
module probe_checker_reset;
  import sdram_pkg::*;

  logic core_clk = 1'b0, sdram_clk = 1'b0;
  logic core_reset = 1'b1, sdram_reset = 1'b1;
  always #4.167 core_clk  = ~core_clk;
  always #5.0   sdram_clk = ~sdram_clk;

  logic [CLIENTS-1:0]       req_valid, req_ready, req_write, wr_valid, wr_ready, rd_valid;
  logic [CLIENTS-1:0][23:0] req_address;
  logic [CLIENTS-1:0][8:0]  req_length;
  logic [CLIENTS-1:0][31:0] wr_data;
  logic [CLIENTS-1:0][3:0]  wr_mask;
  logic [31:0]              rd_data;
  logic                     memory_ready;

  // Hold the other clients idle
  for (genvar k = 0; k < CLIENTS; k++) begin : idle_clients
    if (k != CLIENT_CHECKER) begin : idle
      assign req_valid[k]   = 1'b0;
      assign req_write[k]   = 1'b0;
      assign req_address[k] = '0;
      assign req_length[k]  = '0;
      assign wr_valid[k]    = 1'b0;
      assign wr_data[k]     = '0;
      assign wr_mask[k]     = '0;
    end
  end

  memory_system memory (
    .clk(sdram_clk), .reset(sdram_reset), .memory_ready,
    .req_valid, .req_ready, .req_write, .req_address, .req_length,
    .wr_valid, .wr_ready, .wr_data, .wr_mask, .rd_valid, .rd_data
  );

  logic             slot_commit_valid = 1'b0;
  logic [1:0]       slot_commit = '0;
  logic [31:0]      commit_length = '0, commit_crc = '0;
  logic             check_done_valid, check_pass;
  logic [1:0]       check_slot;
  logic [3:0]       check_reason;
  logic [3:0][31:0] table_id;
  logic [3:0][8:0]  table_beams;

  table_checker dut (
    .core_clk, .core_reset, .slot_commit_valid, .slot_commit, .commit_length, .commit_crc,
    .check_done_valid, .check_slot, .check_pass, .check_reason,
    .sdram_clk, .sdram_reset,
    .req_valid(req_valid[CLIENT_CHECKER]), .req_ready(req_ready[CLIENT_CHECKER]),
    .req_write(req_write[CLIENT_CHECKER]), .req_address(req_address[CLIENT_CHECKER]),
    .req_length(req_length[CLIENT_CHECKER]), .wr_valid(wr_valid[CLIENT_CHECKER]),
    .wr_ready(wr_ready[CLIENT_CHECKER]), .wr_data(wr_data[CLIENT_CHECKER]),
    .wr_mask(wr_mask[CLIENT_CHECKER]), .rd_valid(rd_valid[CLIENT_CHECKER]), .rd_data,
    .table_id, .table_beams
  );

  localparam int WORDS = 8192;
  localparam logic [3:0] REASON_CRC    = 4'd1;
  localparam logic [3:0] REASON_HEADER = 4'd2;

  // Follow the results and the reports of the sdram side
  bit          after_reset = 1'b0;
  int          results = 0, reports_before = 0, own_reports = 0;
  logic [1:0]  result_slot;
  logic [3:0]  result_reason;
  bit          commit_met_check = 1'b0;

  always @(posedge core_clk) begin
    if (check_done_valid) begin
      $display("%t core takes a result: slot %0d pass %0b reason %0d", $time, check_slot, check_pass, check_reason);
      if (after_reset) begin
        if (results == 0) begin
          result_slot   = check_slot;
          result_reason = check_reason;
        end
        results++;
      end
    end
  end

  always @(posedge sdram_clk) begin
    if (dut.result_send) begin
      $display("%t sdram side reports: slot %0d reason %0d", $time, dut.result_out[5:4], dut.result_out[3:0]);
      if (!after_reset) reports_before++;
      else if (dut.result_out[5:4] == 2'd0 && dut.result_out[3:0] == REASON_HEADER) own_reports++;
    end
    if (after_reset && dut.held_valid && dut.state.name() != "IDLE") commit_met_check = 1'b1;
  end

  // Form the CRC-32 of the image
  // The bytes go in the order of the image, low byte of each word first.
  function automatic logic [31:0] crc_of(input int words, input logic [31:0] seed);
    logic [31:0] crc, word;
    crc  = '1;
    word = seed;
    for (int w = 0; w < words; w++) begin
      for (int b = 0; b < 32; b++) crc = (crc >> 1) ^ ((crc[0] ^ word[b]) ? 32'hEDB8_8320 : 32'h0);
      word = word * 32'd1664525 + 32'd1013904223;
    end
    return ~crc;
  endfunction

  task automatic commit(input logic [31:0] crc, input int bytes);
    @(negedge core_clk);
    slot_commit_valid = 1'b1;
    slot_commit       = 2'd0;
    commit_length     = 32'(bytes);
    commit_crc        = crc;
    @(negedge core_clk);
    slot_commit_valid = 1'b0;
  endtask

  // Stop a run that hangs
  initial begin
    #2ms;
    check_pkg::check(1'b0, "run_finished", "time-out at 2 ms");
    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    $fatal(1, "checker_reset: time-out");
  end

  int reset_delay = 3000;

  initial begin
    logic [31:0] word, right_crc;
    string       state_at_reset, cut_note;

    void'($value$plusargs("reset_delay=%d", reset_delay));
    repeat (10) @(posedge sdram_clk);
    core_reset  = 1'b0;
    sdram_reset = 1'b0;
    wait (memory_ready);
    $display("%t memory ready", $time);

    // Fill slot 0 with an image that is not a table
    // Its right CRC therefore fails the header check, reason 2.
    word = 32'h1234_5678;
    for (int w = 0; w < WORDS; w++) begin
      memory.poke(sonar_pkg::SLOT_BASE_WORD + 24'(w), word);
      word = word * 32'd1664525 + 32'd1013904223;
    end
    right_crc = crc_of(WORDS, 32'h1234_5678);

    // Cut a check of a wrong CRC with a core reset
    $display("%t commit slot 0 with a wrong CRC", $time);
    commit(~right_crc, 4 * WORDS);
    repeat (reset_delay) @(posedge sdram_clk);
    @(negedge core_clk);
    state_at_reset = dut.state.name();
    $display("%t core reset, sdram side in %0s", $time, state_at_reset);
    core_reset = 1'b1;
    after_reset = 1'b1;
    repeat (20) @(negedge core_clk);
    core_reset = 1'b0;
    repeat (50) @(negedge core_clk);

    // Commit slot 0 again with the right CRC, as after a core reset
    $display("%t commit slot 0 with the right CRC", $time);
    commit(right_crc, 4 * WORDS);
    repeat (60000) @(posedge sdram_clk);

    check_pkg::check(state_at_reset != "IDLE" && state_at_reset != "REPORT" && reports_before == 0,
                     "core_reset_during_check",
                     $sformatf("sdram side in %0s at the reset, %0d results reported before it", state_at_reset,
                               reports_before));
    check_pkg::check(commit_met_check, "second_commit_meets_cut_check",
                     commit_met_check ? "the commit waited behind the cut check"
                                      : "the cut check had ended when the commit arrived");
    check_pkg::check(own_reports > 0, "second_image_fails_header",
                     $sformatf("%0d reports of slot 0 reason 2 from the sdram side", own_reports));

    // Slot states return to EMPTY in a core reset (specification, "What a
    // reset of one domain does"), so a commit after it must be answered by
    // the check of its own image (interface specification, "Loader checks")
    check_pkg::check(results == 1, "one_result_after_reset", $sformatf("%0d results taken", results));
    cut_note = result_reason == REASON_CRC ? ", the CRC result of the cut check" : "";
    check_pkg::check(results > 0 && result_slot == 2'd0 && result_reason == REASON_HEADER,
                     "commit_answered_by_own_check",
                     results == 0 ? "no result"
                                  : {$sformatf("slot %0d reason %0d", result_slot, result_reason), cut_note});

    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    if (check_pkg::failed != 0) $fatal(1, "checker_reset: %0d checks failed", check_pkg::failed);
    $finish;
  end

endmodule
