-- Go-back-N messages of one QP: tracker, packets waiting in the block, lossy ordered link, RoCE responder.

const
  PSN_MOD: 8;             -- PSN space, wraps once in PACKETS
  PACKETS: 12;            -- packets the QP has to deliver
  WINDOW: 3;
  HELD_DEPTH: 4;          -- granted packets waiting in the block, one per timeout up to RETRY_LIMIT
  LINK_DEPTH: 3;          -- messages in flight each way
  DROPS: 3;               -- losses over the whole run
  DUPLICATES: 2;          -- duplications over the whole run
  RETRY_LIMIT: 4;         -- above DROPS, so a stop is always an error
  USE_SENT_OFFSET: true;  -- false gives the tracker without a sent offset
  TIMEOUT_AFTER_SEND: true; -- false lets a timeout fire with nothing sent since the last rewind
  HELD_STOPS_TIMER: true; -- false lets a timeout fire while a packet waits in the block

type
  psn_t: 0..PSN_MOD-1;
  number_t: 0..PACKETS;   -- absolute packet number, known to the model only
  offset_t: 0..WINDOW;
  kind_t: enum { DATA, ACK, NAK };

  message_t: record
    kind: kind_t;
    psn: psn_t;
    number: number_t;     -- DATA: payload identity; ACK, NAK: packet the PSN stands for
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    slot: array [0..LINK_DEPTH-1] of message_t;
  end;

  held_t: record
    count: 0..HELD_DEPTH;
    number: array [0..HELD_DEPTH-1] of number_t;
  end;

var
  -- TRACKER
  unacked: number_t;
  next_offset: offset_t;
  sent_offset: offset_t;
  retry_count: 0..RETRY_LIMIT-1;
  stopped: boolean;
  highest_sent: number_t; -- highest number sent plus one, a model variable

  -- BLOCK: granted packets, oldest first, until the MAC takes them
  held: held_t;

  -- RESPONDER
  expected: number_t;
  nak_sent: boolean;

  -- LINK
  forward: link_t;
  reverse: link_t;
  drops: 0..DROPS;
  duplicates: 0..DUPLICATES;

-- HELPERS
function psn_of(number: number_t): psn_t;
begin
  return number % PSN_MOD;
end;

function distance(later: psn_t; earlier: psn_t): psn_t;
begin
  return (later + PSN_MOD - earlier) % PSN_MOD;
end;

procedure push(var link: link_t; kind: kind_t; psn: psn_t; number: number_t);
begin
  assert link.count < LINK_DEPTH "push to a full link";
  link.slot[link.count].kind := kind;
  link.slot[link.count].psn := psn;
  link.slot[link.count].number := number;
  link.count := link.count + 1;
end;

procedure remove(var link: link_t; position: 0..LINK_DEPTH-1);
begin
  for i: 0..LINK_DEPTH-2 do
    if i >= position then
      link.slot[i] := link.slot[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.slot[link.count];
end;

procedure insert_copy(var link: link_t; position: 0..LINK_DEPTH-1);
begin
  for step: 1..LINK_DEPTH-1 do
    if LINK_DEPTH - step > position & LINK_DEPTH - step <= link.count then
      link.slot[LINK_DEPTH - step] := link.slot[LINK_DEPTH - step - 1];
    end;
  end;
  link.count := link.count + 1;
end;

function max_offset(a: offset_t; b: offset_t): offset_t;
begin
  if a > b then
    return a;
  else
    return b;
  end;
end;

-- TRACKER RULES
rule "send"
  !stopped & next_offset < WINDOW & unacked + next_offset < PACKETS & held.count < HELD_DEPTH
==>
begin
  held.number[held.count] := unacked + next_offset;
  held.count := held.count + 1;
  next_offset := next_offset + 1;
  sent_offset := max_offset(sent_offset, next_offset);
  if unacked + next_offset > highest_sent then
    highest_sent := unacked + next_offset;
  end;
end;

-- The timer runs only while the QP has sent since its last rewind (next offset not zero) and
-- none of its packets waits in the block. A timeout is taken to exceed the round trip, so it
-- comes only on an empty link.
rule "timeout"
  !stopped & forward.count = 0 & reverse.count = 0
  & (held.count = 0 | !HELD_STOPS_TIMER)
  & (next_offset > 0 | (!TIMEOUT_AFTER_SEND & sent_offset > 0))
==>
begin
  next_offset := 0;
  if retry_count + 1 >= RETRY_LIMIT then
    stopped := true;
  else
    retry_count := retry_count + 1;
  end;
end;

rule "tracker takes ACK or NAK"
  reverse.count > 0
==>
var
  message: message_t;
  d: psn_t;
  in_flight: boolean;
begin
  message := reverse.slot[0];
  remove(reverse, 0);
  d := distance(message.psn, psn_of(unacked));
  assert message.kind != DATA "data packet at the tracker";

  if message.kind = ACK then
    assert message.number < highest_sent "ACK of a PSN never sent";
    if USE_SENT_OFFSET then
      in_flight := d < sent_offset;
    else
      in_flight := d < next_offset;
    end;
    if in_flight then
      assert unacked + d = message.number "ACK PSN taken for another packet";
      unacked := unacked + d + 1;
      sent_offset := sent_offset - (d + 1);
      if next_offset > d then
        next_offset := next_offset - (d + 1);
      else
        next_offset := 0;
      end;
      retry_count := 0;
    else
      assert message.number < unacked "ACK of an unacknowledged PSN ignored";
    end;
  else
    assert message.number <= highest_sent "NAK beyond the next PSN";
    if USE_SENT_OFFSET then
      in_flight := d <= sent_offset;
    else
      in_flight := d <= next_offset;
    end;
    if in_flight then
      assert unacked + d = message.number "NAK PSN taken for another packet";
      unacked := unacked + d;
      sent_offset := sent_offset - d;
      next_offset := 0;
      if d > 0 then
        retry_count := 0;
      end;
    else
      assert message.number < unacked "NAK of an unacknowledged PSN ignored";
    end;
  end;
end;

-- BLOCK RULES
-- The MAC may stall for any time, so the oldest packet moves onto the link only when this
-- rule is chosen.
rule "MAC takes packet"
  held.count > 0 & forward.count < LINK_DEPTH
==>
var
  number: number_t;
begin
  number := held.number[0];
  for i: 0..HELD_DEPTH-2 do
    if i + 1 < held.count then
      held.number[i] := held.number[i + 1];
    end;
  end;
  held.count := held.count - 1;
  undefine held.number[held.count];
  push(forward, DATA, psn_of(number), number);
end;

-- RESPONDER RULES
rule "responder takes packet"
  forward.count > 0 & reverse.count < LINK_DEPTH
==>
var
  message: message_t;
  d: psn_t;
begin
  message := forward.slot[0];
  remove(forward, 0);
  assert message.kind = DATA "ACK or NAK at the responder";
  d := distance(message.psn, psn_of(expected));

  if d = 0 then
    assert message.number = expected "packet data differs from its PSN";
    expected := expected + 1;
    nak_sent := false;
    push(reverse, ACK, message.psn, message.number);
  elsif d < PSN_MOD / 2 then
    assert d < WINDOW "packet beyond the window";
    if !nak_sent then
      push(reverse, NAK, psn_of(expected), expected);
      nak_sent := true;
    end;
  else
    -- Duplicate: a RoCE responder acknowledges its newest PSN, not the duplicate's.
    assert expected > 0 "duplicate before the first packet";
    push(reverse, ACK, psn_of(expected - 1), expected - 1);
  end;
end;

-- LINK RULES
ruleset position: 0..LINK_DEPTH-1 do
  rule "drop data"
    drops < DROPS & position < forward.count
  ==>
  begin
    remove(forward, position);
    drops := drops + 1;
  end;

  rule "drop ACK or NAK"
    drops < DROPS & position < reverse.count
  ==>
  begin
    remove(reverse, position);
    drops := drops + 1;
  end;

  rule "duplicate data"
    duplicates < DUPLICATES & position < forward.count & forward.count < LINK_DEPTH
  ==>
  begin
    insert_copy(forward, position);
    duplicates := duplicates + 1;
  end;

  rule "duplicate ACK or NAK"
    duplicates < DUPLICATES & position < reverse.count & reverse.count < LINK_DEPTH
  ==>
  begin
    insert_copy(reverse, position);
    duplicates := duplicates + 1;
  end;
endruleset;

startstate
begin
  unacked := 0;
  next_offset := 0;
  sent_offset := 0;
  retry_count := 0;
  stopped := false;
  highest_sent := 0;
  expected := 0;
  nak_sent := false;
  held.count := 0;
  undefine held.number;
  forward.count := 0;
  reverse.count := 0;
  undefine forward.slot;
  undefine reverse.slot;
  drops := 0;
  duplicates := 0;
end;

-- PROPERTIES
invariant "next offset within sent offset"
  next_offset <= sent_offset;

invariant "tracker never ahead of the responder"
  unacked <= expected & expected <= highest_sent;

invariant "healthy QP never stopped"
  !stopped;

liveness "every packet delivered and acknowledged"
  expected = PACKETS & unacked = PACKETS;
