-- Table slot pipeline, one core cycle per step

-- The command processor decides on a command from the slot states that it
-- read in the previous cycle and applies it in this one. A select is
-- answered with the decision that the state machine takes when it applies
-- it. Slot writes pass through the write FIFO to the SDRAM and land some
-- cycles later. The commit check and the spare bank load run in the SDRAM
-- domain and report back after a crossing. Ping boundaries and the end of
-- each ping's record stream come whenever the sequencer and the stream make
-- them.

const
  SLOTS: 3;
  IN_FLIGHT: 2;         -- slot writes queued towards the SDRAM
  CROSSING: 2;          -- cycles for a request to reach the SDRAM domain

  -- Set to false to start the commit check while writes are still queued;
  -- the check can then pass contents that are not the ones in the SDRAM
  DRAIN_BEFORE_CHECK: true;

  -- Set to false to grant writes from the states read a cycle earlier
  -- without the final check in the state machine
  RECHECK_WRITES: true;

  -- Set to false to answer a select from the states read when it is
  -- decided, and to send only the selects that those states allow
  REPLY_FROM_DECISION: true;

type
  slot_t: 0..SLOTS-1;
  queue_t: 0..IN_FLIGHT;
  delay_t: 0..CROSSING;
  slot_state_t: enum { EMPTY, CHECKING, COMMITTED, REJECTED, PENDING, LOADING, ACTIVE };
  opcode_t: enum { NONE, WRITE, COMMIT, SELECT };
  step_t: enum { IDLE, DECIDED };

var
  -- State machine in the beam path
  state: array [slot_t] of slot_state_t;
  state_seen: array [slot_t] of slot_state_t;   -- as read a cycle earlier
  spare_loaded: boolean;                         -- spare bank holds the loading slot

  -- Command processor
  step: step_t;
  opcode: opcode_t;
  target: slot_t;
  waiting_drain: boolean;
  reply_ok: boolean;      -- reply to the select in flight, OK or SLOT_BUSY

  -- Write path and SDRAM contents
  queued: array [slot_t] of queue_t;
  checked: array [slot_t] of boolean;    -- the check passed on the SDRAM contents

  -- Commit check, SDRAM domain
  check_slot: slot_t;
  check_delay: delay_t;
  check_running: boolean;
  check_saw_queue: boolean;

  -- Spare bank load, SDRAM domain
  load_slot: slot_t;
  load_delay: delay_t;
  load_running: boolean;

-- Helpers

function idle(s: slot_state_t): boolean;
begin
  return s = EMPTY | s = COMMITTED | s = REJECTED;
end;

function find(wanted: slot_state_t): boolean;
begin
  for s: slot_t do
    if state[s] = wanted then return true; endif;
  endfor;
  return false;
end;

-- Interface rule for a select of slot s, on the current or the seen states
function select_allowed(s: slot_t; seen: boolean): boolean;
var loading: boolean;
    wanted: slot_state_t;
begin
  loading := false;
  for k: slot_t do
    if (seen & state_seen[k] = LOADING) | (!seen & state[k] = LOADING) then loading := true; endif;
  endfor;
  if seen then wanted := state_seen[s]; else wanted := state[s]; endif;
  return wanted = COMMITTED | wanted = PENDING | wanted = LOADING | (wanted = ACTIVE & !loading);
end;

-- Spare bank load: begins after a ping's record stream has ended

procedure start_load();
var chosen: boolean;
begin
  chosen := false;
  for s: slot_t do
    if !chosen & state[s] = PENDING then
      state[s] := LOADING;
      load_slot := s;
      chosen := true;
    endif;
  endfor;
  if chosen then
    assert checked[load_slot] "loading contents that were never checked";
    assert queued[load_slot] = 0 "loading a slot with writes still queued";
    load_running := true;
    load_delay := CROSSING;
    spare_loaded := false;
  endif;
end;

-- Command effects, applied in the cycle after the decision

procedure apply_command();
var accepted: boolean;
    before: array [slot_t] of slot_state_t;
begin
  switch opcode
  case WRITE:
    if (RECHECK_WRITES & !idle(state[target])) | queued[target] = IN_FLIGHT then
      -- refused with SLOT_BUSY
    else
      assert !(state[target] = CHECKING | state[target] = PENDING
               | state[target] = LOADING | state[target] = ACTIVE) "write reached a busy slot";
      state[target] := EMPTY;
      checked[target] := false;
      queued[target] := queued[target] + 1;
    endif;
  case COMMIT:
    if idle(state[target]) & !check_running then
      state[target] := CHECKING;
      check_slot := target;
      check_running := true;
      check_delay := CROSSING;
      check_saw_queue := false;
    endif;
  case SELECT:
    accepted := select_allowed(target, false);
    for s: slot_t do before[s] := state[s]; endfor;
    if REPLY_FROM_DECISION then
      reply_ok := accepted;
    else
      assert reply_ok = accepted "reply to a select disagrees with its outcome";
    endif;
    if state[target] = COMMITTED then
      for s: slot_t do
        if state[s] = PENDING then state[s] := COMMITTED; endif;
      endfor;
      state[target] := PENDING;
    elsif state[target] = ACTIVE & !find(LOADING) then
      for s: slot_t do
        if state[s] = PENDING then state[s] := COMMITTED; endif;
      endfor;
    endif;

    -- The reply must state what was done
    if reply_ok then
      assert state[target] = PENDING | state[target] = LOADING | state[target] = ACTIVE
        "select answered OK but not in force";
    else
      for s: slot_t do
        assert state[s] = before[s] "select answered SLOT_BUSY but applied";
      endfor;
    endif;
    undefine reply_ok;
  else
  endswitch;
end;

startstate
begin
  for s: slot_t do
    state[s] := EMPTY;
    state_seen[s] := EMPTY;
    queued[s] := 0;
    checked[s] := false;
  endfor;
  spare_loaded := false;
  step := IDLE;
  opcode := NONE;
  target := 0;
  waiting_drain := false;
  undefine reply_ok;
  check_slot := 0;
  check_delay := 0;
  check_running := false;
  check_saw_queue := false;
  load_slot := 0;
  load_delay := 0;
  load_running := false;
end;

-- One core cycle: the command processor may decide on a new command,
-- a queued write may land, and the sequencer and stream may raise their
-- events

ruleset new_opcode: opcode_t; new_target: slot_t; lands: boolean; good: boolean;
        stream_end: boolean; boundary: boolean do
  rule "cycle"
    (new_opcode = NONE -> new_target = 0)
  ==>
  var landing: boolean;
  begin
    -- Land one queued write
    landing := false;
    if lands then
      for s: slot_t do
        if !landing & queued[s] > 0 then
          queued[s] := queued[s] - 1;
          landing := true;
        endif;
      endfor;
    endif;

    -- Run the commit check in the SDRAM domain
    if check_running then
      if queued[check_slot] > 0 then check_saw_queue := true; endif;
      if check_delay > 0 then
        check_delay := check_delay - 1;
      else
        check_running := false;
        if good then
          state[check_slot] := COMMITTED;
          checked[check_slot] := !check_saw_queue;
          assert checked[check_slot] "check passed while writes were still queued";
        else
          state[check_slot] := REJECTED;
        endif;
      endif;
    endif;

    -- Run the spare bank load
    if load_running then
      if load_delay > 0 then
        load_delay := load_delay - 1;
      else
        load_running := false;
        spare_loaded := true;
      endif;
    endif;

    -- Swap banks at a ping boundary; an unloaded spare bank drops the ping
    if boundary & find(LOADING) & spare_loaded then
      for s: slot_t do
        if state[s] = ACTIVE then state[s] := COMMITTED; endif;
      endfor;
      for s: slot_t do
        if state[s] = LOADING then state[s] := ACTIVE; endif;
      endfor;
      spare_loaded := false;
    endif;

    -- Start the next load when a ping's record stream has ended; a select
    -- in this same cycle is taken after it
    if stream_end & !find(LOADING) & !load_running then
      start_load();
    endif;

    -- Apply the command decided a cycle earlier
    if step = DECIDED then
      if opcode = COMMIT & DRAIN_BEFORE_CHECK & queued[target] > 0 then
        waiting_drain := true;
      else
        waiting_drain := false;
        apply_command();
        step := IDLE;
        opcode := NONE;
      endif;
    elsif new_opcode != NONE then
      -- Decide from the states read a cycle ago
      opcode := new_opcode;
      target := new_target;
      if new_opcode = WRITE & !idle(state_seen[new_target]) then
        opcode := NONE;
      endif;
      if new_opcode = SELECT & !REPLY_FROM_DECISION then
        reply_ok := select_allowed(new_target, true);
        if !reply_ok then
          undefine reply_ok;
          opcode := NONE;
        endif;
      endif;
      if opcode != NONE then step := DECIDED; endif;
    endif;

    for s: slot_t do
      state_seen[s] := state[s];
    endfor;
  endrule;
endruleset;

-- Properties

invariant "one active, one pending, one loading"
  forall a: slot_t do forall b: slot_t do
    a != b ->
      !(state[a] = ACTIVE & state[b] = ACTIVE) &
      !(state[a] = PENDING & state[b] = PENDING) &
      !(state[a] = LOADING & state[b] = LOADING)
  end end;

invariant "selected and streamed slots hold checked contents"
  forall s: slot_t do
    (state[s] = PENDING | state[s] = LOADING | state[s] = ACTIVE | state[s] = COMMITTED)
      -> (checked[s] & queued[s] = 0)
  end;

invariant "the load reads the loading slot"
  load_running -> state[load_slot] = LOADING;

liveness "every commit and selection can complete"
  !find(CHECKING) & !find(PENDING) & !find(LOADING);
