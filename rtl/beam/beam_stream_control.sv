// Slot states, stream control and initial block loader
module beam_stream_control
  import sonar_pkg::*;
  import beam_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Slot control from the host port and the table checker
  input  logic               slot_write_valid,
  input  logic [1:0]         slot_write,
  input  logic               slot_select_valid,
  input  logic [1:0]         slot_select,
  input  logic               slot_commit_valid,
  input  logic [1:0]         slot_commit,
  input  logic               check_done_valid,
  input  logic [1:0]         check_slot,
  input  logic               check_pass,
  input  logic [3:0]         check_reason,
  output logic [15:0]        slot_state,
  output logic [15:0]        slot_error,
  output logic [15:0]        slot_select_status,
  output logic [3:0]         slot_write_allowed,
  output logic               slot_select_done,
  output logic               slot_select_refused,

  // Ping boundary and link
  input  logic               boundary_swap,
  input  logic               boundary_drop,
  input  logic               link_lost,
  input  logic               running_bank,

  // Pinging held and the run to the ping sequencer
  input  logic               run,
  input  logic               sequencer_pinging,
  input  logic               ping_forming,
  output logic               run_hold,

  // Reader commands and status
  output logic               command_valid,
  output logic [3:0]         command_word,
  input  logic               command_busy,
  input  logic               stream_done,
  input  logic               flush_done,
  input  logic               reader_down,
  output logic               fifo_flush,

  // Initial block words
  input  logic               init_valid,
  input  logic [31:0]        init_word,
  output logic               init_ready,

  // Spare bank and records for the expander
  output logic               spare_loaded,
  output logic [8:0]         spare_beams,
  output logic [1:0]         spare_slot,
  output logic [31:0]        spare_table_id,
  output logic               batch_push,
  output logic [15:0]        batch_records,
  output logic               flush,

  // Spare bank writes
  output load_write_t        load_write,
  output logic               aperture_load_valid,
  output logic [8:0]         aperture_load_beam,
  output logic [5:0]         aperture_load_value
);

  // Register the slot requests before the state machine, decoded to one
  // bit per slot so that no state is picked by a slot number
  logic [3:0] select_hit, write_hit, commit_hit, check_hit;
  logic       request_arrived;
  logic       check_pass_q;
  logic [3:0] check_reason_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_hit      <= '0;
      write_hit       <= '0;
      commit_hit      <= '0;
      check_hit       <= '0;
      request_arrived <= 1'b0;
    end else begin
      request_arrived <= slot_select_valid || slot_write_valid || slot_commit_valid || check_done_valid;
      for (int slot = 0; slot < 4; slot++) begin
        select_hit[slot] <= slot_select_valid && slot_select == 2'(slot);
        write_hit[slot]  <= slot_write_valid && slot_write == 2'(slot);
        commit_hit[slot] <= slot_commit_valid && slot_commit == 2'(slot);
        check_hit[slot]  <= check_done_valid && check_slot == 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    check_pass_q   <= check_pass;
    check_reason_q <= check_reason;
  end

  // Requests wait until a decision takes them. Each decision is formed
  // from registers in one cycle and applied in the next. It takes every
  // waiting request and is formed on the slot states that the decision
  // applied in the same cycle leaves, so requests in consecutive cycles are
  // still decided one per cycle and in order. A boundary or an abandoned
  // load in the forming or the applying cycle returns the requests to the
  // wait, and the decision is formed again on the states that it leaves.
  // Each kind of request comes from one source that never issues two
  // within three cycles, so a returned request is never merged into an
  // equal one.
  logic [3:0] select_wait, write_wait, commit_wait, check_wait;
  logic [3:0] select_wait_next, write_wait_next, commit_wait_next, check_wait_next;
  logic [3:0] select_taken, write_taken, commit_taken, check_taken;
  logic       check_pass_wait;
  logic [3:0] check_reason_wait;
  logic       request_event, request_waiting, request_hold, deciding;
  logic       load_abandon;

  logic       proposal_valid;

  assign request_event = boundary_swap || load_abandon;
  assign request_hold  = request_waiting && request_event;
  assign deciding      = proposal_valid && !request_event;

  always_comb begin
    select_wait_next = select_hit;
    write_wait_next  = write_hit;
    commit_wait_next = commit_hit;
    check_wait_next  = check_hit;
    if (request_event) begin
      select_wait_next = select_wait | select_taken | select_hit;
      write_wait_next  = write_wait | write_taken | write_hit;
      commit_wait_next = commit_wait | commit_taken | commit_hit;
      check_wait_next  = check_wait | check_taken | check_hit;
    end
  end

  // Keep the any-request flag in a register of its own, formed from the
  // next waits, to keep a wide OR off the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      select_wait     <= '0;
      write_wait      <= '0;
      commit_wait     <= '0;
      check_wait      <= '0;
      select_taken    <= '0;
      write_taken     <= '0;
      commit_taken    <= '0;
      check_taken     <= '0;
      request_waiting <= 1'b0;
    end else begin
      select_wait     <= select_wait_next;
      write_wait      <= write_wait_next;
      commit_wait     <= commit_wait_next;
      check_wait      <= check_wait_next;
      select_taken    <= request_event ? '0 : select_wait;
      write_taken     <= request_event ? '0 : write_wait;
      commit_taken    <= request_event ? '0 : commit_wait;
      check_taken     <= request_event ? '0 : check_wait;
      request_waiting <= {select_wait_next, write_wait_next, commit_wait_next, check_wait_next} != '0
                         || (!request_event && {select_wait, write_wait, commit_wait, check_wait} != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) proposal_valid <= 1'b0;
    else       proposal_valid <= !request_event && {select_wait, write_wait, commit_wait, check_wait} != '0;
  end

  // Keep the result of a check until its decision is applied
  always_ff @(posedge clk) begin
    if (check_hit != '0 && check_wait == '0 && (check_taken == '0 || deciding)) begin
      check_pass_wait   <= check_pass_q;
      check_reason_wait <= check_reason_q;
    end
  end

  // Slot state machine
  slot_state_t state [0:3];
  logic [3:0]  error [0:3];
  logic        active_valid, pending_valid;
  logic [1:0]  active_slot, pending_slot;
  logic [3:0]  active_hot, pending_hot, spare_hot;
  logic        load_start;
  logic        load_go;
  logic        loading_valid;

  // Keep one-hot copies of the slot registers and decoded copies of the
  // slot states in registers beside their encoded form, each written with
  // it, so that no decision starts with a compare
  logic [3:0] is_committed, is_pending, is_loading, is_active, is_checking, is_writable, is_rejected;
  logic       is_checking_any;

  // Boundary, load start and abandoned load, decided from registers
  logic       swap_take, load_take, abandon_take;
  logic       stage_pending_valid;

  // Decoded flags of one slot state
  typedef struct packed {
    logic committed, pending, loading, active, checking, writable, rejected;
  } slot_flags_t;

  slot_flags_t [3:0] stage_flags;
  slot_state_t stage_state [0:3];

  function automatic slot_flags_t flags_of(input slot_state_t kind);
    slot_flags_t flags;
    flags.committed = kind == SLOT_COMMITTED;
    flags.pending   = kind == SLOT_PENDING;
    flags.loading   = kind == SLOT_LOADING;
    flags.active    = kind == SLOT_ACTIVE;
    flags.checking  = kind == SLOT_CHECKING;
    flags.writable  = kind == SLOT_EMPTY || kind == SLOT_COMMITTED || kind == SLOT_REJECTED;
    flags.rejected  = kind == SLOT_REJECTED;
    return flags;
  endfunction

  // Keep the test of the spare slot against the active one in a register,
  // formed from the next values of both, so that a boundary meets one gate
  logic       swap_allowed;
  logic [3:0] active_hot_next, spare_hot_next;

  assign active_hot_next = swap_take ? spare_hot : active_hot;
  assign spare_hot_next  = load_go ? (pending_valid ? pending_hot : active_hot) : spare_hot;

  always_ff @(posedge clk) begin
    if (reset) swap_allowed <= 1'b1;
    else       swap_allowed <= (active_hot_next & spare_hot_next) == '0;
  end

  assign swap_take    = boundary_swap && swap_allowed;
  // A loading slot is always the spare slot, because no load starts while
  // the spare bank holds one, so an abandoned load takes any loading slot
  assign abandon_take = load_abandon && !boundary_swap && loading_valid;

  // Apply the events to the encoded states and, apart, to the decoded
  // flags of each slot, which equal the decode of its encoded state, so
  // that no flag waits for a decode
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      stage_state[slot] = state[slot];
      stage_flags[slot] = {is_committed[slot], is_pending[slot], is_loading[slot], is_active[slot],
                           is_checking[slot], is_writable[slot], is_rejected[slot]};
      if (swap_take && active_hot[slot]) begin
        stage_state[slot] = SLOT_COMMITTED;
        stage_flags[slot] = flags_of(SLOT_COMMITTED);
      end
      if (swap_take && spare_hot[slot]) begin
        stage_state[slot] = SLOT_ACTIVE;
        stage_flags[slot] = flags_of(SLOT_ACTIVE);
      end
      if (load_take && pending_hot[slot]) begin
        stage_state[slot] = SLOT_LOADING;
        stage_flags[slot] = flags_of(SLOT_LOADING);
      end
      if (abandon_take && spare_hot[slot] && pending_valid) begin
        stage_state[slot] = SLOT_COMMITTED;
        stage_flags[slot] = flags_of(SLOT_COMMITTED);
      end else if (abandon_take && spare_hot[slot]) begin
        stage_state[slot] = SLOT_PENDING;
        stage_flags[slot] = flags_of(SLOT_PENDING);
      end
    end
    stage_pending_valid = pending_valid && !load_take;
    if (abandon_take && !pending_valid) begin
      stage_pending_valid = 1'b1;
    end
  end

  // Slot states that the decision being applied leaves, as decoded flags in
  // registers of their own. The decision formed in a cycle sets them, and a
  // boundary or a load start sets them to the states that it leaves, so the
  // next decision starts at flip-flops and not at a multiplexer between the
  // applied and the registered states.
  logic [3:0]  assumed_committed, assumed_pending, assumed_loading;
  logic [3:0]  assumed_active, assumed_checking, assumed_writable, assumed_rejected;
  logic        assumed_checking_any;
  logic        assumed_pending_valid;
  logic [1:0]  assumed_pending_slot;
  logic [3:0]  assumed_pending_hot;

  // Host selection. A pending or loading slot stays as it is, and the
  // active slot cancels a pending selection unless another slot is loading
  logic loading_any, select_committed, select_active, select_cancel, select_moves;

  assign loading_any      = assumed_loading != '0;
  assign select_committed = (select_wait & assumed_committed) != '0;
  assign select_active    = (select_wait & assumed_active) != '0;
  assign select_cancel    = select_active && assumed_pending_valid && !loading_any;
  assign select_moves     = select_committed || select_cancel;

  // Answer each select with the decision that the slot states took. The
  // answer is registered, so it comes with the states that it produced
  logic select_decided, select_accepted;

  assign select_decided  = select_wait != '0;
  assign select_accepted = select_committed
                           || (select_wait & (assumed_pending | assumed_loading)) != '0
                           || (select_active && !loading_any);

  // Encode the selected slot
  logic [1:0] select_slot_code;

  always_comb begin
    select_slot_code = '0;
    for (int slot = 0; slot < 4; slot++)
      if (select_wait[slot]) select_slot_code = 2'(slot);
  end

  // Form the decision on the waiting requests as decoded flags. A check
  // result takes a checking slot, a commit or a write takes an idle slot,
  // and a select takes a committed slot and moves the pending one. A later
  // request in that list takes the slot ahead of an earlier one.
  //
  // The terms are reduced with the invariants of the slot registers, so
  // that no flag waits for more than the select outcome. The flags of a
  // slot exclude each other, the pending registers name the one PENDING
  // slot, the checking flag is the OR of the CHECKING flags, and each kind
  // of request names one slot at most. A loading or active slot is then
  // never taken by a decision. tests/beam/slot_rules.py holds the reduced
  // terms against the full rules on every legal state.
  logic [3:0]  commit_takes, idle_kept, returned, checked;
  logic [3:0]  decided_error;
  logic [3:0]  decided_committed, decided_pending, decided_loading;
  logic [3:0]  decided_active, decided_checking, decided_writable, decided_rejected;
  logic        decided_checking_any;
  logic        decided_pending_valid;
  logic [1:0]  decided_pending_slot;
  logic [3:0]  decided_pending_hot;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      commit_takes[slot] = commit_wait[slot] && !assumed_checking_any;
      idle_kept[slot]    = !write_wait[slot] && !commit_takes[slot];
      returned[slot]     = select_moves && assumed_pending_hot[slot];
      checked[slot]      = check_wait[slot] && assumed_checking[slot];

      decided_error[slot]     = checked[slot] && !check_pass_wait;
      decided_committed[slot] = (checked[slot] && check_pass_wait)
                                || (assumed_committed[slot] && idle_kept[slot] && !select_wait[slot])
                                || returned[slot];
      decided_pending[slot]   = (assumed_pending[slot] && !select_moves)
                                || (assumed_committed[slot] && idle_kept[slot] && select_wait[slot]);
      decided_loading[slot]   = assumed_loading[slot];
      decided_active[slot]    = assumed_active[slot];
      decided_checking[slot]  = (assumed_checking[slot] && !check_wait[slot])
                                || (assumed_writable[slot] && commit_takes[slot]);
      decided_rejected[slot]  = (checked[slot] && !check_pass_wait)
                                || (assumed_rejected[slot] && idle_kept[slot]);
      decided_writable[slot]  = checked[slot]
                                || (assumed_writable[slot] && !commit_takes[slot]
                                    && (write_wait[slot] || !(select_wait[slot] && assumed_committed[slot])))
                                || returned[slot];
    end

    decided_checking_any = (assumed_checking & ~check_wait) != '0
                           || (!assumed_checking_any && (assumed_writable & commit_wait) != '0);

    decided_pending_valid = assumed_pending_valid;
    decided_pending_slot  = assumed_pending_slot;
    decided_pending_hot   = assumed_pending_hot;
    if (select_committed) begin
      decided_pending_valid = 1'b1;
      decided_pending_slot  = select_slot_code;
      decided_pending_hot   = 4'd1 << select_slot_code;
    end else if (select_cancel) begin
      decided_pending_valid = 1'b0;
      decided_pending_hot   = '0;
    end
  end

  // Register the parts of the decision that the slot flags do not carry
  logic [3:0]  proposed_error;
  logic [3:0]  proposed_reason;
  logic        proposed_select_decided, proposed_select_accepted;

  always_ff @(posedge clk) begin
    proposed_error           <= decided_error;
    proposed_reason          <= check_reason_wait;
    proposed_select_decided  <= select_decided;
    proposed_select_accepted <= select_accepted;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_select_done    <= 1'b0;
      slot_select_refused <= 1'b0;
    end else begin
      slot_select_done    <= deciding && proposed_select_decided;
      slot_select_refused <= deciding && proposed_select_decided && !proposed_select_accepted;
    end
  end

  // Take the assumed states from the decision, or from a boundary or a load
  // start. A load starts only with no request waiting, so it never meets a
  // decision, and a boundary returns the decision's requests to the wait.
  logic stage_take;

  assign stage_take = request_event || load_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      assumed_committed     <= '0;
      assumed_pending       <= '0;
      assumed_loading       <= '0;
      assumed_active        <= '0;
      assumed_checking      <= '0;
      assumed_writable      <= '1;
      assumed_rejected      <= '0;
      assumed_checking_any  <= 1'b0;
      assumed_pending_valid <= 1'b0;
      assumed_pending_slot  <= '0;
      assumed_pending_hot   <= '0;
    end else if (stage_take) begin
      for (int slot = 0; slot < 4; slot++) begin
        assumed_committed[slot] <= stage_flags[slot].committed;
        assumed_pending[slot]   <= stage_flags[slot].pending;
        assumed_loading[slot]   <= stage_flags[slot].loading;
        assumed_active[slot]    <= stage_flags[slot].active;
        assumed_checking[slot]  <= stage_flags[slot].checking;
        assumed_writable[slot]  <= stage_flags[slot].writable;
        assumed_rejected[slot]  <= stage_flags[slot].rejected;
      end
      assumed_checking_any  <= is_checking_any;
      assumed_pending_valid <= stage_pending_valid;
      if (abandon_take && !pending_valid) begin
        assumed_pending_slot <= spare_slot;
        assumed_pending_hot  <= spare_hot;
      end else begin
        assumed_pending_slot <= pending_slot;
        assumed_pending_hot  <= stage_pending_valid ? pending_hot : '0;
      end
    end else begin
      assumed_committed     <= decided_committed;
      assumed_pending       <= decided_pending;
      assumed_loading       <= decided_loading;
      assumed_active        <= decided_active;
      assumed_checking      <= decided_checking;
      assumed_writable      <= decided_writable;
      assumed_rejected      <= decided_rejected;
      assumed_checking_any  <= decided_checking_any;
      assumed_pending_valid <= decided_pending_valid;
      assumed_pending_slot  <= decided_pending_slot;
      assumed_pending_hot   <= decided_pending_hot;
    end
  end

  always_ff @(posedge clk) begin : slots
    if (reset) begin
      for (int slot = 0; slot < 4; slot++) begin
        state[slot] <= SLOT_EMPTY;
        error[slot] <= '0;
      end
      active_valid  <= 1'b0;
      pending_valid <= 1'b0;
      active_slot   <= '0;
      pending_slot  <= '0;
      active_hot    <= '0;
      pending_hot   <= '0;
      is_committed  <= '0;
      is_pending    <= '0;
      is_loading    <= '0;
      is_active     <= '0;
      is_checking   <= '0;
      is_writable   <= '1;
      is_rejected   <= '0;
      is_checking_any <= 1'b0;
    end else begin
      // Apply the boundary and load events, or a host decision, never both.
      // The assumed flags hold the decision in its applying cycle. They
      // exclude each other, so each bit of the encoded state is the OR of
      // the flags of the states that set it.
      for (int slot = 0; slot < 4; slot++) begin
        if (deciding) begin
          state[slot]        <= slot_state_t'({1'b0,
                                               assumed_pending[slot] || assumed_loading[slot] || assumed_active[slot],
                                               assumed_committed[slot] || assumed_rejected[slot] || assumed_active[slot],
                                               assumed_checking[slot] || assumed_rejected[slot] || assumed_loading[slot]});
          is_committed[slot] <= assumed_committed[slot];
          is_pending[slot]   <= assumed_pending[slot];
          is_loading[slot]   <= assumed_loading[slot];
          is_active[slot]    <= assumed_active[slot];
          is_checking[slot]  <= assumed_checking[slot];
          is_writable[slot]  <= assumed_writable[slot];
          is_rejected[slot]  <= assumed_rejected[slot];
          if (proposed_error[slot]) error[slot] <= proposed_reason;
        end else begin
          state[slot]        <= stage_state[slot];
          is_committed[slot] <= stage_flags[slot].committed;
          is_pending[slot]   <= stage_flags[slot].pending;
          is_loading[slot]   <= stage_flags[slot].loading;
          is_active[slot]    <= stage_flags[slot].active;
          is_checking[slot]  <= stage_flags[slot].checking;
          is_writable[slot]  <= stage_flags[slot].writable;
          is_rejected[slot]  <= stage_flags[slot].rejected;
        end
      end

      // Boundaries and loads never take a checking slot
      if (deciding) is_checking_any <= assumed_checking_any;

      if (swap_take) begin
        active_valid <= 1'b1;
        active_slot  <= spare_slot;
        active_hot   <= spare_hot;
      end

      if (deciding) begin
        pending_valid <= assumed_pending_valid;
        pending_slot  <= assumed_pending_slot;
        pending_hot   <= assumed_pending_hot;
      end else begin
        pending_valid <= stage_pending_valid;
        if (abandon_take && !pending_valid) pending_slot <= spare_slot;
        if (!stage_pending_valid)               pending_hot <= '0;
        else if (abandon_take && !pending_valid) pending_hot <= spare_hot;
      end
    end
  end

  // Keep the any-loading flag in a register of its own, formed from the
  // next loading flags, since it starts the abandoned load
  always_ff @(posedge clk) begin
    if (reset)         loading_valid <= 1'b0;
    else if (deciding) loading_valid <= assumed_loading != '0;
    else               loading_valid <= {stage_flags[0].loading, stage_flags[1].loading,
                                         stage_flags[2].loading, stage_flags[3].loading} != '0;
  end

  assign slot_write_allowed = is_writable;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_state[4 * slot +: 4] = state[slot];
      slot_error[4 * slot +: 4] = error[slot];
    end
    slot_select_status = {3'd0, pending_valid || loading_valid, 2'd0,
                          pending_valid ? pending_slot : spare_slot,
                          3'd0, active_valid, 2'd0, active_slot};
  end

  // Stream control
  typedef enum logic [2:0] {
    STREAM_RECOVER,
    STREAM_FLUSH_WAIT,
    STREAM_SETTLE,
    STREAM_IDLE,
    STREAM_LOAD,
    STREAM_START,
    STREAM_RUN
  } stream_state_t;

  stream_state_t stream_state;

  // Keep the load state in a flag of its own, so that the loader's enables
  // meet no state decode
  logic stream_loading;
  logic [5:0]    settle_count;
  logic          link_lost_q;
  logic          stream_restart;
  logic          load_finished;
  logic          load_allowed;

  logic          select_restart;

  assign stream_restart = reader_down || boundary_drop || (link_lost && !link_lost_q) || select_restart;

  // Decide a load from registers only, one cycle behind the reader's busy
  // flag. In the idle state only the load itself can make the reader busy
  // or the spare bank loaded, so the late view never starts a second load.
  // The flag takes the idle state from the next state, so that the load
  // start meets no state decode on its way to the slot events. No load
  // starts while a host request waits, to keep it out of the deciding cycle.
  assign load_go   = load_allowed && !request_waiting && (pending_valid || active_valid);
  assign load_take = load_allowed && !request_waiting && pending_valid;

  always_ff @(posedge clk) begin : stream
    stream_state_t state_next;
    if (reset) begin
      stream_state  <= STREAM_RECOVER;
      stream_loading <= 1'b0;
      load_allowed  <= 1'b0;
      settle_count  <= '0;
      link_lost_q   <= 1'b0;
      command_valid <= 1'b0;
      command_word  <= '0;
      fifo_flush    <= 1'b0;
      flush         <= 1'b0;
      spare_loaded  <= 1'b0;
      spare_slot    <= '0;
      spare_hot     <= 4'b0001;
      batch_push    <= 1'b0;
      load_start    <= 1'b0;
      load_abandon  <= 1'b0;
    end else begin
      link_lost_q   <= link_lost;
      command_valid <= 1'b0;
      batch_push    <= 1'b0;
      flush         <= 1'b0;
      load_start    <= 1'b0;
      load_abandon  <= 1'b0;
      if (boundary_swap) spare_loaded <= 1'b0;

      state_next = stream_state;
      case (stream_state)
        STREAM_RECOVER: begin
          if (!command_busy && !reader_down && !command_valid) begin
            command_valid <= 1'b1;
            command_word  <= {COMMAND_FLUSH, 2'd0};
            state_next    = STREAM_FLUSH_WAIT;
          end
        end
        STREAM_FLUSH_WAIT: begin
          if (flush_done) begin
            fifo_flush   <= 1'b1;
            flush        <= 1'b1;
            spare_loaded <= 1'b0;
            load_abandon <= 1'b1;
            settle_count <= '0;
            state_next   = STREAM_SETTLE;
          end
        end
        STREAM_SETTLE: begin
          settle_count <= settle_count + 6'd1;
          if (settle_count == 6'd15) fifo_flush <= 1'b0;
          if (settle_count == 6'd63) state_next = STREAM_IDLE;
        end
        STREAM_IDLE: begin
          if (load_go) begin
            load_start    <= 1'b1;
            spare_slot    <= pending_valid ? pending_slot : active_slot;
            spare_hot     <= pending_valid ? pending_hot : active_hot;
            command_valid <= 1'b1;
            command_word  <= {COMMAND_LOAD_INIT, pending_valid ? pending_slot : active_slot};
            state_next    = STREAM_LOAD;
          end
        end
        STREAM_LOAD: begin
          if (load_finished) state_next = STREAM_START;
        end
        STREAM_START: begin
          if (!command_busy && !command_valid) begin
            spare_loaded  <= 1'b1;
            batch_push    <= 1'b1;
            command_valid <= 1'b1;
            command_word  <= {COMMAND_STREAM, spare_slot};
            state_next    = STREAM_RUN;
          end
        end
        STREAM_RUN: begin
          if (stream_done) state_next = STREAM_IDLE;
        end
        default: state_next = STREAM_RECOVER;
      endcase

      // Restart the stream after a dropped ping, a lost link or a reader reset
      if (reader_down)
        state_next = STREAM_RECOVER;
      else if (stream_restart && stream_state != STREAM_RECOVER && stream_state != STREAM_FLUSH_WAIT)
        state_next = STREAM_RECOVER;

      stream_state   <= state_next;
      stream_loading <= state_next == STREAM_LOAD;
      load_allowed <= state_next == STREAM_IDLE && !spare_loaded && !command_busy && !command_valid
                      && !boundary_swap;
    end
  end

  // Restart load while pinging is held
  //
  // The flush waits 1,024 cycles after the run to the sequencer fell, which
  // covers the settings crossing and the 6.5 sample periods from an
  // announcement to its E0, and then for the last ping to end. A ping
  // announced before the hold arrived then takes its boundary on the old
  // table instead of being dropped, and no ping in formation loses its
  // records. A stream already flushed since the last swap has none to lose.
  logic        stream_cut;
  logic [10:0] hold_settle;
  logic        stream_quiet;
  logic        restart_needed;

  // Compare the states one by one, because Icarus 13 has no inside operator
  assign restart_needed = pending_valid
                          && (stream_state == STREAM_LOAD || stream_state == STREAM_START
                              || stream_state == STREAM_RUN
                              || (stream_state == STREAM_IDLE && spare_loaded));

  always_ff @(posedge clk) begin
    if (reset) begin
      run_hold       <= 1'b0;
      hold_settle    <= '0;
      stream_cut     <= 1'b0;
      stream_quiet   <= 1'b0;
      select_restart <= 1'b0;
    end else begin
      if (pending_valid && (!run || link_lost)) run_hold <= 1'b1;
      else if (!pending_valid && spare_loaded)  run_hold <= 1'b0;

      if (run && !run_hold)     hold_settle <= '0;
      else if (!hold_settle[10]) hold_settle <= hold_settle + 11'd1;

      if (boundary_swap) stream_cut <= 1'b0;
      else if (flush)    stream_cut <= 1'b1;

      stream_quiet   <= hold_settle[10] && !sequencer_pinging && (!ping_forming || stream_cut);
      select_restart <= run_hold && stream_quiet && restart_needed && !select_restart;
    end
  end

  // Initial block loader: header, aperture table, weights, initial
  // apertures and initial codes, in that order
  typedef enum logic [2:0] {
    PART_HEADER,
    PART_APERTURE_TABLE,
    PART_WEIGHTS,
    PART_INITIAL_APERTURES,
    PART_CODES,
    PART_DONE
  } part_t;

  part_t       part;
  logic [31:0] word;
  logic        word_valid;
  logic [13:0] word_index;
  logic [1:0]  step;
  logic [8:0]  table_beams;
  logic [7:0]  aperture_first [0:63];
  logic [7:0]  aperture_last  [0:63];
  logic [5:0]  weight_aperture;
  logic [5:0]  weight_stave;
  logic [15:0] weight_value;
  load_write_t load_early;
  logic        early_weight;
  logic [7:0]  early_stave, early_first, early_last;
  logic [8:0]  code_beam;
  logic [5:0]  code_stave;
  logic [8:0]  aperture_beam;
  logic        step_last;
  logic        loader_run;
  logic        take;
  logic [9:0]  beams_rounded;
  logic [13:0] words_left;
  logic        last_word;
  logic [13:0] next_part_less;
  logic [13:0] aperture_words_less, code_words_less;

  assign beams_rounded = 10'(table_beams) + 10'd3;

  // Count the words of each part down to a registered last-word flag, so
  // that no word waits for a compare against the part length. The lengths
  // that depend on the beam count are formed once the header has set it,
  // well before the parts that use them
  always_ff @(posedge clk) begin
    aperture_words_less <= 14'(beams_rounded[9:2]) - 14'd1;
    code_words_less     <= {table_beams, 5'd0} - 14'd1;
  end

  always_comb begin
    case (part)
      PART_HEADER:         next_part_less = 14'(INIT_APERTURE_WORDS - 1);
      PART_APERTURE_TABLE: next_part_less = 14'(INIT_WEIGHT_WORDS - 1);
      PART_WEIGHTS:        next_part_less = aperture_words_less;
      default:             next_part_less = code_words_less;
    endcase
  end

  assign weight_aperture = word_index[10:5];
  assign weight_stave    = {word_index[4:0], step[0]};
  assign weight_value    = step[0] ? word[31:16] : word[15:0];
  assign code_beam       = word_index[13:5];
  assign code_stave      = {word_index[4:0], step[0]};
  assign aperture_beam   = {word_index[6:0], step};

  // Run the loader from a flag of its own, set by the load start and
  // cleared after the last code word or when the stream restarts, so that
  // taking a word needs no decode of the stream or part state
  logic loader_run_next;

  always_comb begin
    loader_run_next = loader_run;
    if (reset || stream_restart)
      loader_run_next = 1'b0;
    else if (load_start)
      loader_run_next = stream_loading;
    else if (take && step_last && last_word && part == PART_CODES)
      loader_run_next = 1'b0;
  end

  always_ff @(posedge clk) loader_run <= loader_run_next;

  // Hold the FIFO head in a register with a second one behind it. The
  // ready flag is a register of its own, formed from the next values of
  // both, so the FIFO pop and read address start at flip-flops.
  logic [31:0] spare_word;
  logic        spare_valid, spare_valid_next, word_valid_next;
  logic        init_take, word_free;

  assign take       = word_valid && loader_run;
  assign init_take  = init_ready && init_valid;
  assign word_free  = !word_valid || (loader_run && step_last);

  always_comb begin
    word_valid_next  = word_valid;
    spare_valid_next = spare_valid;
    if (reset || load_start || fifo_flush) begin
      word_valid_next  = 1'b0;
      spare_valid_next = 1'b0;
    end else if (word_free) begin
      word_valid_next  = spare_valid || init_take;
      spare_valid_next = spare_valid && init_take;
    end else if (init_take) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    word_valid  <= word_valid_next;
    spare_valid <= spare_valid_next;
    init_ready  <= loader_run_next && !spare_valid_next;
  end

  always_ff @(posedge clk) begin
    if (word_free) word <= spare_valid ? spare_word : init_word;
    if (init_take && (spare_valid || !word_free)) spare_word <= init_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part                <= PART_DONE;
      word_index          <= '0;
      step                <= '0;
      load_finished       <= 1'b0;
      load_early          <= '0;
      early_weight        <= 1'b0;
      aperture_load_valid <= 1'b0;
    end else begin
      load_finished       <= 1'b0;
      load_early.valid    <= 1'b0;
      early_weight        <= 1'b0;
      aperture_load_valid <= 1'b0;

      if (load_start) begin
        part       <= PART_HEADER;
        word_index <= '0;
        step       <= '0;
        words_left <= 14'(INIT_HEADER_WORDS - 1);
        last_word  <= 1'b0;
        step_last  <= 1'b1;
      end else if (!stream_loading) begin
        part <= PART_DONE;
      end else if (take) begin
        // Step through the word: one step in the header and aperture
        // table, two in the weights and codes, four in the initial apertures
        step <= step_last ? 2'd0 : step + 2'd1;
        if (step_last) begin
          if (last_word) begin
            word_index <= '0;
            words_left <= next_part_less;
            last_word  <= next_part_less == '0;
            step_last  <= part == PART_HEADER || part == PART_CODES;
            part       <= part_t'(part + 3'd1);
            if (part == PART_CODES) load_finished <= 1'b1;
          end else begin
            word_index <= word_index + 14'd1;
            words_left <= words_left - 14'd1;
            last_word  <= words_left == 14'd1;
            step_last  <= part == PART_HEADER || part == PART_APERTURE_TABLE;
          end
        end else begin
          step_last <= part != PART_INITIAL_APERTURES || step == 2'd2;
        end

        case (part)
          PART_WEIGHTS: begin
            early_weight       <= 1'b1;
            load_early.valid   <= 1'b1;
            load_early.engine  <= weight_stave[5:2];
            load_early.weight  <= 1'b1;
            load_early.bank    <= ~running_bank;
            load_early.address <= {3'd0, weight_aperture, weight_stave[1:0]};
            load_early.data    <= weight_value;
          end
          PART_INITIAL_APERTURES: begin
            aperture_load_valid <= aperture_beam < table_beams;
            aperture_load_beam  <= aperture_beam;
            aperture_load_value <= word[8 * step +: 6];
          end
          PART_CODES: begin
            load_early.valid   <= 1'b1;
            load_early.engine  <= code_stave[5:2];
            load_early.weight  <= 1'b0;
            load_early.bank    <= ~running_bank;
            load_early.address <= {code_beam, code_stave[1:0]};
            load_early.data    <= step[0] ? word[31:16] : word[15:0];
          end
          default: ;
        endcase
      end
    end
  end

  // Copy each header word as it is taken and decode it a cycle later. The
  // word register sits by the FIFO, and the registers set from the header
  // can be placed far from it.
  logic        header_take;
  logic [2:0]  header_index;
  logic [31:0] header_word;

  always_ff @(posedge clk) begin
    header_take  <= !reset && !load_start && stream_loading && take && part == PART_HEADER;
    header_index <= word_index[2:0];
    header_word  <= word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_beams <= 9'd256;
    end else if (header_take) begin
      case (header_index)
        3'd1: begin
          table_beams <= header_word[15:0] == 16'd280 ? 9'd280 : 9'd256;
          spare_beams <= header_word[15:0] == 16'd280 ? 9'd280 : 9'd256;
        end
        3'd2: batch_records  <= header_word > 32'd61440 ? 16'd61440 : header_word[15:0];
        3'd5: spare_table_id <= header_word;
        default: ;
      endcase
    end
  end

  // Look the weight's aperture up in the cycle of its first register and
  // mask it in a second, to keep the table read off the engine write bus
  always_ff @(posedge clk) begin
    early_stave <= {2'd0, weight_stave};
    early_first <= aperture_first[weight_aperture];
    early_last  <= aperture_last[weight_aperture];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_write <= '0;
    end else begin
      load_write <= load_early;
      if (early_weight && (early_stave < early_first || early_stave > early_last))
        load_write.data <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && part == PART_APERTURE_TABLE) begin
      aperture_first[word_index[5:0]] <= word[7:0];
      aperture_last[word_index[5:0]]  <= word[15:8];
    end
  end

endmodule
