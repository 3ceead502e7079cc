// Slot state testbench
`timescale 1ns/1ps
module tb_slot_states;
  import sonar_pkg::*;
  import beam_pkg::*;

  logic clk = 1'b0, reset = 1'b1;
  always #4 clk = ~clk;

  // Stimulus
  logic        slot_write_valid = 0, slot_select_valid = 0, slot_commit_valid = 0, check_done_valid = 0;
  logic [1:0]  slot_write = 0, slot_select = 0, slot_commit = 0, check_slot = 0;
  logic        check_pass = 0;
  logic [3:0]  check_reason = 0;
  logic        boundary_swap = 0, boundary_drop = 0, link_lost = 0, running_bank = 0;
  logic        command_busy = 0, stream_done = 0, flush_done = 0, reader_down = 0;
  logic        init_valid = 0;
  logic [31:0] init_word = 0;
  logic        feed_enable = 0;

  // Outputs
  logic [15:0] slot_state, slot_error, slot_select_status;
  logic [3:0]  slot_write_allowed;
  logic        command_valid, fifo_flush, init_ready;
  logic [3:0]  command_word;
  logic        spare_loaded, batch_push, flush;
  logic [8:0]  spare_beams;
  logic [1:0]  spare_slot;
  logic [31:0] spare_table_id;
  logic [15:0] batch_records;
  load_write_t load_write;
  logic        aperture_load_valid;
  logic [8:0]  aperture_load_beam;
  logic [5:0]  aperture_load_value;

  beam_stream_control dut (.*);

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // Reader model: flush answered after a few cycles, initial block words
  // while the feed is enabled, header giving 256 beams and 100 records
  int init_index = 0;

  always @(posedge clk) begin
    flush_done <= 1'b0;
    if (command_valid && command_word[3:2] == COMMAND_FLUSH) begin
      repeat (6) @(posedge clk);
      flush_done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (command_valid && command_word[3:2] == COMMAND_LOAD_INIT) init_index <= 0;
    else if (init_valid && init_ready) init_index <= init_index + 1;
  end

  always_comb begin
    init_valid = feed_enable;
    case (init_index)
      1:       init_word = 32'd256;
      2:       init_word = 32'd100;
      default: init_word = 32'd0;
    endcase
  end

  // Slot states as a string for messages
  function automatic string states();
    return $sformatf("%0d %0d %0d %0d", slot_state[3:0], slot_state[7:4], slot_state[11:8], slot_state[15:12]);
  endfunction

  task automatic expect_states(input string message, input int s0, input int s1, input int s2, input int s3);
    repeat (3) @(posedge clk);
    check(slot_state == {4'(s3), 4'(s2), 4'(s1), 4'(s0)},
          $sformatf("%s (slots %s, expected %0d %0d %0d %0d)", message, states(), s0, s1, s2, s3));
  endtask

  task automatic pulse_select(input int slot);
    slot_select_valid <= 1'b1;
    slot_select       <= 2'(slot);
    @(posedge clk);
    slot_select_valid <= 1'b0;
  endtask

  task automatic pulse_write(input int slot);
    slot_write_valid <= 1'b1;
    slot_write       <= 2'(slot);
    @(posedge clk);
    slot_write_valid <= 1'b0;
  endtask

  task automatic pulse_commit(input int slot);
    slot_commit_valid <= 1'b1;
    slot_commit       <= 2'(slot);
    @(posedge clk);
    slot_commit_valid <= 1'b0;
  endtask

  task automatic pulse_check(input int slot, input bit pass);
    check_done_valid <= 1'b1;
    check_slot       <= 2'(slot);
    check_pass       <= pass;
    check_reason     <= pass ? 4'd0 : 4'd3;
    @(posedge clk);
    check_done_valid <= 1'b0;
  endtask

  task automatic pulse_swap();
    boundary_swap <= 1'b1;
    @(posedge clk);
    boundary_swap <= 1'b0;
    running_bank  <= ~running_bank;
  endtask

  task automatic pulse_stream_done();
    stream_done <= 1'b1;
    @(posedge clk);
    stream_done <= 1'b0;
  endtask

  // Let the load of the spare bank finish and its stream start
  task automatic finish_load();
    feed_enable <= 1'b1;
    wait (spare_loaded);
    @(posedge clk);
    @(posedge clk);
    feed_enable <= 1'b0;
  endtask

  localparam int E = 0, K = 1, C = 2, R = 3, P = 4, L = 5, A = 6;

  int same_cycle = 0;

  int decided_with_load = 0, held = 0;

  always @(posedge clk) if (dut.load_go && dut.select_hit != 0) same_cycle++;
  always @(posedge clk) if (dut.deciding && (dut.load_take || dut.swap_take || dut.abandon_take)) decided_with_load++;
  always @(posedge clk) if (dut.request_hold) held++;

  initial begin
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    wait (dut.stream_state == 3);
    @(posedge clk);
    $display("stream control idle after its start-up flush");

    // Commits, one check at a time
    pulse_commit(0);
    expect_states("commit of an empty slot starts its check", K, E, E, E);
    pulse_commit(1);
    expect_states("commit while another check runs is refused", K, E, E, E);
    pulse_check(0, 1'b1);
    pulse_commit(1);
    pulse_check(1, 1'b0);
    expect_states("checks end committed and rejected", C, R, E, E);
    check(slot_error[7:4] == 4'd3, "rejection reason kept");
    pulse_commit(1);
    pulse_check(1, 1'b1);
    pulse_commit(2);
    pulse_check(2, 1'b1);
    expect_states("three slots committed", C, C, C, E);

    // Selections around a load
    pulse_select(0);
    expect_states("selected slot starts loading", L, C, C, E);
    pulse_select(0);
    expect_states("select of the loading slot changes nothing", L, C, C, E);
    pulse_select(1);
    expect_states("select while loading makes another slot pending", L, P, C, E);
    pulse_select(1);
    expect_states("select of the pending slot changes nothing", L, P, C, E);
    pulse_select(2);
    expect_states("newer select replaces the pending slot", L, C, P, E);
    pulse_select(3);
    expect_states("select of an empty slot is refused", L, C, P, E);
    pulse_write(0);
    pulse_commit(0);
    expect_states("write and commit of a loading slot are refused", L, C, P, E);

    finish_load();
    pulse_swap();
    expect_states("loaded slot becomes active at the boundary", A, C, P, E);
    pulse_write(0);
    expect_states("write of the active slot is refused", A, C, P, E);

    // Select of the active slot
    pulse_select(0);
    expect_states("select of the active slot cancels the pending one", A, C, C, E);
    pulse_stream_done();
    expect_states("reload of the active slot keeps the states", A, C, C, E);
    pulse_select(1);
    expect_states("select during a reload of the active slot waits", A, P, C, E);
    pulse_select(0);
    expect_states("select of the active slot during its reload cancels", A, C, C, E);
    finish_load();
    pulse_swap();
    pulse_select(2);
    pulse_stream_done();
    expect_states("pending slot loads after the stream ends", A, C, L, E);
    pulse_select(1);
    pulse_select(0);
    expect_states("select of the active slot while another loads is refused", A, P, L, E);
    finish_load();
    pulse_swap();
    expect_states("replaced slot returns to committed", C, P, A, E);

    // Select in the same cycle as the start of a load
    slot_select_valid <= 1'b1;
    slot_select       <= 2'd0;
    stream_done       <= 1'b1;
    @(posedge clk);
    slot_select_valid <= 1'b0;
    stream_done       <= 1'b0;
    expect_states("select in the cycle of a load start waits for the next ping", P, L, A, E);
    check(same_cycle == 1, $sformatf("select met the load start in one cycle (%0d)", same_cycle));

    // Lost link abandons the load, behind the newer selection
    link_lost <= 1'b1;
    repeat (40) @(posedge clk);
    expect_states("abandoned load returns to committed behind a pending slot", P, C, A, E);
    link_lost <= 1'b0;
    repeat (200) @(posedge clk);
    expect_states("pending slot loads after the restart", L, C, A, E);
    finish_load();
    pulse_swap();
    expect_states("pending slot active after the restart", A, C, C, E);

    // Select one cycle ahead of a load start, decided before the load
    slot_select_valid <= 1'b1;
    slot_select       <= 2'd1;
    @(posedge clk);
    slot_select_valid <= 1'b0;
    stream_done       <= 1'b1;
    @(posedge clk);
    stream_done       <= 1'b0;
    expect_states("select one cycle ahead of a load start loads at once", A, L, C, E);
    finish_load();

    // Boundary in the cycle in which a select is decided
    slot_select_valid <= 1'b1;
    slot_select       <= 2'd0;
    @(posedge clk);
    slot_select_valid <= 1'b0;
    @(posedge clk);
    boundary_swap     <= 1'b1;
    @(posedge clk);
    boundary_swap     <= 1'b0;
    running_bank      <= ~running_bank;
    expect_states("select meeting the boundary is taken after it", P, A, C, E);
    check(held == 1, $sformatf("request held over the boundary once (%0d)", held));
    check(decided_with_load == 0,
          $sformatf("no request decided with a boundary or load event (%0d)", decided_with_load));

    // Core reset alone, with a command in the first cycle after it
    reset <= 1'b1;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    slot_commit_valid <= 1'b1;
    slot_commit       <= 2'd3;
    @(posedge clk);
    slot_commit_valid <= 1'b0;
    expect_states("reset empties every slot and takes a commit in its first cycle", E, E, E, K);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "slot state checks failed");
    $finish;
  end

  initial begin
    #5ms;
    check(1'b0, "run finished before the time limit");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "time limit");
  end

endmodule
