-- Host command protocol over a lossy network

-- Commands are abstract here (two opcodes, so a reply of one command taken
-- for another shows up); what they do to the table slots is in the slot
-- pipeline model.

const
  NONCES: 3;            -- OPEN attempts, by a restarted host or after BAD_SESSION
  SESSIONS: 3;          -- session numbers the device can hand out
  COMMANDS: 2;          -- commands per session after OPEN
  CHANNEL: 2;           -- datagrams in flight in each direction

  -- Set to false to let the host take any OPEN reply, without the nonce
  -- check; the model then finds the stale-reply counterexample
  CHECK_NONCE: true;

  -- Set to false to execute every command that does not repeat the last
  -- number, instead of only the next; the model then finds a delayed
  -- duplicate that runs twice
  NEXT_ONLY: true;

type
  nonce_t: 0..NONCES;
  session_t: 0..SESSIONS;
  sequence_t: 0..COMMANDS;
  channel_index_t: 0..CHANNEL-1;

  opcode_t: enum { OPEN, FIRST, SECOND };
  status_t: enum { OK, BAD_SESSION };

  message_t: record
    opcode: opcode_t;
    session: session_t;
    sequence: sequence_t;
    nonce: nonce_t;
    status: status_t;
  end;

  entry_t: record
    used: boolean;
    message: message_t;
  end;

var
  -- Host
  host_nonce: nonce_t;
  host_session: session_t;
  host_sequence: sequence_t;
  host_waiting: boolean;
  host_opcode: opcode_t;

  -- Network
  to_device: array [channel_index_t] of entry_t;
  to_host: array [channel_index_t] of entry_t;

  -- Command processor
  device_session: session_t;
  device_nonce: nonce_t;
  device_last: sequence_t;
  device_reply: message_t;

  -- Observers: which OPEN owns each session, what was issued in it and
  -- how often the device ran it
  owner: array [session_t] of nonce_t;
  issued: array [session_t] of array [sequence_t] of opcode_t;
  executed: array [session_t] of array [sequence_t] of 0..2;

-- Network

function space(channel: array [channel_index_t] of entry_t): boolean;
begin
  for i: channel_index_t do
    if !channel[i].used then return true; endif;
  endfor;
  return false;
end;

procedure push(var channel: array [channel_index_t] of entry_t; message: message_t);
var placed: boolean;
begin
  -- A full channel loses the datagram, like any other loss
  placed := false;
  for i: channel_index_t do
    if !placed & !channel[i].used then
      channel[i].used := true;
      channel[i].message := message;
      placed := true;
    endif;
  endfor;
end;

procedure pop(var channel: array [channel_index_t] of entry_t; i: channel_index_t);
begin
  channel[i].used := false;
  undefine channel[i].message;
end;

procedure reply(opcode: opcode_t; session: session_t; sequence: sequence_t;
                nonce: nonce_t; status: status_t);
var message: message_t;
begin
  message.opcode := opcode;
  message.session := session;
  message.sequence := sequence;
  message.nonce := nonce;
  message.status := status;
  push(to_host, message);
end;

-- Host

procedure host_send();
var message: message_t;
begin
  message.opcode := host_opcode;
  message.session := host_session;
  message.sequence := host_sequence;
  message.status := OK;
  if host_opcode = OPEN then
    message.nonce := host_nonce;
  else
    message.nonce := 0;
  endif;
  push(to_device, message);
end;

procedure host_open();
begin
  host_session := 0;
  host_sequence := 0;
  host_opcode := OPEN;
  host_waiting := true;
  host_send();
end;

startstate
begin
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
  for a: session_t do
    owner[a] := 0;
    for b: sequence_t do
      undefine issued[a][b];
      executed[a][b] := 0;
    endfor;
  endfor;
  host_nonce := 1;
  host_open();
end;

ruleset opcode: opcode_t do
  rule "host sends its next command"
    host_session != 0 & !host_waiting & host_sequence < COMMANDS & opcode != OPEN
  ==>
    host_sequence := host_sequence + 1;
    host_opcode := opcode;
    host_waiting := true;
    issued[host_session][host_sequence] := opcode;
    host_send();
  endrule;
endruleset;

rule "host retransmits"
  host_waiting & space(to_device)
==>
  host_send();
endrule;

rule "host restarts"
  host_nonce < NONCES
==>
  host_nonce := host_nonce + 1;
  host_open();
endrule;

rule "host has finished"
  host_session != 0 & !host_waiting & host_sequence = COMMANDS
==>
  -- nothing left to send
endrule;

ruleset i: channel_index_t do
  rule "host receives a reply"
    to_host[i].used
  ==>
    alias message: to_host[i].message do
      if host_waiting & host_opcode = OPEN & message.opcode = OPEN then
        if !CHECK_NONCE | message.nonce = host_nonce then
          host_session := message.session;
          host_waiting := false;
        endif;
      elsif host_waiting & message.opcode = host_opcode
            & message.session = host_session & message.sequence = host_sequence then
        if message.status = BAD_SESSION then
          if host_nonce < NONCES then
            host_nonce := host_nonce + 1;
            host_open();
          endif;
        else
          assert owner[host_session] = host_nonce "host took a session of another host";
          assert executed[host_session][host_sequence] = 1 "reply for a command that did not run once";
          host_waiting := false;
        endif;
      endif;
    endalias;
    pop(to_host, i);
  endrule;
endruleset;

-- Network faults

ruleset i: channel_index_t do
  rule "network loses a command"
    to_device[i].used
  ==>
    pop(to_device, i);
  endrule;

  rule "network loses a reply"
    to_host[i].used
  ==>
    pop(to_host, i);
  endrule;

  rule "network duplicates a command"
    to_device[i].used & space(to_device)
  ==>
    push(to_device, to_device[i].message);
  endrule;
endruleset;

-- Command processor, one datagram at a time in any order of arrival

procedure execute(message: message_t);
begin
  assert executed[message.session][message.sequence] = 0 "command ran twice";
  assert issued[message.session][message.sequence] = message.opcode "ran a command nobody issued";
  if message.sequence > 1 then
    assert executed[message.session][message.sequence - 1] = 1 "command ran out of order";
  endif;
  executed[message.session][message.sequence] := 1;
  device_last := message.sequence;
  device_reply := message;
  device_reply.status := OK;
  push(to_host, device_reply);
end;

ruleset i: channel_index_t do
  rule "device receives a command"
    to_device[i].used
  ==>
    alias message: to_device[i].message do
      if message.opcode = OPEN then
        if device_session != 0 & message.nonce = device_nonce then
          reply(OPEN, device_session, 0, message.nonce, OK);
        elsif device_session < SESSIONS then
          device_session := device_session + 1;
          device_nonce := message.nonce;
          device_last := 0;
          undefine device_reply;
          owner[device_session] := message.nonce;
          reply(OPEN, device_session, 0, message.nonce, OK);
        endif;
      elsif device_session = 0 | message.session != device_session then
        reply(message.opcode, message.session, message.sequence, 0, BAD_SESSION);
      elsif message.sequence = device_last + 1
            | (!NEXT_ONLY & message.sequence != device_last) then
        execute(message);
      elsif message.sequence = device_last & device_last != 0 then
        assert device_reply.opcode = message.opcode "stored reply of another command";
        push(to_host, device_reply);
      endif;
    endalias;
    pop(to_device, i);
  endrule;
endruleset;

-- Properties

invariant "no command runs twice"
  forall a: session_t do forall b: sequence_t do executed[a][b] <= 1 end end;

liveness "the host can always get an answer"
  !host_waiting | device_session = SESSIONS | host_nonce = NONCES;
