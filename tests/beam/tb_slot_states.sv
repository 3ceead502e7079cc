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
  logic        run = 1, sequencer_pinging = 0, ping_forming = 0;
  logic        command_busy = 0, stream_done = 0, flush_done = 0, reader_down = 0;
  logic        init_valid = 0;
  logic [31:0] init_word = 0;
  logic        feed_enable = 0;

  // Outputs
  logic [15:0] slot_state, slot_error, slot_select_status;
  logic [3:0]  slot_write_allowed;
  logic        slot_select_done, slot_select_refused;
  logic        command_valid, fifo_flush, init_ready;
  logic [3:0]  command_word;
  logic        spare_loaded, batch_push, flush;
  logic [8:0]  spare_beams;
  logic [1:0]  spare_slot;
  logic [31:0] spare_table_id;
  logic [15:0] batch_records;
  load_write_t load_write;
  logic        aperture_load_valid;
  logic        run_hold;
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

  // Select answers against the slot states. Every select must be answered
  // once, and the answer must agree with the rules of the interface applied
  // to the states that the decision was taken from, which are the states of
  // the cycle before the answer, since the answer is registered with them
  int select_slots [$];
  int select_cycles [$];
  int cycle = 0, longest_answer = 0;
  int answered = 0, accepted = 0, refused = 0, answer_errors = 0, unanswered_wait = 0;
  int issued = 0;
  int covered [0:9];
  string case_names [0:9] = '{"an empty slot", "a checking slot", "a committed slot",
                              "a committed slot with another pending", "a rejected slot",
                              "a pending slot", "a loading slot", "the active slot while another loads",
                              "the active slot with another pending", "the active slot alone"};
  logic [15:0] states_before;
  bit          refused_last;

  function automatic int state_of(input logic [15:0] states, input int slot);
    return int'(states[4 * slot +: 4]);
  endfunction

  task automatic select_rule(input logic [15:0] prior, input int slot,
                             output bit refuse, output logic [15:0] after);
    bit loading = 1'b0, pending = 1'b0;
    int chosen = state_of(prior, slot);
    for (int other = 0; other < 4; other++) begin
      if (state_of(prior, other) == L) loading = 1'b1;
      if (state_of(prior, other) == P) pending = 1'b1;
    end
    case (chosen)
      E: covered[0]++;
      K: covered[1]++;
      C: covered[pending ? 3 : 2]++;
      R: covered[4]++;
      P: covered[5]++;
      L: covered[6]++;
      A: covered[loading ? 7 : pending ? 8 : 9]++;
      default: ;
    endcase
    after  = prior;
    refuse = 1'b1;
    if (chosen == C) begin
      refuse = 1'b0;
      for (int other = 0; other < 4; other++)
        if (state_of(prior, other) == P) after[4 * other +: 4] = 4'(C);
      after[4 * slot +: 4] = 4'(P);
    end else if (chosen == P || chosen == L) begin
      refuse = 1'b0;
    end else if (chosen == A && !loading) begin
      refuse = 1'b0;
      for (int other = 0; other < 4; other++)
        if (state_of(prior, other) == P) after[4 * other +: 4] = 4'(C);
    end
  endtask

  always @(posedge clk) begin
    states_before <= slot_state;
    cycle++;
    if (reset) begin
      select_slots.delete();
      select_cycles.delete();
    end else begin
      if (slot_select_valid) begin
        select_slots.push_back(int'(slot_select));
        select_cycles.push_back(cycle);
        issued++;
      end
      if (select_slots.size() > 0 && !slot_select_done) unanswered_wait++;
      else                                             unanswered_wait = 0;
      if (unanswered_wait > 8) begin
        answer_errors++;
        $display("FAIL select of slot %0d unanswered after 8 cycles", select_slots[0]);
        void'(select_slots.pop_front());
        void'(select_cycles.pop_front());
        unanswered_wait = 0;
      end
      if (slot_select_done) begin
        bit          refuse;
        logic [15:0] after;
        answered++;
        if (select_slots.size() == 0) begin
          answer_errors++;
          $display("FAIL select answer without a select");
        end else begin
          automatic int slot = select_slots.pop_front();
          automatic int latency = cycle - select_cycles.pop_front();
          if (latency > longest_answer) longest_answer = latency;
          select_rule(states_before, slot, refuse, after);
          if (slot_select_refused) refused++;
          else                     accepted++;
          refused_last = slot_select_refused;
          if (slot_select_refused != refuse || slot_state != after) begin
            answer_errors++;
            $display("FAIL select of slot %0d from states %h answered %s with states %h, rule gives %s and %h",
                     slot, states_before, slot_select_refused ? "refused" : "accepted", slot_state,
                     refuse ? "refused" : "accepted", after);
          end
        end
      end
    end
  end

  // Decoded and one-hot copies inside the stream control against the
  // encoded registers that they stand for, and a loading slot that is not
  // the spare slot
  int copy_errors = 0;

  always @(posedge clk) begin
    if (!reset) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (dut.active_hot[slot] != (dut.active_valid && dut.active_slot == 2'(slot))
            || dut.pending_hot[slot] != (dut.pending_valid && dut.pending_slot == 2'(slot))
            || dut.spare_hot[slot] != (dut.spare_slot == 2'(slot))
            || dut.swap_allowed != ((dut.active_hot & dut.spare_hot) == 4'd0)
            || dut.is_checking_any != (dut.is_checking != 4'd0)
            || (dut.is_loading[slot] && !dut.spare_hot[slot])
            || dut.is_committed[slot] != (dut.state[slot] == SLOT_COMMITTED)
            || dut.is_pending[slot] != (dut.state[slot] == SLOT_PENDING)
            || dut.is_loading[slot] != (dut.state[slot] == SLOT_LOADING)
            || dut.is_active[slot] != (dut.state[slot] == SLOT_ACTIVE)
            || dut.is_checking[slot] != (dut.state[slot] == SLOT_CHECKING)
            || dut.is_writable[slot] != (dut.state[slot] inside {SLOT_EMPTY, SLOT_COMMITTED, SLOT_REJECTED})
            || dut.is_rejected[slot] != (dut.state[slot] == SLOT_REJECTED))
          copy_errors++;
      end
    end
  end

  // Full slot rules against the reduced decision terms of the stream
  // control, in every cycle with a waiting request. The assumed states must
  // equal the registered ones whenever no decision is being applied.
  int rule_cycles = 0, rule_errors = 0, assumed_errors = 0;

  always @(negedge clk) begin
    if (!reset && !dut.proposal_valid
        && (dut.assumed_committed != dut.is_committed || dut.assumed_pending != dut.is_pending
            || dut.assumed_loading != dut.is_loading || dut.assumed_active != dut.is_active
            || dut.assumed_checking != dut.is_checking || dut.assumed_writable != dut.is_writable
            || dut.assumed_rejected != dut.is_rejected || dut.assumed_checking_any != dut.is_checking_any
            || dut.assumed_pending_valid != dut.pending_valid || dut.assumed_pending_hot != dut.pending_hot
            || (dut.pending_valid && dut.assumed_pending_slot != dut.pending_slot)))
      assumed_errors++;
  end

  always @(negedge clk) begin
    logic       committed, active, cancel, moves;
    logic [3:0] returns, selects, writes, commits, checks, others;
    logic [3:0] rule_committed, rule_pending, rule_loading, rule_active;
    logic [3:0] rule_checking, rule_writable, rule_rejected, rule_error, rule_hot;
    logic       rule_valid;
    if (!reset && {dut.select_wait, dut.write_wait, dut.commit_wait, dut.check_wait} != '0) begin
      rule_cycles++;
      committed = (dut.select_wait & dut.assumed_committed) != '0;
      active    = (dut.select_wait & dut.assumed_active) != '0;
      cancel    = active && dut.assumed_pending_valid && dut.assumed_loading == '0;
      moves     = committed || cancel;
      for (int slot = 0; slot < 4; slot++) begin
        returns[slot] = moves && dut.assumed_pending_hot[slot];
        selects[slot] = committed && dut.select_wait[slot];
        writes[slot]  = dut.write_wait[slot] && dut.assumed_writable[slot];
        commits[slot] = dut.commit_wait[slot] && dut.assumed_writable[slot] && !dut.assumed_checking_any;
        checks[slot]  = dut.check_wait[slot] && dut.assumed_checking[slot];
        others[slot]  = checks[slot] || commits[slot] || writes[slot];
        rule_error[slot]     = checks[slot] && !dut.check_pass_wait;
        rule_committed[slot] = checks[slot] ? dut.check_pass_wait
                               : !others[slot] && !selects[slot] && (returns[slot] || dut.assumed_committed[slot]);
        rule_pending[slot]   = !others[slot] && (selects[slot] || (!returns[slot] && dut.assumed_pending[slot]));
        rule_loading[slot]   = !others[slot] && !selects[slot] && !returns[slot] && dut.assumed_loading[slot];
        rule_active[slot]    = !others[slot] && !selects[slot] && !returns[slot] && dut.assumed_active[slot];
        rule_checking[slot]  = !checks[slot] && (commits[slot] || (!writes[slot] && !selects[slot]
                                                                  && !returns[slot] && dut.assumed_checking[slot]));
        rule_rejected[slot]  = checks[slot] ? !dut.check_pass_wait
                               : !others[slot] && !selects[slot] && !returns[slot] && dut.assumed_rejected[slot];
        rule_writable[slot]  = checks[slot] || (!commits[slot] && (writes[slot]
                               || (!selects[slot] && (returns[slot] || dut.assumed_writable[slot]))));
      end
      rule_valid = committed ? 1'b1 : cancel ? 1'b0 : dut.assumed_pending_valid;
      rule_hot   = committed ? dut.select_wait : cancel ? 4'd0 : dut.assumed_pending_hot;
      if (rule_committed != dut.decided_committed || rule_pending != dut.decided_pending
          || rule_loading != dut.decided_loading || rule_active != dut.decided_active
          || rule_checking != dut.decided_checking || rule_writable != dut.decided_writable
          || rule_rejected != dut.decided_rejected || rule_error != dut.decided_error
          || (rule_checking != '0) != dut.decided_checking_any
          || rule_valid != dut.decided_pending_valid || rule_hot != dut.decided_pending_hot) begin
        rule_errors++;
        if (rule_errors <= 5)
          $display("  cycle %0d: decision differs from the full rules on states %h", cycle, slot_state);
      end
    end
  end

  // Select and expect its answer
  task automatic wait_answer(input int count);
    wait (answered > count);
    @(posedge clk);
  endtask

  task automatic select_expect(input int slot, input bit refuse, input string message);
    int    count = answered;
    string answer;
    pulse_select(slot);
    wait_answer(count);
    answer = refuse ? "refused" : "accepted";
    check(refused_last == refuse, $sformatf("%s is %s", message, answer));
  endtask

  int same_cycle = 0;

  int decided_with_load = 0, held = 0;

  always @(posedge clk) if (dut.load_go && dut.select_hit != 0) same_cycle++;
  always @(posedge clk) if (dut.deciding && (dut.load_take || dut.swap_take || dut.abandon_take)) decided_with_load++;
  always @(posedge clk) if (dut.request_hold) held++;

  // Flushes and loads seen at the reader port, and any hold raised while
  // pinging runs with the link up
  int flushes = 0, loads = 0, last_load_slot = -1, running_holds = 0;
  logic run_hold_q = 1'b0;

  always @(posedge clk) begin
    run_hold_q <= run_hold;
    if (command_valid && command_word[3:2] == COMMAND_FLUSH) flushes++;
    if (command_valid && command_word[3:2] == COMMAND_LOAD_INIT) begin
      loads++;
      last_load_slot = int'(command_word[1:0]);
    end
    if (!reset && run_hold && !run_hold_q && run && !link_lost) running_holds++;
  end

  // Wait for a flush or a load, or give up after a number of cycles
  task automatic wait_flushes(input int count, input int limit, output int waited);
    waited = 0;
    while (flushes < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_loads(input int count, input int limit);
    int waited = 0;
    while (loads < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  initial begin
    int count;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    wait (dut.stream_state == 3);
    @(posedge clk);
    $display("stream control idle after its start-up flush");

    // Host write and select of one slot in one cycle, which the request
    // checks must stop within a few cycles
    if ($test$plusargs("same_slot")) begin
      pulse_commit(2);
      pulse_check(2, 1'b1);
      expect_states("slot committed ahead of its write and select", E, E, C, E);
      slot_write_valid  <= 1'b1;
      slot_write        <= 2'd2;
      slot_select_valid <= 1'b1;
      slot_select       <= 2'd2;
      @(posedge clk);
      slot_write_valid  <= 1'b0;
      slot_select_valid <= 1'b0;
      repeat (10) @(posedge clk);
      check(1'b0, "write and select of slot 2 in one cycle ran 10 cycles past the request checks");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Commits, one check at a time
    pulse_commit(0);
    expect_states("commit of an empty slot starts its check", K, E, E, E);
    select_expect(0, 1'b1, "select of a checking slot");
    pulse_commit(1);
    expect_states("commit while another check runs is refused", K, E, E, E);
    pulse_check(0, 1'b1);
    pulse_commit(1);
    pulse_check(1, 1'b0);
    expect_states("checks end committed and rejected", C, R, E, E);
    check(slot_error[7:4] == 4'd3, "rejection reason kept");
    select_expect(1, 1'b1, "select of a rejected slot");
    pulse_commit(1);
    pulse_check(1, 1'b1);
    pulse_commit(2);
    pulse_check(2, 1'b1);
    expect_states("three slots committed", C, C, C, E);

    // Selections around a load
    select_expect(0, 1'b0, "select of a committed slot");
    expect_states("selected slot starts loading", L, C, C, E);
    select_expect(0, 1'b0, "select of the loading slot");
    expect_states("select of the loading slot changes nothing", L, C, C, E);
    select_expect(1, 1'b0, "select of a committed slot while another loads");
    expect_states("select while loading makes another slot pending", L, P, C, E);
    select_expect(1, 1'b0, "select of the pending slot");
    expect_states("select of the pending slot changes nothing", L, P, C, E);
    select_expect(2, 1'b0, "select of a committed slot while another is pending");
    expect_states("newer select replaces the pending slot", L, C, P, E);
    select_expect(3, 1'b1, "select of an empty slot");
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
    select_expect(0, 1'b0, "select of the active slot with another pending");
    expect_states("select of the active slot cancels the pending one", A, C, C, E);
    select_expect(0, 1'b0, "select of the active slot alone");
    expect_states("select of the active slot alone changes nothing", A, C, C, E);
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
    select_expect(1, 1'b0, "select of a committed slot while another loads");
    select_expect(0, 1'b1, "select of the active slot while another loads");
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

    // Select of the active slot in the cycle of the load start, which loads
    // the pending slot first
    count = answered;
    slot_select_valid <= 1'b1;
    slot_select       <= 2'd1;
    stream_done       <= 1'b1;
    @(posedge clk);
    slot_select_valid <= 1'b0;
    stream_done       <= 1'b0;
    wait_answer(count);
    check(refused_last, "select of the active slot at a load start is refused");
    expect_states("select of the active slot at a load start leaves the load going", L, A, C, E);
    check(same_cycle == 2, $sformatf("active select met the load start in one cycle (%0d)", same_cycle));

    // Select of the loading slot decided just after it becomes active, so
    // it is answered as a select of the active slot and cancels the pending one
    finish_load();
    select_expect(2, 1'b0, "select of a committed slot while the spare bank is loaded");
    expect_states("committed slot pending behind the loaded one", L, A, P, E);
    count = answered;
    slot_select_valid <= 1'b1;
    slot_select       <= 2'd0;
    @(posedge clk);
    slot_select_valid <= 1'b0;
    @(posedge clk);
    boundary_swap     <= 1'b1;
    @(posedge clk);
    boundary_swap     <= 1'b0;
    running_bank      <= ~running_bank;
    wait_answer(count);
    check(!refused_last, "select of a slot turning active is accepted");
    expect_states("select of a slot turning active cancels the pending one", A, C, C, E);
    check(held == 2, $sformatf("request held over the second boundary (%0d)", held));

    // Boundary in the cycle in which a decision is applied. The select of
    // the loading slot is formed again on the states that the boundary
    // leaves, so it is taken as a select of the active slot
    pulse_select(1);
    expect_states("committed slot pending behind the active one", A, P, C, E);
    pulse_stream_done();
    expect_states("pending slot loads after the stream ends", A, L, C, E);
    finish_load();
    select_expect(2, 1'b0, "select of a committed slot while the spare bank is loaded");
    expect_states("committed slot pending behind the loaded one", A, L, P, E);
    count = answered;
    slot_select_valid <= 1'b1;
    slot_select       <= 2'd1;
    @(posedge clk);
    slot_select_valid <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    boundary_swap     <= 1'b1;
    @(posedge clk);
    boundary_swap     <= 1'b0;
    running_bank      <= ~running_bank;
    wait_answer(count);
    check(!refused_last, "select of a slot turning active in the applying cycle is accepted");
    expect_states("select formed again after the boundary cancels the pending one", C, A, C, E);
    check(held == 3, $sformatf("request held over the boundary in the applying cycle (%0d)", held));

    // Write of a committed slot ahead of its select
    pulse_write(2);
    select_expect(2, 1'b1, "select right after a write of its slot");
    expect_states("select after a write of its slot finds it empty", C, A, E, E);

    check(decided_with_load == 0,
          $sformatf("no request decided with a boundary or load event (%0d)", decided_with_load));
    check(running_holds == 0,
          $sformatf("no run hold raised while pinging with the link up (%0d)", running_holds));

    // Select while stopped, with the spare bank loaded from the active slot
    // and its stream running
    pulse_commit(2);
    pulse_check(2, 1'b1);
    pulse_stream_done();
    finish_load();
    expect_states("spare bank reloaded from the active slot", C, A, C, E);
    check(!run_hold, "no run hold while pinging");
    run <= 1'b0;
    repeat (20) @(posedge clk);
    count = flushes;
    pulse_select(0);
    expect_states("select while stopped leaves the slot pending", P, A, C, E);
    repeat (3) @(posedge clk);
    check(run_hold, "select while stopped holds the run");
    repeat (900) @(posedge clk);
    check(flushes == count, "no restart flush before the settling wait");
    begin
      int waited;
      wait_flushes(count + 1, 400, waited);
      check(flushes == count + 1 && waited < 200,
            $sformatf("restart flush after the settling wait (%0d cycles after 900)", waited));
    end
    count = loads;
    wait_loads(count + 1, 300);
    check(loads == count + 1 && last_load_slot == 0, $sformatf("restart load from slot %0d", last_load_slot));
    expect_states("restart load takes the pending slot", L, A, C, E);
    check(run_hold, "run held while the restart load runs");

    // SDRAM reset during the restart load
    reader_down <= 1'b1;
    repeat (4) @(posedge clk);
    reader_down <= 1'b0;
    repeat (20) @(posedge clk);
    expect_states("reader reset returns the loading slot to pending", P, A, C, E);
    check(run_hold, "run still held after the reader reset");
    count = loads;
    wait_loads(count + 1, 300);
    check(loads == count + 1 && last_load_slot == 0, "pending slot loads again after the reader reset");
    finish_load();
    check(spare_slot == 2'd0 && spare_loaded, "spare bank holds the selected slot");
    repeat (3) @(posedge clk);
    check(!run_hold, "run released once the spare bank holds the selected slot");
    run <= 1'b1;
    pulse_swap();
    expect_states("first ping after the restart takes the selected slot", A, C, C, E);

    // Select while stopped waits for the last ping to end in the
    // sequencer and in the expander
    pulse_stream_done();
    finish_load();
    run               <= 1'b0;
    sequencer_pinging <= 1'b1;
    ping_forming      <= 1'b1;
    count = flushes;
    pulse_select(1);
    repeat (2000) @(posedge clk);
    check(flushes == count && run_hold, "no restart flush while the sequencer still pings");
    sequencer_pinging <= 1'b0;
    repeat (300) @(posedge clk);
    check(flushes == count, "no restart flush while the expander forms a ping");
    ping_forming <= 1'b0;
    begin
      int waited;
      wait_flushes(count + 1, 100, waited);
      check(flushes == count + 1, $sformatf("restart flush once the ping has ended (%0d cycles)", waited));
    end
    count = loads;
    wait_loads(count + 1, 300);
    expect_states("restart load of the second selection", A, L, C, E);

    // Second select during the restart load, and RUN set and cleared again
    count = loads;
    run <= 1'b1;
    pulse_select(2);
    repeat (5) @(posedge clk);
    run <= 1'b0;
    wait_loads(count + 1, 300);
    check(loads == count + 1 && last_load_slot == 2, "second select restarts the load from its slot");
    expect_states("earlier selection returns to committed", A, C, L, E);
    run <= 1'b1;
    repeat (50) @(posedge clk);
    check(run_hold, "run held until the second selection has loaded");
    finish_load();
    repeat (3) @(posedge clk);
    check(!run_hold && spare_slot == 2'd2, "run released with the second selection in the spare bank");
    pulse_swap();
    expect_states("first ping after the restart takes the second selection", C, C, A, E);

    // Select during a link outage after the loss has reloaded the active slot
    pulse_stream_done();
    finish_load();
    link_lost <= 1'b1;
    repeat (100) @(posedge clk);
    count = loads;
    finish_load();
    check(last_load_slot == 2, "link loss reloads the active slot");
    count = loads;
    pulse_select(0);
    expect_states("select during the outage leaves the slot pending", P, C, A, E);
    repeat (3) @(posedge clk);
    check(run_hold, "select during the outage holds the run");
    wait_loads(count + 1, 1500);
    check(loads == count + 1 && last_load_slot == 0, "restart load during the outage takes the pending slot");
    link_lost <= 1'b0;
    finish_load();
    repeat (3) @(posedge clk);
    check(!run_hold, "run released after the outage once the selection has loaded");
    pulse_swap();
    expect_states("first ping after the outage takes the selection", A, C, C, E);

    // Core reset alone, with a command in the first cycle after it
    reset <= 1'b1;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    slot_commit_valid <= 1'b1;
    slot_commit       <= 2'd3;
    @(posedge clk);
    slot_commit_valid <= 1'b0;
    expect_states("reset empties every slot and takes a commit in its first cycle", E, E, E, K);

    check(copy_errors == 0, $sformatf("decoded slot copies equal their registers in every cycle (%0d differ)", copy_errors));
    check(assumed_errors == 0,
          $sformatf("assumed states equal the registered ones outside an applying cycle (%0d differ)", assumed_errors));
    check(rule_cycles > 0 && rule_errors == 0,
          $sformatf("decision equals the full slot rules in every cycle with a request (%0d of %0d differ)",
                    rule_errors, rule_cycles));

    // Answers over the whole run
    check(answer_errors == 0, $sformatf("every select answer agrees with the slot rules (%0d differ)", answer_errors));
    check(answered == issued, $sformatf("every select answered once (%0d selects, %0d answers)", issued, answered));
    for (int index = 0; index < 10; index++)
      check(covered[index] > 0, $sformatf("select of %s answered (%0d)", case_names[index], covered[index]));
    check(longest_answer <= 6, $sformatf("every select answered within 6 cycles (longest %0d)", longest_answer));
    $display("selects: %0d accepted, %0d refused", accepted, refused);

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
