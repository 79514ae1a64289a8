-- Tracker bank read-modify-write pipeline, one rule per core_clk cycle.

const
  QPS: 2;                 -- local QPs of the bank
  PSN_MOD: 2;
  WINDOW: 2;
  RETRY_TIMEOUT: 1;       -- sweep visits
  RETRY_LIMIT: 1;
  CREDITS: 2;             -- send credits of the bank
  FORWARD_S1: true;       -- false drops the distance-2 forward
  FORWARD_S2: true;       -- false drops the distance-1 forward
  FORWARD_WRAPPER: true;  -- false drops the distance-3 forward in the macro wrapper

type
  qp_t: 0..QPS-1;
  psn_t: 0..PSN_MOD-1;
  offset_t: 0..WINDOW;
  timer_t: 0..RETRY_TIMEOUT-1;
  count_t: 0..RETRY_LIMIT-1;
  credit_t: 0..CREDITS;
  operation_t: enum { SEND, ACK, NAK, SWEEP, STATE };
  event_t: enum { NO_EVENT, EVENT_ACK, EVENT_NAK };

  word_t: record
    unacked_psn: psn_t;
    next_offset: offset_t;
    sent_offset: offset_t;
    retry_timer: timer_t;
    retry_count: count_t;
    stopped: boolean;
  end;

  stage_t: record
    valid: boolean;
    operation: operation_t;
    qp: qp_t;
    psn: psn_t;
    held: boolean;        -- sweep: a packet of the QP waits in the block
    word: word_t;
  end;

var
  -- TRACKER BANK
  memory: array [qp_t] of word_t;
  slot: 0..3;
  sweep_qp: qp_t;
  send_fifo: array [0..CREDITS-1] of qp_t;
  send_count: credit_t;
  s1: stage_t;            -- read data captured, distance-2 forward
  s2: stage_t;            -- distance-1 forward, update
  s3: stage_t;            -- write-back and outputs
  state_waiting: boolean;
  state_qp: qp_t;
  state_busy: boolean;    -- a state read is in the pipeline

  -- SCHEDULER AND SEND MERGE
  window_bit: array [qp_t] of boolean;
  pending: array [qp_t] of boolean;
  credits: credit_t;
  merge_count: credit_t;

  -- REFERENCE: every operation applied whole, in issue order
  reference: array [qp_t] of word_t;

-- OPERATIONS
function apply(operation: operation_t; psn: psn_t; held: boolean; word: word_t): word_t;
var
  result: word_t;
  d: psn_t;
begin
  result := word;
  d := (psn + PSN_MOD - word.unacked_psn) % PSN_MOD;
  switch operation
  case SEND:
    assert word.next_offset < WINDOW "send beyond the window";
    if word.next_offset = 0 then
      result.retry_timer := 0;
    end;
    result.next_offset := word.next_offset + 1;
    if word.sent_offset < result.next_offset then
      result.sent_offset := result.next_offset;
    end;
  case ACK:
    if d < word.sent_offset then
      result.unacked_psn := (psn + 1) % PSN_MOD;
      result.sent_offset := word.sent_offset - (d + 1);
      if word.next_offset > d then
        result.next_offset := word.next_offset - (d + 1);
      else
        result.next_offset := 0;
      end;
      result.retry_timer := 0;
      result.retry_count := 0;
    end;
  case NAK:
    if d <= word.sent_offset then
      result.unacked_psn := psn;
      result.sent_offset := word.sent_offset - d;
      result.next_offset := 0;
      result.retry_timer := 0;
      if d > 0 then
        result.retry_count := 0;
      end;
    end;
  case SWEEP:
    if !word.stopped & word.next_offset > 0 & !held then
      if word.retry_timer + 1 >= RETRY_TIMEOUT then
        result.retry_timer := 0;
        result.next_offset := 0;
        if word.retry_count + 1 >= RETRY_LIMIT then
          result.stopped := true;
        else
          result.retry_count := word.retry_count + 1;
        end;
      else
        result.retry_timer := word.retry_timer + 1;
      end;
    end;
  case STATE:
  endswitch;

  -- ownership of each field
  if operation != ACK & operation != NAK then
    assert result.unacked_psn = word.unacked_psn "unacked PSN written by its non-owner";
  end;
  if operation = STATE | operation = SEND then
    assert result.retry_count = word.retry_count "retry count written by its non-owner";
  end;
  if operation != SWEEP then
    assert result.stopped = word.stopped "stopped bit written by its non-owner";
  end;
  if operation = STATE | operation = SWEEP then
    assert result.sent_offset = word.sent_offset "sent offset written by its non-owner";
  end;
  if operation = STATE then
    assert result = word "state read writes";
  end;
  return result;
end;

function eligible(word: word_t): boolean;
begin
  return !word.stopped & word.next_offset < WINDOW;
end;

-- ONE CYCLE
-- Inputs: a grant from the scheduler, an ACK or NAK offered by the event queue and a new QP
-- state request. An event is offered only in a cycle that can take it, since the bank does not
-- look at it otherwise. The merge passes each packet on in the next cycle.
ruleset grant: 0..QPS; event: event_t; event_qp: qp_t; event_psn: psn_t; request: boolean do
  rule "cycle"
    (grant = QPS | (window_bit[grant] & !pending[grant] & credits > 0))
    & (event != NO_EVENT | (event_qp = 0 & event_psn = 0))
    & (event = NO_EVENT | (slot != 0 & send_count = 0 & !(state_waiting & !state_busy)))
    & (!request | !state_waiting)
  ==>
  var
    forwarded: word_t;
    updated: word_t;
    expected: word_t;
    drain: boolean;
    issue: stage_t;
    taken: boolean;
    send_taken: boolean;
  begin
    drain := merge_count > 0;

    -- WRITE-BACK (S3)
    if s3.valid then
      if s3.operation = STATE then
        state_busy := false;
      end;
      if s3.operation = SEND then
        window_bit[s3.qp] := eligible(s3.word);
        pending[s3.qp] := false;
        merge_count := merge_count + 1;
      elsif s3.operation != STATE then
        if !eligible(s3.word) then
          window_bit[s3.qp] := false;
        elsif !pending[s3.qp] then
          window_bit[s3.qp] := true;
        end;
      end;
    end;

    -- UPDATE (S2), reads the S3 register before this cycle's write lands
    if s2.valid then
      forwarded := s2.word;
      if FORWARD_S2 & s3.valid & s3.operation != STATE & s3.qp = s2.qp then
        forwarded := s3.word;
      end;
      updated := apply(s2.operation, s2.psn, s2.held, forwarded);

      -- The word written back is checked here, since the held bit goes no further.
      expected := apply(s2.operation, s2.psn, s2.held, reference[s2.qp]);
      if s2.operation = STATE then
        assert updated = reference[s2.qp] "QP state read returns a stale word";
      else
        assert updated = expected "write-back differs from the whole-operation result";
        reference[s2.qp] := expected;
      end;
    end;

    -- READ CAPTURE (S1)
    if s1.valid & FORWARD_S1 & s3.valid & s3.operation != STATE & s3.qp = s1.qp then
      s1.word := s3.word;
    end;

    -- MEMORY WRITE
    if FORWARD_WRAPPER & s3.valid & s3.operation != STATE then
      memory[s3.qp] := s3.word;
    end;

    -- ISSUE (S0): sweep one slot in four, then sends, then a QP state read, then events
    taken := false;
    send_taken := false;
    undefine issue;
    issue.valid := true;
    if slot = 0 then
      issue.operation := SWEEP;
      issue.qp := sweep_qp;
      issue.psn := 0;
      -- Held from the grant to the write-back of the QP's send, since the MAC here takes
      -- each packet at once. The message model has the stall.
      issue.held := pending[sweep_qp];
      sweep_qp := (sweep_qp + 1) % QPS;
    elsif send_count > 0 then
      issue.operation := SEND;
      issue.qp := send_fifo[0];
      issue.psn := 0;
      issue.held := false;
      send_taken := true;
    elsif state_waiting & !state_busy then
      issue.operation := STATE;
      issue.qp := state_qp;
      issue.psn := 0;
      issue.held := false;
      state_waiting := false;
      state_busy := true;
      undefine state_qp;
    elsif event != NO_EVENT then
      if event = EVENT_ACK then
        issue.operation := ACK;
      else
        issue.operation := NAK;
      end;
      issue.qp := event_qp;
      issue.psn := event_psn;
      issue.held := false;
    else
      issue.valid := false;
    end;
    if issue.valid then
      -- The macro wrapper returns this cycle's write data on a read of the same word.
      issue.word := memory[issue.qp];
    else
      undefine issue;
      issue.valid := false;
    end;
    if !FORWARD_WRAPPER & s3.valid & s3.operation != STATE then
      memory[s3.qp] := s3.word;
    end;
    slot := (slot + 1) % 4;

    -- PIPELINE ADVANCE
    s3 := s2;
    undefine s3.held;
    if s2.valid then
      s3.word := updated;
    end;
    s2 := s1;
    s1 := issue;

    -- SEND FIFO
    if send_taken then
      for i: 0..CREDITS-2 do
        if i + 1 < send_count then
          send_fifo[i] := send_fifo[i + 1];
        end;
      end;
      send_count := send_count - 1;
      undefine send_fifo[send_count];
    end;
    if grant != QPS then
      assert send_count < CREDITS "send FIFO overflow";
      send_fifo[send_count] := grant;
      send_count := send_count + 1;
      credits := credits - 1;
      window_bit[grant] := false;
      pending[grant] := true;
    end;

    -- SEND MERGE: one packet on, one credit back
    if drain then
      merge_count := merge_count - 1;
      credits := credits + 1;
    end;

    -- QP STATE REQUEST
    if request then
      state_waiting := true;
      state_qp := 0;
    end;
  end;
endruleset;

startstate
begin
  for q: qp_t do
    memory[q].unacked_psn := 0;
    memory[q].next_offset := 0;
    memory[q].sent_offset := 0;
    memory[q].retry_timer := 0;
    memory[q].retry_count := 0;
    memory[q].stopped := false;
    window_bit[q] := true;
    pending[q] := false;
  end;
  reference := memory;
  slot := 0;
  sweep_qp := 0;
  undefine send_fifo;
  send_count := 0;
  undefine s1;
  undefine s2;
  undefine s3;
  s1.valid := false;
  s2.valid := false;
  s3.valid := false;
  state_waiting := false;
  undefine state_qp;
  state_busy := false;
  credits := CREDITS;
  merge_count := 0;
end;

-- PROPERTIES
invariant "credits conserved"
  credits + send_count + merge_count
  + (s1.valid & s1.operation = SEND ? 1 : 0)
  + (s2.valid & s2.operation = SEND ? 1 : 0)
  + (s3.valid & s3.operation = SEND ? 1 : 0) = CREDITS;

invariant "next offset within sent offset"
  forall q: qp_t do reference[q].next_offset <= reference[q].sent_offset end;

invariant "idle memory matches the reference"
  (!s1.valid & !s2.valid & !s3.valid) -> memory = reference;
