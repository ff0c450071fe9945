-- Message protocol of one slice: descriptors, commands and release records

const
  DOMAINS: 2;
  SLOTS: 2;
  WINDOW: 2;
  MESSAGES: 3;
  PACKETS: 2;
  LAST_PACKET: 1;

  -- Sequence numbers wrap at 8 instead of 2^16. No message lies more than two positions from
  -- next_seq, so the window test sees the same positions as at full width.
  SEQ_MOD: 8;

  REPEATS: 2;
  MAX_BYTES: 7;
  NONE: MESSAGES;

type
  domain_t: 0..DOMAINS-1;
  slot_t: 0..SLOTS-1;
  message_t: 0..MESSAGES-1;
  message_or_none_t: 0..MESSAGES;
  packet_t: 0..PACKETS-1;
  seq_t: 0..SEQ_MOD-1;
  position_t: 0..WINDOW-1;
  bytes_t: 0..MAX_BYTES;
  accept_count_t: 0..REPEATS+1;

  outcome_t: enum { ACCEPTED, MALFORMED, TAG_MISMATCH, OUT_OF_WINDOW, DUPLICATE, OVERRUN };

  context_t: record
    open: boolean;
    domain: domain_t;
    seq: seq_t;
    required: boolean;
    end_known: boolean;
    bytes: bytes_t;
    end_offset: bytes_t;
    cookie: message_t;
  end;

  domain_state_t: record
    next_seq: seq_t;
    open_count: 0..SLOTS;
    error_flag: boolean;
    done: array [position_t] of boolean;
  end;

var
  -- tracker state
  context: array [slot_t] of context_t;
  scoreboard: array [domain_t] of domain_state_t;

  -- sender and queue engine
  base_seq: array [domain_t] of seq_t;
  slot_of: array [message_t] of slot_t;
  required_of: array [message_t] of boolean;
  accepted: array [message_t] of array [packet_t] of accept_count_t;
  flushed: array [message_t] of boolean;
  released: array [message_t] of boolean;
  expected_seq: array [domain_t] of seq_t;
  error_seen: array [domain_t] of boolean;
  repeats_left: 0..REPEATS;
  inits_left: 0..1;
  quiet: boolean;

-- Message layout
-- Messages 0 and 1 are the first two of domain 0, message 2 is the first of domain 1.

function domain_of(m: message_t): domain_t;
begin
  if m = 2 then
    return 1;
  endif;
  return 0;
end;

function index_of(m: message_t): position_t;
begin
  if m = 1 then
    return 1;
  endif;
  return 0;
end;

function packet_length(m: message_t; p: packet_t): bytes_t;
begin
  if m = 2 & p = 0 then
    return 2;
  endif;
  return 1;
end;

function packet_offset(m: message_t; p: packet_t): bytes_t;
begin
  if p = 0 then
    return 0;
  endif;
  return packet_length(m, 0);
end;

function message_end(m: message_t): bytes_t;
begin
  return packet_offset(m, LAST_PACKET) + packet_length(m, LAST_PACKET);
end;

function seq_of(m: message_t): seq_t;
begin
  return (base_seq[domain_of(m)] + index_of(m)) % SEQ_MOD;
end;

function position_of(seq: seq_t; next: seq_t): seq_t;
begin
  return (seq + SEQ_MOD - next) % SEQ_MOD;
end;

function message_at(d: domain_t; seq: seq_t): message_or_none_t;
begin
  for m: message_t do
    if domain_of(m) = d & seq_of(m) = seq then
      return m;
    endif;
  endfor;
  return NONE;
end;

-- Sender's view of a message

function counted_bytes(m: message_t): 0..12;
var
  sum: 0..12;
begin
  sum := 0;
  for p: packet_t do
    sum := sum + accepted[m][p] * packet_length(m, p);
  endfor;
  return sum;
end;

function end_seen(m: message_t): boolean;
begin
  return accepted[m][LAST_PACKET] > 0;
end;

function complete(m: message_t): boolean;
begin
  return end_seen(m) & counted_bytes(m) = message_end(m);
end;

function started(m: message_t): boolean;
begin
  return exists p: packet_t do accepted[m][p] > 0 endexists;
end;

function repeat_counted(m: message_t): boolean;
begin
  return exists p: packet_t do accepted[m][p] > 1 endexists;
end;

function finished(m: message_t): boolean;
begin
  return complete(m) | flushed[m] | released[m];
end;

function in_progress(m: message_t): boolean;
begin
  return started(m) & !finished(m);
end;

function slot_taken_by_other(m: message_t): boolean;
begin
  return exists other: message_t do
    other != m & slot_of[other] = slot_of[m] & in_progress(other)
  endexists;
end;

-- Queue engine checks every record

procedure receive_record(d: domain_t; first_seq: seq_t; count: 0..WINDOW; slot: slot_t;
                         bytes: bytes_t; cookie: message_t; error_flag: boolean);
var
  m: message_or_none_t;
  head: message_t;
begin
  assert first_seq = expected_seq[d] "record does not start at the next sequence of its domain";
  assert count >= 1 "record releases no message";

  for i := 0 to count - 1 do
    m := message_at(d, (first_seq + i) % SEQ_MOD);
    assert m != NONE "record releases a message that was never sent";
    assert !released[m] "message released twice";
    assert complete(m) | flushed[m] "message released before it is done";
    released[m] := true;
  endfor;

  head := message_at(d, first_seq);
  assert cookie = head "record carries the cookie of another message";
  assert slot = slot_of[head] "record carries the slot of another message";
  if flushed[head] & !complete(head) then
    if end_seen(head) then
      assert bytes = message_end(head) "flushed record bytes are not the end";
    else
      assert bytes = 0 "flushed record without an end reports bytes";
    endif;
  else
    assert bytes = message_end(head) "record bytes are not the message length";
  endif;

  assert error_flag = error_seen[d] "record error flag differs from the drops and flushes seen";
  error_seen[d] := false;
  expected_seq[d] := (first_seq + count) % SEQ_MOD;
end;

-- Release the run at the head of a domain

procedure release_run(d: domain_t; slot: slot_t; bytes: bytes_t; cookie: message_t);
var
  run: 0..WINDOW;
  first_seq: seq_t;
  error_flag: boolean;
begin
  if !scoreboard[d].done[0] then
    return;
  endif;

  run := 0;
  for i: position_t do
    if run = i & scoreboard[d].done[i] then
      run := run + 1;
    endif;
  endfor;

  first_seq := scoreboard[d].next_seq;
  error_flag := scoreboard[d].error_flag;
  for i: position_t do
    if i + run < WINDOW then
      scoreboard[d].done[i] := scoreboard[d].done[i + run];
    else
      scoreboard[d].done[i] := false;
    endif;
  endfor;
  scoreboard[d].next_seq := (first_seq + run) % SEQ_MOD;
  scoreboard[d].error_flag := false;

  receive_record(d, first_seq, run, slot, bytes, cookie, error_flag);
end;

procedure close_context(s: slot_t);
begin
  undefine context[s];
  context[s].open := false;
end;

-- Tracker: one descriptor, processed whole

function classify(m: message_t; p: packet_t; malformed: boolean): outcome_t;
var
  d: domain_t;
  s: slot_t;
  seq: seq_t;
  position: seq_t;
  received: bytes_t;
  new_end: bytes_t;
begin
  d := domain_of(m);
  s := slot_of[m];
  seq := seq_of(m);

  if malformed then
    return MALFORMED;
  endif;

  if context[s].open then
    if context[s].domain != d | context[s].seq != seq then
      return TAG_MISMATCH;
    endif;
  endif;

  position := position_of(seq, scoreboard[d].next_seq);
  if position >= WINDOW then
    return OUT_OF_WINDOW;
  endif;

  if !context[s].open then
    if scoreboard[d].done[position] then
      return DUPLICATE;
    endif;
    received := 0;
  else
    received := context[s].bytes;
  endif;

  -- The end test counts the bytes of this packet too, so a last packet that lands behind
  -- bytes already counted cannot leave the count past the end.
  if context[s].open & context[s].end_known then
    if received + packet_length(m, p) > context[s].end_offset then
      return OVERRUN;
    endif;
  elsif p = LAST_PACKET then
    new_end := packet_offset(m, p) + packet_length(m, p);
    if received + packet_length(m, p) > new_end then
      return OVERRUN;
    endif;
  endif;

  return ACCEPTED;
end;

procedure accept_packet(m: message_t; p: packet_t);
var
  d: domain_t;
  s: slot_t;
  position: position_t;
begin
  d := domain_of(m);
  s := slot_of[m];
  position := position_of(seq_of(m), scoreboard[d].next_seq);

  if !context[s].open then
    context[s].open := true;
    context[s].domain := d;
    context[s].seq := seq_of(m);
    context[s].required := required_of[m];
    context[s].end_known := false;
    context[s].bytes := 0;
    context[s].cookie := m;
    scoreboard[d].open_count := scoreboard[d].open_count + 1;
  endif;

  context[s].bytes := context[s].bytes + packet_length(m, p);
  if p = LAST_PACKET & !context[s].end_known then
    context[s].end_known := true;
    context[s].end_offset := packet_offset(m, p) + packet_length(m, p);
  endif;
  accepted[m][p] := accepted[m][p] + 1;

  if context[s].end_known & context[s].bytes = context[s].end_offset then
    assert repeat_counted(m) | forall q: packet_t do accepted[m][q] > 0 endforall
      "message done before all its packets arrived";
    assert !scoreboard[d].done[position] "message done at a position already done";
    close_context(s);
    scoreboard[d].open_count := scoreboard[d].open_count - 1;
    scoreboard[d].done[position] := true;
    release_run(d, s, message_end(m), m);
  endif;
end;

procedure descriptor(m: message_t; p: packet_t; malformed: boolean);
var
  outcome: outcome_t;
  was_released: boolean;
  was_waiting: boolean;
  was_open: boolean;
  first_arrival: boolean;
begin
  was_released := released[m];
  was_waiting := (complete(m) | flushed[m]) & !released[m];
  was_open := in_progress(m) & !repeat_counted(m);
  first_arrival := accepted[m][p] = 0;

  outcome := classify(m, p, malformed);
  if outcome = ACCEPTED then
    accept_packet(m, p);
  elsif outcome != MALFORMED then
    scoreboard[domain_of(m)].error_flag := true;
    error_seen[domain_of(m)] := true;
  endif;

  -- Outcomes the sender relies on
  if !malformed then
    if was_released then
      assert outcome = OUT_OF_WINDOW | outcome = TAG_MISMATCH "packet of a released message not dropped as out of window";
    endif;
    if was_waiting then
      assert outcome = DUPLICATE | outcome = TAG_MISMATCH "packet of a waiting done message not dropped as duplicate";
    endif;
    if was_open & first_arrival then
      assert outcome = ACCEPTED "packet of an open message was dropped";
    endif;
    if !started(m) & !finished(m) & !slot_taken_by_other(m) then
      assert outcome = ACCEPTED "opening packet of a message with a free slot was dropped";
    endif;
  endif;
end;

-- Tracker: SLOT_FLUSH and DOMAIN_INIT

procedure slot_flush(d: domain_t; s: slot_t);
var
  m: message_or_none_t;
  position: seq_t;
  bytes: bytes_t;
begin
  if !context[s].open then
    return;
  endif;
  if context[s].domain != d then
    return;
  endif;

  m := message_at(d, context[s].seq);
  assert m != NONE "open context belongs to no message";
  position := position_of(context[s].seq, scoreboard[d].next_seq);
  assert position < WINDOW "flushed message lies outside the window";

  if context[s].end_known then
    bytes := context[s].end_offset;
  else
    bytes := 0;
  endif;
  if context[s].required then
    scoreboard[d].error_flag := true;
    error_seen[d] := true;
  endif;
  flushed[m] := true;
  close_context(s);
  scoreboard[d].open_count := scoreboard[d].open_count - 1;
  scoreboard[d].done[position] := true;
  release_run(d, s, bytes, m);
end;

procedure domain_init(d: domain_t; start: seq_t);
begin
  if scoreboard[d].open_count > 0 then
    assert exists m: message_t do domain_of(m) = d & in_progress(m) endexists
      "DOMAIN_INIT refused with no message open";
    return;
  endif;
  assert !exists m: message_t do domain_of(m) = d & in_progress(m) endexists
    "DOMAIN_INIT accepted while a message is open";

  scoreboard[d].next_seq := start;
  scoreboard[d].error_flag := false;
  for i: position_t do
    scoreboard[d].done[i] := false;
  endfor;

  -- The sender starts the domain again from the new start sequence.
  base_seq[d] := start;
  expected_seq[d] := start;
  error_seen[d] := false;
  for m: message_t do
    if domain_of(m) = d then
      flushed[m] := false;
      released[m] := false;
      for p: packet_t do
        accepted[m][p] := 0;
      endfor;
    endif;
  endfor;
end;

-- Start state
-- Slots are interchangeable, so message 0 always takes slot 0. The head of domain 0 is the
-- only message that is not required.

ruleset slot1: slot_t; slot2: slot_t do
  startstate "reset"
  begin
    for s: slot_t do
      close_context(s);
    endfor;
    for d: domain_t do
      scoreboard[d].next_seq := 0;
      scoreboard[d].open_count := 0;
      scoreboard[d].error_flag := false;
      for i: position_t do
        scoreboard[d].done[i] := false;
      endfor;
      base_seq[d] := 0;
      expected_seq[d] := 0;
      error_seen[d] := false;
    endfor;
    slot_of[0] := 0;
    slot_of[1] := slot1;
    slot_of[2] := slot2;
    for m: message_t do
      required_of[m] := m != 0;
      flushed[m] := false;
      released[m] := false;
      for p: packet_t do
        accepted[m][p] := 0;
      endfor;
    endfor;
    repeats_left := REPEATS;
    inits_left := 1;
    quiet := false;
  end;
endruleset;

-- Sender

ruleset m: message_t; p: packet_t do
  rule "packet arrives"
    accepted[m][p] = 0
  ==>
  begin
    descriptor(m, p, false);
  end;

  rule "packet repeated"
    !quiet & accepted[m][p] > 0 & repeats_left > 0
  ==>
  begin
    repeats_left := repeats_left - 1;
    descriptor(m, p, false);
  end;

  rule "malformed descriptor"
    !quiet
  ==>
  begin
    descriptor(m, p, true);
  end;
endruleset;

-- Software

ruleset d: domain_t; s: slot_t do
  rule "SLOT_FLUSH"
    !quiet
  ==>
  begin
    slot_flush(d, s);
  end;
endruleset;

-- A start of 7 makes the sequence numbers wrap inside the window.
ruleset d: domain_t; start: seq_t do
  rule "DOMAIN_INIT"
    !quiet & inits_left > 0 & (start = 0 | start = SEQ_MOD - 1)
  ==>
  begin
    inits_left := 0;
    domain_init(d, start);
  end;
endruleset;

-- From here on only packets that were never counted arrive, with no repeat and no command.
rule "traffic settles"
  !quiet
==>
begin
  quiet := true;
end;

-- Slot ownership

invariant "open context holds exactly one open message"
  forall s: slot_t do
    context[s].open ->
      (message_at(context[s].domain, context[s].seq) != NONE &
       slot_of[message_at(context[s].domain, context[s].seq)] = s &
       in_progress(message_at(context[s].domain, context[s].seq)))
  endforall;

invariant "open message holds its slot"
  forall m: message_t do
    in_progress(m) ->
      (context[slot_of[m]].open &
       context[slot_of[m]].domain = domain_of(m) &
       context[slot_of[m]].seq = seq_of(m))
  endforall;

invariant "open message lies in the window"
  forall m: message_t do
    in_progress(m) ->
      position_of(seq_of(m), scoreboard[domain_of(m)].next_seq) < WINDOW
  endforall;

-- Data

invariant "context counts the bytes accepted"
  forall m: message_t do
    in_progress(m) ->
      (context[slot_of[m]].bytes = counted_bytes(m) &
       context[slot_of[m]].end_known = end_seen(m) &
       (end_seen(m) -> context[slot_of[m]].end_offset = message_end(m)) &
       context[slot_of[m]].cookie = m &
       context[slot_of[m]].required = required_of[m])
  endforall;

invariant "count stays below a known end"
  forall s: slot_t do
    (context[s].open & context[s].end_known) ->
      context[s].bytes < context[s].end_offset
  endforall;

invariant "open count matches open messages"
  forall d: domain_t do
    scoreboard[d].open_count =
      (exists m: message_t do domain_of(m) = d & index_of(m) = 0 & in_progress(m) endexists ? 1 : 0) +
      (exists m: message_t do domain_of(m) = d & index_of(m) = 1 & in_progress(m) endexists ? 1 : 0)
  endforall;

invariant "done window marks done messages not released"
  forall d: domain_t do
    forall i: position_t do
      scoreboard[d].done[i] =
        (message_at(d, (scoreboard[d].next_seq + i) % SEQ_MOD) != NONE &
         (complete(message_at(d, (scoreboard[d].next_seq + i) % SEQ_MOD)) |
          flushed[message_at(d, (scoreboard[d].next_seq + i) % SEQ_MOD)]) &
         !released[message_at(d, (scoreboard[d].next_seq + i) % SEQ_MOD)])
    endforall
  endforall;

-- Release order

invariant "head position is never left done"
  forall d: domain_t do
    !scoreboard[d].done[0]
  endforall;

invariant "queue engine and tracker agree on next_seq"
  forall d: domain_t do
    expected_seq[d] = scoreboard[d].next_seq
  endforall;

invariant "released messages are exactly those before next_seq"
  forall m: message_t do
    released[m] =
      (index_of(m) < position_of(scoreboard[domain_of(m)].next_seq, base_seq[domain_of(m)]))
  endforall;

invariant "error flag matches drops and flushes seen"
  forall d: domain_t do
    scoreboard[d].error_flag = error_seen[d]
  endforall;

-- Deadlock
-- A message stalls when a repeat was counted while it was open and its count can no longer
-- meet its end, when an earlier message of its domain stalls, or when its slot is held by a
-- stalled message.

function stuck(m: message_t): boolean;
begin
  return in_progress(m) & repeat_counted(m);
end;

function slot_blocked(m: message_t): boolean;
begin
  return !started(m) & !finished(m) &
    exists other: message_t do
      other != m & slot_of[other] = slot_of[m] & stuck(other)
    endexists;
end;

function stalled(m: message_t): boolean;
var
  earlier: boolean;
begin
  earlier := false;
  if index_of(m) = 1 then
    earlier := !released[0] & (stuck(0) | slot_blocked(0));
  endif;
  return !released[m] & (stuck(m) | slot_blocked(m) | earlier);
end;

liveness "every message that is not stalled is released"
  forall m: message_t do
    released[m] | stalled(m)
  endforall;
