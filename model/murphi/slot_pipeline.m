-- Slot pipeline, one core cycle per step

const
  SLOTS: 3;
  IN_FLIGHT: 1;         -- slot writes queued towards the SDRAM
  APPLY_LIMIT: 8;       -- latest answer to a request, in cycles after it

  -- Set to false to start the commit check while writes are still queued;
  -- the check can then pass contents that are not the ones in the SDRAM
  DRAIN_BEFORE_CHECK: true;

  -- Set to false to apply writes without the writable check in the beam
  -- path
  RECHECK_WRITES: true;

  -- Set to false to answer a select from the states that the command
  -- processor checked, and to send only the selects that those states allow
  REPLY_FROM_DECISION: true;

  -- Set to false to form each decision on the registered slot states even
  -- while the decision before it is being applied
  FORM_ON_APPLIED: true;

  -- Set to true to hold and resume pinging. The run then starts from three
  -- committed slots and the host only selects, to keep it short.
  HOLD_PINGING: false;

  -- Set to false to pass RUN to the ping sequencer as soon as the hold
  -- lifts, without waiting for the spare bank to hold the selected slot
  WAIT_FOR_SPARE: true;

  -- Set to false to leave a slot selected while pinging is held pending
  -- until a ping boundary, with no flush and reload
  RELOAD_WHILE_HELD: true;

  -- Set to false to count pinging as held only while the hold is set, and
  -- not until the run has been passed on
  HELD_UNTIL_PASSED: true;

type
  slot_t: scalarset(SLOTS);
  fifo_t: 0..IN_FLIGHT-1;
  age_t: 0..APPLY_LIMIT;
  slot_state_t: enum { EMPTY, CHECKING, COMMITTED, REJECTED, PENDING, LOADING, ACTIVE };
  command_t: enum { WRITE, COMMIT, SELECT, NO_COMMAND };
  host_step_t: enum { READY, DRAIN, APPLY };
  result_t: enum { RUNNING, PASS, FAIL };
  stream_t: enum { RECOVER, FLUSH_WAIT, IDLE, LOAD, RUN };

  -- One request field, the one-hot vector of the RTL
  pick_t: record
    valid: boolean;
    slot: slot_t;
  end;

  requests_t: record
    select: pick_t;
    write: pick_t;
    commit: pick_t;
    check: pick_t;
  end;

  -- Slot states with the decoded copies that decisions read
  slots_t: record
    state: array [slot_t] of slot_state_t;
    writable: array [slot_t] of boolean;
    checking_any: boolean;
    pending_valid: boolean;
    pending_slot: slot_t;
  end;

  proposal_t: record
    slots: slots_t;
    select_decided: boolean;
    select_accepted: boolean;
    host_request: boolean;
    formed_on: slots_t;
  end;

var
  -- Command processor
  host_step: host_step_t;
  host_target: slot_t;
  host_reply_ok: boolean;
  request_age: age_t;
  issued: requests_t;

  -- Table checker, SDRAM domain
  check_running: boolean;
  check_slot: slot_t;
  check_armed: boolean;
  check_saw_queue: boolean;
  check_done: pick_t;
  check_done_pass: boolean;

  -- Slot writes in flight, oldest first, and SDRAM contents
  writes: array [fifo_t] of pick_t;
  checked: array [slot_t] of boolean;

  -- Request registers of the beam path
  hit: requests_t;
  check_pass_q: boolean;
  waits: requests_t;
  taken: requests_t;
  check_pass_wait: boolean;
  request_waiting: boolean;
  proposal_valid: boolean;
  proposal: proposal_t;

  -- Slot registers
  slots: slots_t;
  active_valid: boolean;
  active_slot: slot_t;
  spare_slot: slot_t;
  swap_allowed: boolean;
  select_done: boolean;
  select_refused: boolean;
  host_applied: boolean;

  -- Stream control and ping boundary
  stream: stream_t;
  reading: boolean;
  spare_loaded: boolean;
  load_allowed: boolean;
  load_abandon: boolean;
  boundary_swap: boolean;
  boundary_drop: boolean;

  -- Pinging hold and the run passed to the ping sequencer
  hold: boolean;
  run_granted: boolean;
  ping_announced: boolean;
  released_for_good: boolean;

  -- A slot selected while pinging was held is still pending
  held_selection: boolean;

  -- Slot selected when the run was passed on, until the first ping
  resume_due: boolean;
  resume_slot: slot_t;

-- Helpers

function idle(s: slot_state_t): boolean;
begin
  return s = EMPTY | s = COMMITTED | s = REJECTED;
end;

function holds(set: slots_t; wanted: slot_state_t): boolean;
begin
  for s: slot_t do
    if set.state[s] = wanted then return true; endif;
  endfor;
  return false;
end;

function picks(p: pick_t; s: slot_t): boolean;
begin
  return p.valid & p.slot = s;
end;

function no_request(r: requests_t): boolean;
begin
  return !r.select.valid & !r.write.valid & !r.commit.valid & !r.check.valid;
end;

procedure drop(var p: pick_t);
begin
  p.valid := false;
  undefine p.slot;
end;

procedure empty_requests(var r: requests_t);
begin
  drop(r.select);
  drop(r.write);
  drop(r.commit);
  drop(r.check);
end;

function queued(s: slot_t): boolean;
begin
  for i: fifo_t do
    if picks(writes[i], s) then return true; endif;
  endfor;
  return false;
end;

-- Return a request to the wait. The RTL ORs the one-hot fields, so two
-- requests of one kind would merge into a wrong one.
function merge(waiting: pick_t; returned: pick_t; arriving: pick_t): pick_t;
var count: 0..3;
    result: pick_t;
begin
  count := 0;
  drop(result);
  if waiting.valid then count := count + 1; result := waiting; endif;
  if returned.valid then count := count + 1; result := returned; endif;
  if arriving.valid then count := count + 1; result := arriving; endif;
  assert count <= 1 "returned request merged with another of its kind";
  return result;
end;

-- Slot that the next ping should use, if any
function has_selection(): boolean;
begin
  return slots.pending_valid | holds(slots, LOADING) | active_valid;
end;

function selected_slot(): slot_t;
begin
  if slots.pending_valid then return slots.pending_slot; endif;
  if holds(slots, LOADING) then return spare_slot; endif;
  return active_slot;
end;

-- Interface rule for a select, as the command processor sees it
function select_allowed(s: slot_t): boolean;
begin
  return slots.state[s] = COMMITTED | slots.state[s] = PENDING | slots.state[s] = LOADING
         | (slots.state[s] = ACTIVE & !holds(slots, LOADING));
end;

-- Decision forming

-- The flags follow the decision equations of the state machine. A later
-- request in the list takes a slot ahead of an earlier one.
procedure form_decision(assumed: slots_t; requests: requests_t; pass: boolean;
                        var decision: proposal_t);
var loading_any, select_committed, select_active, select_cancel: boolean;
    returns, selects, writes_slot, commits, checks, others: boolean;
    committed, pending, loading, active, checking, rejected, writable: boolean;
    flags: 0..6;
    next: slot_state_t;
begin
  loading_any := holds(assumed, LOADING);

  -- Select outcome and answer
  select_committed := false;
  select_active := false;
  decision.select_decided := requests.select.valid;
  decision.select_accepted := false;
  decision.host_request := requests.select.valid | requests.write.valid | requests.commit.valid;
  if requests.select.valid then
    select_committed := assumed.state[requests.select.slot] = COMMITTED;
    select_active := assumed.state[requests.select.slot] = ACTIVE;
    decision.select_accepted := select_committed
                                | assumed.state[requests.select.slot] = PENDING
                                | assumed.state[requests.select.slot] = LOADING
                                | (select_active & !loading_any);
  endif;
  select_cancel := select_active & assumed.pending_valid & !loading_any;

  -- The host port streams a write before the beam path decides on it, and
  -- answers a commit as soon as it has raised it
  if requests.write.valid then
    assert assumed.writable[requests.write.slot] "write reached a busy slot";
  endif;
  if requests.commit.valid then
    assert assumed.writable[requests.commit.slot] & !assumed.checking_any
      "commit answered OK but refused";
  endif;

  for s: slot_t do
    returns := (select_committed | select_cancel) & assumed.pending_valid
               & assumed.pending_slot = s;
    selects := select_committed & picks(requests.select, s);
    writes_slot := picks(requests.write, s) & (assumed.writable[s] | !RECHECK_WRITES);
    commits := picks(requests.commit, s) & assumed.writable[s] & !assumed.checking_any;
    checks := picks(requests.check, s) & assumed.state[s] = CHECKING;
    others := checks | commits | writes_slot;

    if checks then
      committed := pass;
      rejected := !pass;
    else
      committed := !others & !selects & (returns | assumed.state[s] = COMMITTED);
      rejected := !others & !selects & !returns & assumed.state[s] = REJECTED;
    endif;
    pending := !others & (selects | (!returns & assumed.state[s] = PENDING));
    loading := !others & !selects & !returns & assumed.state[s] = LOADING;
    active := !others & !selects & !returns & assumed.state[s] = ACTIVE;
    checking := !checks & (commits | (!writes_slot & !selects & !returns & assumed.state[s] = CHECKING));
    writable := checks | (!commits & (writes_slot | (!selects & (returns | assumed.writable[s]))));

    -- Encode the flags, which must exclude each other
    flags := 0;
    next := EMPTY;
    if committed then flags := flags + 1; next := COMMITTED; endif;
    if rejected then flags := flags + 1; next := REJECTED; endif;
    if pending then flags := flags + 1; next := PENDING; endif;
    if loading then flags := flags + 1; next := LOADING; endif;
    if active then flags := flags + 1; next := ACTIVE; endif;
    if checking then flags := flags + 1; next := CHECKING; endif;
    assert flags <= 1 "decided flags of a slot overlap";
    assert writable = idle(next) "writable flag disagrees with the decided state";

    if selects then
      assert checked[s] & !queued(s) "selected contents never checked";
    endif;

    decision.slots.state[s] := next;
    decision.slots.writable[s] := writable;
  endfor;

  -- Pending registers
  decision.slots.pending_valid := assumed.pending_valid;
  if assumed.pending_valid then
    decision.slots.pending_slot := assumed.pending_slot;
  else
    undefine decision.slots.pending_slot;
  endif;
  if select_committed then
    decision.slots.pending_valid := true;
    decision.slots.pending_slot := requests.select.slot;
  elsif select_cancel then
    decision.slots.pending_valid := false;
    undefine decision.slots.pending_slot;
  endif;

  decision.slots.checking_any := holds(decision.slots, CHECKING);
  decision.formed_on := assumed;
end;

-- One core cycle. The command processor may check a command, the oldest
-- queued write may land, the checker may answer, a ping boundary may come,
-- the reader may answer the stream control, and the link or the reader may
-- force a restart.
procedure cycle(command: command_t; target: pick_t; lands: boolean; result: result_t;
                boundary: boolean; step: boolean; restart: boolean);
var event, deciding, swap_take, load_go, load_take, abandon_take: boolean;
    pass, commit_now, placed, held, reload, ready, resumes, on_table: boolean;
    next_proposal_valid, next_request_waiting: boolean;
    next_waits, next_taken: requests_t;
    next_proposal: proposal_t;
    assumed, next_slots: slots_t;
    next_active_valid: boolean;
    next_active_slot, next_spare_slot: slot_t;
    next_select_done, next_select_refused, next_host_applied: boolean;
    next_stream: stream_t;
    next_spare_loaded, next_load_abandon: boolean;
begin
  -- Events and the decision being applied
  event := boundary_swap | load_abandon;
  deciding := proposal_valid & !event;

  -- Boundary, load start and abandoned load
  swap_take := boundary_swap & swap_allowed;
  load_go := stream = IDLE & load_allowed & !request_waiting
             & (slots.pending_valid | active_valid);
  load_take := load_go & slots.pending_valid;
  abandon_take := load_abandon & !boundary_swap & holds(slots, LOADING);
  assert !(deciding & (swap_take | load_take | abandon_take)) "slot event lost under a decision";
  assert !(swap_take & load_go) "swap and load start in one cycle";

  -- Form the decision on the waiting requests
  next_proposal_valid := !event & !no_request(waits);
  if next_proposal_valid then
    if FORM_ON_APPLIED & proposal_valid then
      assumed := proposal.slots;
    else
      assumed := slots;
    endif;
    pass := false;
    if waits.check.valid then pass := check_pass_wait; endif;
    form_decision(assumed, waits, pass, next_proposal);
  else
    undefine next_proposal;
  endif;

  -- Apply the decision
  next_active_valid := active_valid;
  undefine next_active_slot;
  if active_valid then next_active_slot := active_slot; endif;
  if deciding then
    assert proposal.formed_on = slots "decision applied to states other than those it was formed on";
    if proposal.select_decided then
      if !REPLY_FROM_DECISION then
        assert host_reply_ok = proposal.select_accepted "reply to a select disagrees with its outcome";
      endif;
      if proposal.select_accepted then
        assert proposal.slots.state[host_target] = PENDING
               | proposal.slots.state[host_target] = LOADING
               | proposal.slots.state[host_target] = ACTIVE
          "select answered OK but not in force";
      else
        for s: slot_t do
          assert (proposal.slots.state[s] = PENDING) = (slots.state[s] = PENDING)
            "select answered SLOT_BUSY but applied";
        endfor;
      endif;
    endif;
    next_host_applied := proposal.host_request;
    next_select_done := proposal.select_decided;
    next_select_refused := proposal.select_decided & !proposal.select_accepted;
    next_slots := proposal.slots;

  -- Or apply the boundary and load events
  else
    next_host_applied := false;
    next_select_done := false;
    next_select_refused := false;
    next_slots := slots;
    for s: slot_t do
      if swap_take & active_valid & active_slot = s then next_slots.state[s] := COMMITTED; endif;
      if swap_take & spare_slot = s then
        assert slots.state[s] = LOADING "swap to a slot that is not loading";
        next_slots.state[s] := ACTIVE;
      endif;
      if load_take & slots.pending_slot = s then next_slots.state[s] := LOADING; endif;
      if abandon_take & spare_slot = s then
        assert slots.state[s] = LOADING "abandoned load of a slot that is not loading";
        if slots.pending_valid then
          next_slots.state[s] := COMMITTED;
        else
          next_slots.state[s] := PENDING;
        endif;
      endif;
      next_slots.writable[s] := idle(next_slots.state[s]);
    endfor;
    next_slots.pending_valid := slots.pending_valid & !load_take;
    if abandon_take & !slots.pending_valid then
      next_slots.pending_valid := true;
      next_slots.pending_slot := spare_slot;
    endif;
    if !next_slots.pending_valid then undefine next_slots.pending_slot; endif;
    if swap_take then
      next_active_valid := true;
      next_active_slot := spare_slot;
    endif;
  endif;

  -- Return the requests to the wait on an event
  if event then
    next_waits.select := merge(waits.select, taken.select, hit.select);
    next_waits.write := merge(waits.write, taken.write, hit.write);
    next_waits.commit := merge(waits.commit, taken.commit, hit.commit);
    next_waits.check := merge(waits.check, taken.check, hit.check);
    empty_requests(next_taken);
  else
    next_waits := hit;
    next_taken := waits;
  endif;
  next_request_waiting := !no_request(next_waits) | next_proposal_valid;

  -- Keep the check result until its decision is applied
  if hit.check.valid & !waits.check.valid & (!taken.check.valid | deciding) then
    check_pass_wait := check_pass_q;
  endif;
  if !next_waits.check.valid & !next_taken.check.valid then
    undefine check_pass_wait;
  endif;

  -- Reload a slot selected while pinging is held. Flush the stream that
  -- holds or reads another table, then let the normal load take the slot.
  if HELD_UNTIL_PASSED then
    held := !run_granted;
  else
    held := hold;
  endif;
  reload := RELOAD_WHILE_HELD & held & slots.pending_valid & (spare_loaded | stream = LOAD | stream = RUN);

  -- Stream control
  next_load_abandon := false;
  next_spare_loaded := spare_loaded & !boundary_swap;
  undefine next_spare_slot;
  if !isundefined(spare_slot) then next_spare_slot := spare_slot; endif;
  next_stream := stream;
  switch stream
  case RECOVER:
    if step then
      next_stream := FLUSH_WAIT;
    endif;
  case FLUSH_WAIT:
    if step then
      next_spare_loaded := false;
      next_load_abandon := true;
      reading := false;
      next_stream := IDLE;
    endif;
  case IDLE:
    if load_go then
      if slots.pending_valid then
        next_spare_slot := slots.pending_slot;
      else
        next_spare_slot := active_slot;
      endif;
      assert checked[next_spare_slot] & !queued(next_spare_slot)
        "loading contents that were never checked";
      reading := true;
      next_stream := LOAD;
    endif;
  case LOAD:
    if step then
      next_spare_loaded := true;
      next_stream := RUN;
    endif;
  case RUN:
    if step then
      reading := false;
      next_stream := IDLE;
    endif;
  endswitch;
  if (boundary_drop | restart | reload) & stream != RECOVER & stream != FLUSH_WAIT then
    next_stream := RECOVER;
  endif;

  -- End the announced ping
  if boundary then
    assert !(run_granted & held_selection) "ping fired before the slot selected during the hold was loaded";
    if resume_due then
      on_table := spare_loaded;
      if on_table then on_table := spare_slot = resume_slot; endif;
      assert on_table "first ping after the hold missed the table selected when it resumed";
    endif;
    ping_announced := false;
  endif;

  -- Pass the requests of the last cycle on
  hit := issued;
  hit.check := check_done;
  if hit.check.valid then
    check_pass_q := check_done_pass;
  else
    undefine check_pass_q;
  endif;
  empty_requests(issued);

  -- Run the commit check in the SDRAM domain
  drop(check_done);
  undefine check_done_pass;
  if check_running then
    if queued(check_slot) then check_saw_queue := true; endif;
    if result != RUNNING then
      if result = PASS then
        assert !check_saw_queue "check passed while writes were still queued";
      endif;
      checked[check_slot] := result = PASS;
      check_done.valid := true;
      check_done.slot := check_slot;
      check_done_pass := result = PASS;
      check_running := false;
      undefine check_slot;
      undefine check_armed;
      undefine check_saw_queue;
    endif;
  endif;

  -- Wait until the previous request has been applied
  if select_done then
    assert host_applied "select answered without a request";
  endif;
  if host_applied then
    assert host_step = APPLY "request applied twice";
    if check_running then check_armed := true; endif;
    assert request_age >= 4 "request applied early";
    host_step := READY;
    undefine host_target;
    undefine host_reply_ok;
    undefine request_age;
  elsif host_step = APPLY then
    assert request_age < APPLY_LIMIT "request not applied in time";
    request_age := request_age + 1;
  endif;

  -- Check a new command, or raise a commit whose writes have landed
  commit_now := false;
  switch command
  case WRITE:
    issued.write := target;
    placed := false;
    for i: fifo_t do
      if !placed & !writes[i].valid then
        writes[i] := target;
        placed := true;
      endif;
    endfor;
    checked[target.slot] := false;
    host_step := APPLY;
    request_age := 0;
  case COMMIT:
    host_target := target.slot;
    if DRAIN_BEFORE_CHECK & queued(target.slot) then
      host_step := DRAIN;
    else
      commit_now := true;
    endif;
  case SELECT:
    issued.select := target;
    host_target := target.slot;
    if !REPLY_FROM_DECISION then host_reply_ok := true; endif;
    host_step := APPLY;
    request_age := 0;
  else
    if host_step = DRAIN then
      if !queued(host_target) then commit_now := true; endif;
    endif;
  endswitch;
  if commit_now then
    assert !check_running "second check while one runs";
    issued.commit.valid := true;
    issued.commit.slot := host_target;
    check_running := true;
    check_slot := host_target;
    check_armed := false;
    check_saw_queue := false;
    host_step := APPLY;
    request_age := 0;
  endif;

  -- Land the oldest queued write
  if lands then
    for i: fifo_t do
      if i < IN_FLIGHT - 1 then
        writes[i] := writes[i + 1];
      endif;
    endfor;
    drop(writes[IN_FLIGHT - 1]);
  endif;

  -- Step the registers
  waits := next_waits;
  taken := next_taken;
  request_waiting := next_request_waiting;
  proposal_valid := next_proposal_valid;
  proposal := next_proposal;
  slots := next_slots;
  active_valid := next_active_valid;
  if next_active_valid then active_slot := next_active_slot; endif;
  if !isundefined(next_spare_slot) then spare_slot := next_spare_slot; endif;
  swap_allowed := !(next_active_valid & next_active_slot = next_spare_slot);
  select_done := next_select_done;
  select_refused := next_select_refused;
  host_applied := next_host_applied;

  load_allowed := !spare_loaded & !boundary_swap;
  stream := next_stream;
  load_abandon := next_load_abandon;

  -- Register the ping boundary in the expander
  boundary_swap := boundary & spare_loaded;
  boundary_drop := boundary & !spare_loaded;
  spare_loaded := next_spare_loaded;

  -- Pass the run on once the spare bank holds the selected slot. The flag
  -- is formed from the next states, because the loaded flag is cleared a
  -- cycle after a boundary swap and stays set until a flush has finished.
  -- With no slot ever selected the run passes at once, and the image pings
  -- and drops every ping as before.
  ready := !WAIT_FOR_SPARE
           | (!slots.pending_valid & !boundary_swap & !boundary_drop
              & stream != RECOVER & stream != FLUSH_WAIT
              & (spare_loaded | (!active_valid & !holds(slots, LOADING))));
  resumes := !hold & !run_granted & ready;
  run_granted := !hold & (run_granted | ready);
  held_selection := slots.pending_valid & (held_selection | !run_granted);

  -- Follow the first ping after the run is passed on, unless a fault
  -- restarts the stream before it
  if resumes & has_selection() then
    resume_due := true;
    resume_slot := selected_slot();
  elsif boundary | restart | !run_granted then
    resume_due := false;
  endif;
  if !resume_due then undefine resume_slot; endif;
end;

startstate
begin
  host_step := READY;
  undefine host_target;
  undefine host_reply_ok;
  undefine request_age;
  empty_requests(issued);

  check_running := false;
  undefine check_slot;
  undefine check_armed;
  undefine check_saw_queue;
  drop(check_done);
  undefine check_done_pass;

  for i: fifo_t do
    drop(writes[i]);
  endfor;
  for s: slot_t do
    checked[s] := HOLD_PINGING;
    slots.state[s] := HOLD_PINGING ? COMMITTED : EMPTY;
    slots.writable[s] := true;
  endfor;
  slots.checking_any := false;
  slots.pending_valid := false;
  undefine slots.pending_slot;

  empty_requests(hit);
  undefine check_pass_q;
  empty_requests(waits);
  empty_requests(taken);
  undefine check_pass_wait;
  request_waiting := false;
  proposal_valid := false;
  undefine proposal;

  active_valid := false;
  undefine active_slot;
  undefine spare_slot;
  swap_allowed := true;
  select_done := false;
  select_refused := false;
  host_applied := false;

  stream := RECOVER;
  reading := false;
  spare_loaded := false;
  load_allowed := false;
  load_abandon := false;
  boundary_swap := false;
  boundary_drop := false;

  hold := HOLD_PINGING;
  run_granted := false;
  ping_announced := false;
  released_for_good := false;
  held_selection := false;
  resume_due := false;
  undefine resume_slot;
end;

-- Cycles, with a command checked or without

function environment(lands: boolean; result: result_t; boundary: boolean; step: boolean;
                     restart: boolean): boolean;
begin
  -- The checker answers only after its commit has been applied, because its
  -- two crossings take longer than the latest decision. A boundary ends an
  -- announced ping, at least two cycles after the one before. A restart that
  -- the boundaries cannot cause needs a loaded spare bank, or a load while
  -- pinging is held, and at most one slot is REJECTED, to bound the states.
  return (lands -> writes[0].valid)
         & (step -> stream != IDLE)
         & (result != RUNNING -> check_running & check_armed)
         & (result = FAIL -> !holds(slots, REJECTED))
         & (boundary -> (HOLD_PINGING ? ping_announced : run_granted)
                        & !boundary_swap & !boundary_drop)
         & (restart -> (spare_loaded | (stream = LOAD & !run_granted))
                       & stream != RECOVER & stream != FLUSH_WAIT & !released_for_good);
end;

function may_check(command: command_t; s: slot_t): boolean;
begin
  if host_step = DRAIN | (host_step = APPLY & !host_applied) then return false; endif;
  if HOLD_PINGING & command != SELECT then return false; endif;
  switch command
  case WRITE:
    return slots.writable[s] & !writes[IN_FLIGHT - 1].valid;
  case COMMIT:
    return slots.writable[s] & !holds(slots, CHECKING);
  case SELECT:
    return REPLY_FROM_DECISION | select_allowed(s);
  else
    return false;
  endswitch;
end;

ruleset command: command_t; s: slot_t; lands: boolean; result: result_t;
        boundary: boolean; step: boolean; restart: boolean do
  rule "cycle with a command"
    command != NO_COMMAND & may_check(command, s) & environment(lands, result, boundary, step, restart)
  ==>
  var target: pick_t;
  begin
    target.valid := true;
    target.slot := s;
    cycle(command, target, lands, result, boundary, step, restart);
  endrule;
endruleset;

ruleset lands: boolean; result: result_t; boundary: boolean; step: boolean; restart: boolean do
  rule "cycle"
    environment(lands, result, boundary, step, restart)
  ==>
  var target: pick_t;
  begin
    drop(target);
    cycle(NO_COMMAND, target, lands, result, boundary, step, restart);
  endrule;
endruleset;

-- Hold and ping sequencer

-- Take the run back in the step that sets the hold. The model gives the
-- hold no crossing delay, and a ping announced before it still ends.
rule "pinging held or released"
  HOLD_PINGING & !released_for_good
==>
begin
  hold := !hold;
  if hold then
    run_granted := false;
    resume_due := false;
    undefine resume_slot;
  endif;
end;

-- Release the hold with no further hold or fault, so that the liveness
-- property below cannot count on one to restart the stream
rule "pinging released for good"
  HOLD_PINGING & hold & !released_for_good
==>
begin
  hold := false;
  released_for_good := true;
end;

-- Announce a ping, whose boundary may reach the beam path after a hold
rule "ping announced"
  HOLD_PINGING & run_granted & !ping_announced
==>
begin
  ping_announced := true;
end;

-- Properties

invariant "one active, one pending, one loading"
  forall a: slot_t do forall b: slot_t do
    a != b ->
      !(slots.state[a] = ACTIVE & slots.state[b] = ACTIVE) &
      !(slots.state[a] = PENDING & slots.state[b] = PENDING) &
      !(slots.state[a] = LOADING & slots.state[b] = LOADING)
  end end;

invariant "slot registers agree with the states"
  (slots.pending_valid = holds(slots, PENDING))
  & (slots.pending_valid -> slots.state[slots.pending_slot] = PENDING)
  & (active_valid -> slots.state[active_slot] = ACTIVE)
  & (holds(slots, ACTIVE) -> active_valid)
  & (slots.checking_any = holds(slots, CHECKING))
  & (swap_allowed = !(active_valid & active_slot = spare_slot))
  & (request_waiting = (!no_request(waits) | proposal_valid))
  & forall s: slot_t do
      (slots.writable[s] = idle(slots.state[s]))
      & (slots.state[s] = LOADING -> s = spare_slot)
    end;

invariant "selected and streamed slots hold checked contents"
  forall s: slot_t do
    (slots.state[s] = PENDING | slots.state[s] = LOADING | slots.state[s] = ACTIVE)
      -> (checked[s] & !queued(s))
  end;

invariant "the reader reads the spare slot while it is loading or active"
  reading -> (slots.state[spare_slot] = LOADING | slots.state[spare_slot] = ACTIVE)
             & checked[spare_slot] & !queued(spare_slot);

liveness "every commit and selection can complete and pinging can resume"
  !holds(slots, CHECKING) & !holds(slots, PENDING) & !holds(slots, LOADING) & run_granted;

liveness "pinging resumes after the last hold"
  run_granted | !released_for_good;
