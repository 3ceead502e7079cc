-- Host command protocol and table slot ownership

const
  SLOTS: 2;
  SESSIONS: 3;          -- host incarnations and session numbers, 1 to SESSIONS
  COMMANDS: 3;          -- commands per session after OPEN
  CHANNEL: 2;           -- datagrams in flight in each direction

  -- Set to false to let the host take any OPEN reply, which loses the
  -- nonce check and shows the stale-reply counterexample
  CHECK_NONCE: true;

  -- Set to true to accept slot writes in every state
  WRITE_ANY_STATE: false;

type
  slot_t: 0..SLOTS-1;
  session_t: 0..SESSIONS;
  sequence_t: 0..COMMANDS;
  channel_index_t: 0..CHANNEL-1;

  opcode_t: enum { OPEN, WRITE, COMMIT, SELECT };
  status_t: enum { OK, BAD_SESSION, SLOT_BUSY };
  slot_state_t: enum { EMPTY, CHECKING, COMMITTED, REJECTED, PENDING, LOADING, ACTIVE };

  command_t: record
    opcode: opcode_t;
    session: session_t;
    sequence: sequence_t;
    slot: slot_t;
    nonce: session_t;
  end;

  reply_t: record
    opcode: opcode_t;
    session: session_t;
    sequence: sequence_t;
    status: status_t;
    nonce: session_t;
  end;

  command_entry_t: record
    used: boolean;
    message: command_t;
  end;

  reply_entry_t: record
    used: boolean;
    message: reply_t;
  end;

var
  -- Host
  host_incarnation: session_t;
  host_session: session_t;
  host_sequence: sequence_t;
  host_waiting: boolean;
  host_command: command_t;

  -- Network
  to_device: array [channel_index_t] of command_entry_t;
  to_host: array [channel_index_t] of reply_entry_t;

  -- Command processor
  device_session: session_t;
  device_nonce: session_t;
  device_last: sequence_t;
  device_reply: reply_t;

  -- Slots
  slot_state: array [slot_t] of slot_state_t;
  slot_checked: array [slot_t] of boolean;    -- contents are those last checked
  slot_disturbed: array [slot_t] of boolean;  -- written while loading or streamed

  -- Observers
  issued: array [session_t] of array [sequence_t] of command_t;
  executed: array [session_t] of array [sequence_t] of 0..2;

-- Network helpers

function command_space(): boolean;
begin
  for i: channel_index_t do
    if !to_device[i].used then return true; endif;
  endfor;
  return false;
end;

procedure send_command(message: command_t);
begin
  for i: channel_index_t do
    if !to_device[i].used then
      to_device[i].used := true;
      to_device[i].message := message;
      return;
    endif;
  endfor;
end;

procedure send_reply(message: reply_t);
var placed: boolean;
begin
  placed := false;
  for i: channel_index_t do
    if !placed & !to_host[i].used then
      to_host[i].used := true;
      to_host[i].message := message;
      placed := true;
    endif;
  endfor;
  -- A full channel loses the reply, like any other loss
end;

procedure reply_with(opcode: opcode_t; session: session_t; sequence: sequence_t;
                     status: status_t; nonce: session_t);
var message: reply_t;
begin
  message.opcode := opcode;
  message.session := session;
  message.sequence := sequence;
  message.status := status;
  message.nonce := nonce;
  send_reply(message);
end;

-- Slot helpers

function slot_idle(s: slot_t): boolean;
begin
  return slot_state[s] = EMPTY | slot_state[s] = COMMITTED | slot_state[s] = REJECTED;
end;

function slot_in(state: slot_state_t): boolean;
begin
  for s: slot_t do
    if slot_state[s] = state then return true; endif;
  endfor;
  return false;
end;

-- Execute one command on the device

procedure execute(message: command_t);
var reply: reply_t;
begin
  assert executed[message.session][message.sequence] = 0 "command executed twice";
  assert issued[message.session][message.sequence] = message "executed a command the host did not issue";
  if message.sequence > 1 then
    assert executed[message.session][message.sequence - 1] = 1 "command executed out of order";
  endif;
  executed[message.session][message.sequence] := 1;

  reply.opcode := message.opcode;
  reply.session := message.session;
  reply.sequence := message.sequence;
  reply.nonce := 0;
  reply.status := OK;

  switch message.opcode
  case WRITE:
    if slot_state[message.slot] = LOADING | slot_state[message.slot] = ACTIVE then
      if WRITE_ANY_STATE then slot_disturbed[message.slot] := true; endif;
    endif;
    if slot_idle(message.slot) | WRITE_ANY_STATE then
      slot_state[message.slot] := EMPTY;
      slot_checked[message.slot] := false;
    else
      reply.status := SLOT_BUSY;
    endif;
  case COMMIT:
    if slot_idle(message.slot) then
      slot_state[message.slot] := CHECKING;
    else
      reply.status := SLOT_BUSY;
    endif;
  case SELECT:
    if slot_state[message.slot] = COMMITTED then
      for s: slot_t do
        if slot_state[s] = PENDING then slot_state[s] := COMMITTED; endif;
      endfor;
      slot_state[message.slot] := PENDING;
    elsif slot_state[message.slot] = ACTIVE & !slot_in(LOADING) then
      for s: slot_t do
        if slot_state[s] = PENDING then slot_state[s] := COMMITTED; endif;
      endfor;
    elsif slot_state[message.slot] = PENDING | slot_state[message.slot] = LOADING then
      -- already on its way
    else
      reply.status := SLOT_BUSY;
    endif;
  else
    error "unexpected opcode";
  endswitch;

  device_last := message.sequence;
  device_reply := reply;
  send_reply(reply);
end;

-- Host issues its next command

procedure host_issue(opcode: opcode_t; s: slot_t);
begin
  host_sequence := host_sequence + 1;
  host_command.opcode := opcode;
  host_command.session := host_session;
  host_command.sequence := host_sequence;
  host_command.slot := s;
  host_command.nonce := 0;
  issued[host_session][host_sequence] := host_command;
  host_waiting := true;
  send_command(host_command);
end;

procedure host_open();
begin
  host_session := 0;
  host_sequence := 0;
  host_command.opcode := OPEN;
  host_command.session := 0;
  host_command.sequence := 0;
  host_command.slot := 0;
  host_command.nonce := host_incarnation;
  host_waiting := true;
  if command_space() then send_command(host_command); endif;
end;

startstate
begin
  host_incarnation := 1;
  host_session := 0;
  host_sequence := 0;
  host_waiting := false;
  undefine host_command;
  for i: channel_index_t do
    to_device[i].used := false;
    undefine to_device[i].message;
    to_host[i].used := false;
    undefine to_host[i].message;
  endfor;
  device_session := 0;
  device_nonce := 0;
  device_last := 0;
  undefine device_reply;
  for s: slot_t do
    slot_state[s] := EMPTY;
    slot_checked[s] := false;
    slot_disturbed[s] := false;
  endfor;
  for a: session_t do
    for b: sequence_t do
      undefine issued[a][b];
      executed[a][b] := 0;
    endfor;
  endfor;
  host_open();
end;

-- Host

ruleset op: opcode_t; s: slot_t do
  rule "host sends next command"
    host_session != 0 & !host_waiting & host_sequence < COMMANDS & op != OPEN & command_space()
  ==>
    host_issue(op, s);
  endrule;
endruleset;

rule "host has finished"
  host_session != 0 & !host_waiting & host_sequence = COMMANDS
==>
  -- nothing more to send
endrule;

rule "host retransmits"
  host_waiting & command_space()
==>
  send_command(host_command);
endrule;

rule "host restarts"
  host_incarnation < SESSIONS
==>
  host_incarnation := host_incarnation + 1;
  host_open();
endrule;

ruleset i: channel_index_t do
  rule "host receives reply"
    to_host[i].used
  ==>
    alias reply: to_host[i].message do
      if host_waiting then
        if host_command.opcode = OPEN & reply.opcode = OPEN
           & (!CHECK_NONCE | reply.nonce = host_incarnation) then
          host_session := reply.session;
          host_sequence := 0;
          host_waiting := false;
          undefine host_command;
        elsif host_command.opcode != OPEN & reply.session = host_session
              & reply.sequence = host_sequence & reply.opcode = host_command.opcode then
          if reply.status = BAD_SESSION then
            if host_incarnation < SESSIONS then
              host_incarnation := host_incarnation + 1;
              host_open();
            endif;
          else
            assert executed[host_session][host_sequence] = 1 "reply without execution";
            assert issued[host_session][host_sequence] = host_command "reply for another command";
            host_waiting := false;
            undefine host_command;
          endif;
        endif;
      endif;
    endalias;
    to_host[i].used := false;
    undefine to_host[i].message;
  endrule;
endruleset;

-- Network faults

ruleset i: channel_index_t do
  rule "network loses command"
    to_device[i].used
  ==>
    to_device[i].used := false;
    undefine to_device[i].message;
  endrule;

  rule "network loses reply"
    to_host[i].used
  ==>
    to_host[i].used := false;
    undefine to_host[i].message;
  endrule;

  rule "network duplicates command"
    to_device[i].used & command_space()
  ==>
    send_command(to_device[i].message);
  endrule;
endruleset;

-- Command processor, one datagram at a time in any order of arrival

ruleset i: channel_index_t do
  rule "device receives command"
    to_device[i].used
  ==>
    alias message: to_device[i].message do
      if message.opcode = OPEN then
        if device_session = 0 | message.nonce != device_nonce then
          if device_session < SESSIONS then
            device_session := device_session + 1;
            device_nonce := message.nonce;
            device_last := 0;
            undefine device_reply;
            reply_with(OPEN, device_session, 0, OK, message.nonce);
          endif;
        else
          reply_with(OPEN, device_session, 0, OK, message.nonce);
        endif;
      elsif message.session != device_session | device_session = 0 then
        reply_with(message.opcode, message.session, message.sequence, BAD_SESSION, 0);
      elsif message.sequence = device_last + 1 then
        execute(message);
      elsif message.sequence = device_last & device_last != 0 then
        assert device_reply.opcode = message.opcode "replayed reply of another command";
        send_reply(device_reply);
      endif;
    endalias;
    to_device[i].used := false;
    undefine to_device[i].message;
  endrule;
endruleset;

-- Table checker and ping boundary

ruleset s: slot_t; good: boolean do
  rule "checker finishes"
    slot_state[s] = CHECKING
  ==>
    if good then
      slot_state[s] := COMMITTED;
      slot_checked[s] := true;
    else
      slot_state[s] := REJECTED;
    endif;
  endrule;
endruleset;

ruleset s: slot_t do
  rule "spare bank load starts"
    slot_state[s] = PENDING & !slot_in(LOADING)
  ==>
    slot_state[s] := LOADING;
  endrule;
endruleset;

rule "ping boundary"
  slot_in(LOADING)
==>
  for s: slot_t do
    if slot_state[s] = ACTIVE then slot_state[s] := COMMITTED; endif;
  endfor;
  for s: slot_t do
    if slot_state[s] = LOADING then slot_state[s] := ACTIVE; endif;
  endfor;
endrule;

-- Properties

invariant "one active, one pending, one loading"
  forall a: slot_t do forall b: slot_t do
    a != b ->
      !(slot_state[a] = ACTIVE & slot_state[b] = ACTIVE) &
      !(slot_state[a] = PENDING & slot_state[b] = PENDING) &
      !(slot_state[a] = LOADING & slot_state[b] = LOADING)
  end end;

invariant "selected tables are the checked contents"
  forall s: slot_t do
    (slot_state[s] = PENDING | slot_state[s] = LOADING | slot_state[s] = ACTIVE | slot_state[s] = COMMITTED)
      -> slot_checked[s]
  end;

invariant "a streamed table never changes"
  forall s: slot_t do !slot_disturbed[s] end;

invariant "no command runs twice"
  forall a: session_t do forall b: sequence_t do executed[a][b] <= 1 end end;

liveness "the host can always get its command answered"
  !host_waiting | device_session = SESSIONS;
