// Table checker testbench on the SDRAM model
`timescale 1ns/1ps
module tb_table_checker;
  import sdram_pkg::*;

  logic core_clk = 1'b0, sdram_clk = 1'b0;
  logic core_reset = 1'b1, sdram_reset = 1'b1;
  always #4.167 core_clk = ~core_clk;
  always #5.0   sdram_clk = ~sdram_clk;

  int passed = 0, failed = 0;
  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++; else failed++;
    $display("check %-48s %s  %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  // Client ports, only the checker asks
  logic [CLIENTS-1:0]       req_valid, req_ready, req_write, wr_valid, wr_ready, rd_valid;
  logic [CLIENTS-1:0][23:0] req_address;
  logic [CLIENTS-1:0][8:0]  req_length;
  logic [CLIENTS-1:0][31:0] wr_data;
  logic [CLIENTS-1:0][3:0]  wr_mask;
  logic [31:0]              rd_data;
  logic                     memory_ready;

  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      if (k != CLIENT_CHECKER) begin
        req_valid[k] = 1'b0; req_write[k] = 1'b0; req_address[k] = '0; req_length[k] = '0;
        wr_valid[k] = 1'b0; wr_data[k] = '0; wr_mask[k] = '0;
      end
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

  // Results as they arrive
  int          results = 0;
  logic [1:0]  result_slot [$];
  logic [3:0]  result_reason [$];
  logic        result_pass [$];

  always @(posedge core_clk) begin
    if (check_done_valid) begin
      results++;
      result_slot.push_back(check_slot);
      result_reason.push_back(check_reason);
      result_pass.push_back(check_pass);
    end
  end

  // A read word outside an open request would mean a lost count
  int words_read = 0;
  always @(posedge sdram_clk) if (rd_valid[CLIENT_CHECKER]) words_read++;

  // A used counter read must never meet a write of the same word, because
  // the counter RAMs are built without a bypass for it
  localparam int COUNTER_BANKS = (sonar_pkg::MAX_BEAMS * 16 + 511) / 512;
  int counter_reads = 0, collisions = 0;

  always @(posedge sdram_clk) if (dut.update_valid) counter_reads++;

  for (genvar b = 0; b < COUNTER_BANKS; b++) begin : collision_watch
    always @(posedge sdram_clk) begin
      if (dut.update_valid && dut.update_address[12:9] == 4'(b) && dut.counter_banks[b].write_enable
          && dut.counter_banks[b].write_address == dut.update_address[8:0])
        collisions++;
    end
  end

  // Case list written by make_checker_cases.py
  typedef struct {
    int          slot;
    int          length;
    logic [31:0] crc;
    int          reason;
    int          words;
    logic [31:0] table_id;
    int          beams;
    string       file;
    string       name;
  } case_t;

  case_t       cases [$];
  logic [31:0] committed_id [4] = '{default: '0};
  logic [31:0] image [0:262143];
  bit          reason_seen [8];

  task automatic load_image(input case_t entry);
    string path;
    path = {case_folder, "/", entry.file};
    $readmemh(path, image, 0, entry.words - 1);
    for (int w = 0; w < entry.words; w++)
      memory.poke(24'(entry.slot * 32'h40000 + w), image[w]);
  endtask

  task automatic commit(input case_t entry);
    @(posedge core_clk);
    slot_commit_valid <= 1'b1;
    slot_commit       <= 2'(entry.slot);
    commit_length     <= 32'(entry.length);
    commit_crc        <= entry.crc;
    @(posedge core_clk);
    slot_commit_valid <= 1'b0;
  endtask

  task automatic wait_results(input int count, input int limit);
    int cycles = 0;
    while (results < count && cycles < limit) begin
      @(posedge sdram_clk);
      cycles++;
    end
  endtask

  task automatic judge(input case_t entry, input int index);
    logic [1:0] got_slot;
    logic [3:0] got_reason;
    logic       got_pass;
    bit         figures;
    if (result_slot.size() == 0) begin
      check(entry.name, 1'b0, "no result");
      return;
    end
    got_slot   = result_slot.pop_front();
    got_reason = result_reason.pop_front();
    got_pass   = result_pass.pop_front();
    figures = entry.reason != 0 ||
              (table_id[entry.slot] == entry.table_id && int'(table_beams[entry.slot]) == entry.beams);
    if (int'(got_reason) == entry.reason && got_slot == 2'(entry.slot) && got_pass == (entry.reason == 0))
      reason_seen[entry.reason] = 1'b1;
    if (got_pass) committed_id[got_slot] = entry.table_id;
    check($sformatf("%0d %s", index, entry.name),
          int'(got_reason) == entry.reason && got_slot == 2'(entry.slot) &&
          got_pass == (entry.reason == 0) && figures,
          $sformatf("slot %0d reason %0d, expected %0d, table 0x%08x", got_slot, got_reason,
                    entry.reason, table_id[entry.slot]));
  endtask

  string case_folder;

  initial begin
    int     file, count;
    case_t  entry;
    int     started, at_reset;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "build/fan2/checker";
    file = $fopen({case_folder, "/cases.txt"}, "r");
    check("case list opens", file != 0, {case_folder, "/cases.txt"});
    if (file == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %h %d %d %h %d %s %s\n", entry.slot, entry.length, entry.crc,
                      entry.reason, entry.words, entry.table_id, entry.beams, entry.file, entry.name);
      if (count == 9) cases.push_back(entry);
    end
    $fclose(file);
    check("case list reads whole", cases.size() >= 20, $sformatf("%0d cases", cases.size()));

    // Commit during power-up: the result must wait for the memory
    repeat (4) @(posedge sdram_clk);
    core_reset  <= 1'b0;
    sdram_reset <= 1'b0;
    load_image(cases[0]);
    repeat (20) @(posedge core_clk);
    commit(cases[0]);
    wait_results(1, 4000000);
    check("power-up ends before the first read", memory_ready || results == 0,
          $sformatf("%0d results", results));
    judge(cases[0], 0);

    // Every case in turn
    for (int i = 1; i < cases.size(); i++) begin
      $display("case %0d: %s, %0d bytes", i, cases[i].name, cases[i].length);
      load_image(cases[i]);
      started = results;
      commit(cases[i]);
      wait_results(started + 1, 4000000);
      judge(cases[i], i);
    end
    for (int r = 1; r <= 7; r++)
      check($sformatf("reason %0d seen", r), reason_seen[r], "");

    // Two commits back to back are checked one after the other
    $display("two commits in consecutive cycles");
    load_image(cases[4]);
    load_image(cases[6]);
    started = results;
    fork
      commit(cases[4]);
      begin @(posedge core_clk); @(posedge core_clk); commit(cases[6]); end
    join
    wait_results(started + 2, 4000000);
    check("both results arrive", results == started + 2, $sformatf("%0d results", results - started));
    judge(cases[4], 4);
    judge(cases[6], 6);

    // An sdram reset in mid-check sends the commit again
    $display("sdram reset in mid-check");
    load_image(cases[21]);
    started = results;
    at_reset = words_read;
    commit(cases[21]);
    while (words_read < at_reset + 20000) @(posedge sdram_clk);
    #1 sdram_reset = 1'b1;
    repeat (40) @(posedge sdram_clk);
    check("no result while in reset", results == started, "");
    #1 sdram_reset = 1'b0;
    wait_results(started + 1, 4000000);
    judge(cases[21], 21);
    check("table identifiers kept over the reset",
          table_id[0] == committed_id[0] && table_id[1] == committed_id[1] &&
          table_id[2] == committed_id[2] && table_id[3] == committed_id[3],
          $sformatf("0x%08x 0x%08x 0x%08x 0x%08x", table_id[0], table_id[1], table_id[2], table_id[3]));

    // A commit in the first cycle after the reset ends
    $display("commit in the first cycle after a core reset");
    load_image(cases[1]);
    started = results;
    @(posedge core_clk);
    #1 core_reset = 1'b1;
    repeat (5) @(posedge core_clk);
    #1 core_reset = 1'b0;
    slot_commit_valid = 1'b1;
    slot_commit       = 2'(cases[1].slot);
    commit_length     = 32'(cases[1].length);
    commit_crc        = cases[1].crc;
    @(posedge core_clk);
    #1 slot_commit_valid = 1'b0;
    wait_results(started + 1, 4000000);
    judge(cases[1], 1);

    check("SDRAM command timing", memory.timing_errors() == 0,
          $sformatf("%0d model errors", memory.timing_errors()));
    check("no result left over", result_slot.size() == 0, $sformatf("%0d", result_slot.size()));
    check("no counter read meets a write of its word", counter_reads > 0 && collisions == 0,
          $sformatf("%0d reads, %0d collisions", counter_reads, collisions));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
