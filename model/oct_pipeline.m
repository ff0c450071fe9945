-- Slice pipeline, cycle by cycle, against the atomic tracker

const
  DOMAINS: 2;
  SLOTS: 2;
  WINDOW: 2;

  -- Sequence numbers wrap at 3, which leaves one position outside the window of 2.
  SEQ_MOD: 3;

  MESSAGE_END: 2;
  MAX_BYTES: 2;

type
  domain_t: scalarset(DOMAINS);
  slot_t: scalarset(SLOTS);
  seq_t: 0..SEQ_MOD-1;
  position_t: 0..WINDOW-1;
  bytes_t: 0..MAX_BYTES;
  run_t: 0..WINDOW;

  kind_t: enum { DESCRIPTOR, MALFORMED, SLOT_FLUSH, DOMAIN_INIT, DOMAIN_READ, SLOT_READ };
  packet_t: enum { HEAD, TAIL, WHOLE };
  outcome_t: enum { ACCEPTED, DROP_MALFORMED, TAG_MISMATCH, OUT_OF_WINDOW, DUPLICATE, OVERRUN,
                    DONE, REFUSED, NO_MATCH };

  operation_t: record
    valid: boolean;
    kind: kind_t;
    domain: domain_t;
    slot: slot_t;
    seq: seq_t;
    packet: packet_t;
    required: boolean;
    start: seq_t;
  end;

  -- SRAM words as the slice stores them. Once the end is known the context holds the bytes
  -- still missing, so done is a compare against the packet length.
  context_word_t: record
    open: boolean;
    required: boolean;
    end_known: boolean;
    domain: domain_t;
    seq: seq_t;
    count: bytes_t;
    end_offset: bytes_t;
  end;

  score_word_t: record
    next_seq: seq_t;
    open_count: 0..SLOTS;
    error_flag: boolean;
  end;

  done_word_t: array [position_t] of boolean;

  record_t: record
    valid: boolean;
    domain: domain_t;
    first_seq: seq_t;
    count: run_t;
    slot: slot_t;
    bytes: bytes_t;
    error_flag: boolean;
  end;

  result_t: record
    outcome: outcome_t;
    release: record_t;
    open: boolean;
    required: boolean;
    end_known: boolean;
    domain: domain_t;
    seq: seq_t;
    bytes: bytes_t;
    end_offset: bytes_t;
    next_seq: seq_t;
    open_count: 0..SLOTS;
    error_flag: boolean;
    done: done_word_t;
  end;

  -- Abstract state of the tracker
  abstract_slot_t: record
    open: boolean;
    required: boolean;
    end_known: boolean;
    domain: domain_t;
    seq: seq_t;
    received: bytes_t;
    end_offset: bytes_t;
  end;

  abstract_domain_t: record
    next_seq: seq_t;
    open_count: 0..SLOTS;
    error_flag: boolean;
    done_set: array [seq_t] of boolean;
  end;

  context_bypass_t: record
    valid: boolean;
    slot: slot_t;
    word: context_word_t;
  end;

  score_bypass_t: record
    valid: boolean;
    domain: domain_t;
    word: score_word_t;
  end;

  done_bypass_t: record
    valid: boolean;
    domain: domain_t;
    word: done_word_t;
  end;

  stage_t: record
    op: operation_t;
    select_slot: boolean;
    select_domain: boolean;
    read_context: context_word_t;
    read_score: score_word_t;
    read_done: done_word_t;
  end;

var
  context_ram: array [slot_t] of context_word_t;
  score_ram: array [domain_t] of score_word_t;
  done_ram: array [domain_t] of done_word_t;

  p1: stage_t;
  context_bypass: context_bypass_t;
  score_bypass: score_bypass_t;
  done_bypass: done_bypass_t;

  abstract_slot: array [slot_t] of abstract_slot_t;
  abstract_domain: array [domain_t] of abstract_domain_t;

-- Operation fields
-- DOMAIN_INIT and DOMAIN_READ carry no slot and SLOT_READ carries no domain. They read no word
-- of that table and never match in its bypass compare.

function uses_slot(k: kind_t): boolean;
begin
  return k != DOMAIN_INIT & k != DOMAIN_READ;
end;

function uses_domain(k: kind_t): boolean;
begin
  return k != SLOT_READ;
end;

function packet_offset(p: packet_t): bytes_t;
begin
  if p = TAIL then
    return 1;
  endif;
  return 0;
end;

function packet_length(p: packet_t): bytes_t;
begin
  if p = WHOLE then
    return 2;
  endif;
  return 1;
end;

function packet_last(p: packet_t): boolean;
begin
  return p != HEAD;
end;

function position_of(seq: seq_t; next: seq_t): seq_t;
begin
  return (seq + SEQ_MOD - next) % SEQ_MOD;
end;

procedure clear_record(var r: record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_result(var r: result_t; outcome: outcome_t);
begin
  undefine r;
  r.outcome := outcome;
  clear_record(r.release);
end;

procedure close_word(var c: context_word_t);
begin
  undefine c;
  c.open := false;
end;

-- P1 logic: release run

procedure release_run(d: domain_t; slot: slot_t; bytes: bytes_t;
                      var score: score_word_t; var done: done_word_t; var r: record_t);
var
  run: run_t;
begin
  if !done[0] then
    return;
  endif;

  run := 0;
  for i: position_t do
    if run = i & done[i] then
      run := run + 1;
    endif;
  endfor;

  r.valid := true;
  r.domain := d;
  r.first_seq := score.next_seq;
  r.count := run;
  r.slot := slot;
  r.bytes := bytes;
  r.error_flag := score.error_flag;

  for i: position_t do
    if i + run < WINDOW then
      done[i] := done[i + run];
    else
      done[i] := false;
    endif;
  endfor;
  score.next_seq := (score.next_seq + run) % SEQ_MOD;
  score.error_flag := false;
end;

-- P1 logic: one operation on the words it selected

procedure slice_step(op: operation_t; c: context_word_t; s: score_word_t; w: done_word_t;
                     var new_context: context_word_t; var write_context: boolean;
                     var new_score: score_word_t; var write_score: boolean;
                     var new_done: done_word_t; var write_done: boolean;
                     var result: result_t);
var
  position: seq_t;
  opening: boolean;
  received: bytes_t;
  missing: bytes_t;
  done_now: boolean;
  message_end: bytes_t;
begin
  new_context := c;
  new_score := s;
  new_done := w;
  write_context := false;
  write_score := false;
  write_done := false;
  clear_result(result, DONE);

  switch op.kind
  case MALFORMED:
    result.outcome := DROP_MALFORMED;

  case DESCRIPTOR:
    position := position_of(op.seq, s.next_seq);
    opening := !c.open;
    if c.open & (c.domain != op.domain | c.seq != op.seq) then
      result.outcome := TAG_MISMATCH;
    elsif position >= WINDOW then
      result.outcome := OUT_OF_WINDOW;
    elsif opening & w[position] then
      result.outcome := DUPLICATE;
    elsif !opening & c.end_known then
      if packet_length(op.packet) > c.count then
        result.outcome := OVERRUN;
      else
        result.outcome := ACCEPTED;
        missing := c.count - packet_length(op.packet);
        done_now := missing = 0;
        message_end := c.end_offset;
      endif;
    else
      if opening then
        received := 0;
      else
        received := c.count;
      endif;
      if packet_last(op.packet) &
         received + packet_length(op.packet) > packet_offset(op.packet) + packet_length(op.packet) then
        result.outcome := OVERRUN;
      elsif packet_last(op.packet) then
        result.outcome := ACCEPTED;
        message_end := packet_offset(op.packet) + packet_length(op.packet);
        missing := message_end - received - packet_length(op.packet);
        done_now := missing = 0;
      else
        result.outcome := ACCEPTED;
        done_now := false;
      endif;
    endif;

    if result.outcome = ACCEPTED then
      write_context := true;
      if done_now then
        close_word(new_context);
        new_done[position] := true;
        write_done := true;
        if !opening then
          new_score.open_count := s.open_count - 1;
          write_score := true;
        endif;
        release_run(op.domain, op.slot, message_end, new_score, new_done, result.release);
        if result.release.valid then
          write_score := true;
        endif;
      else
        new_context.open := true;
        new_context.domain := op.domain;
        new_context.seq := op.seq;
        if opening then
          new_context.required := op.required;
          new_context.end_known := false;
          new_score.open_count := s.open_count + 1;
          write_score := true;
        endif;
        if new_context.end_known then
          new_context.count := missing;
        elsif packet_last(op.packet) then
          new_context.end_known := true;
          new_context.end_offset := message_end;
          new_context.count := missing;
        else
          new_context.count := received + packet_length(op.packet);
        endif;
      endif;
    else
      new_score.error_flag := true;
      write_score := true;
    endif;

  case SLOT_FLUSH:
    if c.open & c.domain = op.domain then
      position := position_of(c.seq, s.next_seq);
      if c.end_known then
        message_end := c.end_offset;
      else
        message_end := 0;
      endif;
      close_word(new_context);
      write_context := true;
      new_score.open_count := s.open_count - 1;
      if c.required then
        new_score.error_flag := true;
      endif;
      write_score := true;

      -- A context left behind the window by a message sent on two slots marks no position.
      if position < WINDOW then
        new_done[position] := true;
        write_done := true;
        release_run(op.domain, op.slot, message_end, new_score, new_done, result.release);
      endif;
    else
      result.outcome := NO_MATCH;
    endif;

  case DOMAIN_INIT:
    if s.open_count > 0 then
      result.outcome := REFUSED;
    else
      new_score.next_seq := op.start;
      new_score.error_flag := false;
      write_score := true;
      for i: position_t do
        new_done[i] := false;
      endfor;
      write_done := true;
    endif;

  case DOMAIN_READ:
    result.next_seq := s.next_seq;
    result.open_count := s.open_count;
    result.error_flag := s.error_flag;
    result.done := w;

  case SLOT_READ:
    result.open := c.open;
    if c.open then
      result.required := c.required;
      result.end_known := c.end_known;
      result.domain := c.domain;
      result.seq := c.seq;
      if c.end_known then
        result.end_offset := c.end_offset;
        result.bytes := c.end_offset - c.count;
      else
        result.bytes := c.count;
      endif;
    endif;
  endswitch;
end;

-- Atomic tracker

procedure abstract_release(d: domain_t; slot: slot_t; bytes: bytes_t; var r: record_t);
var
  run: run_t;
  first: seq_t;
begin
  first := abstract_domain[d].next_seq;
  if !abstract_domain[d].done_set[first] then
    return;
  endif;

  run := 0;
  while run < WINDOW & abstract_domain[d].done_set[(first + run) % SEQ_MOD] do
    abstract_domain[d].done_set[(first + run) % SEQ_MOD] := false;
    run := run + 1;
  endwhile;

  r.valid := true;
  r.domain := d;
  r.first_seq := first;
  r.count := run;
  r.slot := slot;
  r.bytes := bytes;
  r.error_flag := abstract_domain[d].error_flag;
  abstract_domain[d].next_seq := (first + run) % SEQ_MOD;
  abstract_domain[d].error_flag := false;
end;

procedure abstract_step(op: operation_t; var result: result_t);
var
  d: domain_t;
  s: slot_t;
  position: seq_t;
  received: bytes_t;
  end_given: boolean;
  message_end: bytes_t;
begin
  clear_result(result, DONE);
  if uses_domain(op.kind) then
    d := op.domain;
  endif;
  if uses_slot(op.kind) then
    s := op.slot;
  endif;

  switch op.kind
  case MALFORMED:
    result.outcome := DROP_MALFORMED;

  case DESCRIPTOR:
    if abstract_slot[s].open then
      received := abstract_slot[s].received;
    else
      received := 0;
    endif;
    end_given := true;
    if abstract_slot[s].open & abstract_slot[s].end_known then
      message_end := abstract_slot[s].end_offset;
    elsif packet_last(op.packet) then
      message_end := packet_offset(op.packet) + packet_length(op.packet);
    else
      end_given := false;
    endif;
    position := position_of(op.seq, abstract_domain[d].next_seq);

    if abstract_slot[s].open &
       (abstract_slot[s].domain != d | abstract_slot[s].seq != op.seq) then
      result.outcome := TAG_MISMATCH;
    elsif position >= WINDOW then
      result.outcome := OUT_OF_WINDOW;
    elsif !abstract_slot[s].open & abstract_domain[d].done_set[op.seq] then
      result.outcome := DUPLICATE;
    elsif end_given & received + packet_length(op.packet) > message_end then
      result.outcome := OVERRUN;
    else
      result.outcome := ACCEPTED;
    endif;

    if result.outcome = ACCEPTED then
      if !abstract_slot[s].open then
        abstract_slot[s].open := true;
        abstract_slot[s].domain := d;
        abstract_slot[s].seq := op.seq;
        abstract_slot[s].required := op.required;
        abstract_slot[s].end_known := false;
        abstract_slot[s].received := 0;
        abstract_domain[d].open_count := abstract_domain[d].open_count + 1;
      endif;
      abstract_slot[s].received := received + packet_length(op.packet);
      if !abstract_slot[s].end_known & packet_last(op.packet) then
        abstract_slot[s].end_known := true;
        abstract_slot[s].end_offset := message_end;
      endif;
      if abstract_slot[s].end_known & abstract_slot[s].received = abstract_slot[s].end_offset then
        undefine abstract_slot[s];
        abstract_slot[s].open := false;
        abstract_domain[d].open_count := abstract_domain[d].open_count - 1;
        abstract_domain[d].done_set[op.seq] := true;
        abstract_release(d, s, message_end, result.release);
      endif;
    elsif result.outcome != DROP_MALFORMED then
      abstract_domain[d].error_flag := true;
    endif;

  case SLOT_FLUSH:
    if abstract_slot[s].open & abstract_slot[s].domain = d then
      if abstract_slot[s].end_known then
        message_end := abstract_slot[s].end_offset;
      else
        message_end := 0;
      endif;
      if abstract_slot[s].required then
        abstract_domain[d].error_flag := true;
      endif;
      abstract_domain[d].open_count := abstract_domain[d].open_count - 1;
      position := position_of(abstract_slot[s].seq, abstract_domain[d].next_seq);
      if position < WINDOW then
        abstract_domain[d].done_set[abstract_slot[s].seq] := true;
      endif;
      undefine abstract_slot[s];
      abstract_slot[s].open := false;
      if position < WINDOW then
        abstract_release(d, s, message_end, result.release);
      endif;
    else
      result.outcome := NO_MATCH;
    endif;

  case DOMAIN_INIT:
    if abstract_domain[d].open_count > 0 then
      result.outcome := REFUSED;
    else
      abstract_domain[d].next_seq := op.start;
      abstract_domain[d].error_flag := false;
      for q: seq_t do
        abstract_domain[d].done_set[q] := false;
      endfor;
    endif;

  case DOMAIN_READ:
    result.next_seq := abstract_domain[d].next_seq;
    result.open_count := abstract_domain[d].open_count;
    result.error_flag := abstract_domain[d].error_flag;
    for i: position_t do
      result.done[i] := abstract_domain[d].done_set[(abstract_domain[d].next_seq + i) % SEQ_MOD];
    endfor;

  case SLOT_READ:
    result.open := abstract_slot[s].open;
    if abstract_slot[s].open then
      result.required := abstract_slot[s].required;
      result.end_known := abstract_slot[s].end_known;
      result.domain := abstract_slot[s].domain;
      result.seq := abstract_slot[s].seq;
      result.bytes := abstract_slot[s].received;
      if abstract_slot[s].end_known then
        result.end_offset := abstract_slot[s].end_offset;
      endif;
    endif;
  endswitch;
end;

-- Comparisons

function same_record(a: record_t; b: record_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.domain = b.domain & a.first_seq = b.first_seq & a.count = b.count &
         a.slot = b.slot & a.bytes = b.bytes & a.error_flag = b.error_flag;
end;

function same_result(kind: kind_t; a: result_t; b: result_t): boolean;
begin
  if a.outcome != b.outcome | !same_record(a.release, b.release) then
    return false;
  endif;
  switch kind
  case DOMAIN_READ:
    return a.next_seq = b.next_seq & a.open_count = b.open_count &
           a.error_flag = b.error_flag & a.done = b.done;
  case SLOT_READ:
    if a.open != b.open then
      return false;
    endif;
    if !a.open then
      return true;
    endif;
    if a.required != b.required | a.end_known != b.end_known | a.domain != b.domain |
       a.seq != b.seq | a.bytes != b.bytes then
      return false;
    endif;
    return !a.end_known | a.end_offset = b.end_offset;
  else
    return true;
  endswitch;
end;

function same_context(a: context_word_t; b: context_word_t): boolean;
begin
  if a.open != b.open then
    return false;
  endif;
  if !a.open then
    return true;
  endif;
  if a.required != b.required | a.end_known != b.end_known | a.domain != b.domain |
     a.seq != b.seq | a.count != b.count then
    return false;
  endif;
  return !a.end_known | a.end_offset = b.end_offset;
end;

-- Clock edge
-- The operation entering P0 is chosen by the rule. Its SRAM read is taken before the P1
-- operation writes on the same edge, so a read of the address being written returns the
-- old word.

procedure clock_edge(incoming: operation_t);
var
  c: context_word_t;
  s: score_word_t;
  w: done_word_t;
  new_context: context_word_t;
  new_score: score_word_t;
  new_done: done_word_t;
  write_context: boolean;
  write_score: boolean;
  write_done: boolean;
  result: result_t;
  expected: result_t;
  previous: operation_t;
begin
  -- P1 bypass select
  if p1.op.valid then
    if p1.select_slot then
      c := context_bypass.word;
    else
      c := p1.read_context;
    endif;
    if p1.select_domain then
      s := score_bypass.word;
      w := done_bypass.word;
    else
      s := p1.read_score;
      w := p1.read_done;
    endif;

    -- P1 update against the atomic tracker
    slice_step(p1.op, c, s, w, new_context, write_context, new_score, write_score,
               new_done, write_done, result);
    abstract_step(p1.op, expected);
    assert same_result(p1.op.kind, result, expected) "pipeline result differs from the atomic tracker";
    if uses_slot(p1.op.kind) then
      assert write_context | same_context(new_context, c) "context changed without a write";
    endif;
    if uses_domain(p1.op.kind) then
      assert write_score | new_score = s "scoreboard changed without a write";
      assert write_done | new_done = w "done word changed without a write";
    endif;
  endif;

  -- P0 read addresses and bypass compare
  previous := p1.op;
  undefine p1;
  p1.op := incoming;
  if incoming.valid then
    p1.select_slot := false;
    if uses_slot(incoming.kind) then
      if previous.valid & uses_slot(previous.kind) & incoming.slot = previous.slot then
        p1.select_slot := true;
      else
        p1.read_context := context_ram[incoming.slot];
      endif;
    endif;
    p1.select_domain := false;
    if uses_domain(incoming.kind) then
      if previous.valid & uses_domain(previous.kind) & incoming.domain = previous.domain then
        p1.select_domain := true;
      else
        p1.read_score := score_ram[incoming.domain];
        p1.read_done := done_ram[incoming.domain];
      endif;
    endif;
  endif;

  -- End of P1 writes
  if previous.valid then
    if write_context then
      context_ram[previous.slot] := new_context;
    endif;
    if write_score then
      score_ram[previous.domain] := new_score;
    endif;
    if write_done then
      done_ram[previous.domain] := new_done;
    endif;
  endif;

  -- Bypass registers
  -- Each is loaded in every cycle with the P1 address and the word left there, written or not,
  -- so that a match against the P1 operation never selects a word of another address.
  undefine context_bypass;
  context_bypass.valid := false;
  if previous.valid & uses_slot(previous.kind) then
    context_bypass.valid := true;
    context_bypass.slot := previous.slot;
    context_bypass.word := new_context;
  endif;
  undefine score_bypass;
  score_bypass.valid := false;
  undefine done_bypass;
  done_bypass.valid := false;
  if previous.valid & uses_domain(previous.kind) then
    score_bypass.valid := true;
    score_bypass.domain := previous.domain;
    score_bypass.word := new_score;
    done_bypass.valid := true;
    done_bypass.domain := previous.domain;
    done_bypass.word := new_done;
  endif;

  -- Unselected bypass words
  -- A register that the new P1 operation does not select is never read, so the model drops
  -- its content to keep the state space small.
  if !(p1.op.valid & p1.select_slot) then
    undefine context_bypass;
    context_bypass.valid := false;
  endif;
  if !(p1.op.valid & p1.select_domain) then
    undefine score_bypass;
    score_bypass.valid := false;
    undefine done_bypass;
    done_bypass.valid := false;
  endif;
end;

-- Reset

startstate "reset"
begin
  for i: slot_t do
    close_word(context_ram[i]);
    undefine abstract_slot[i];
    abstract_slot[i].open := false;
  endfor;
  for d: domain_t do
    score_ram[d].next_seq := 0;
    score_ram[d].open_count := 0;
    score_ram[d].error_flag := false;
    for i: position_t do
      done_ram[d][i] := false;
    endfor;
    abstract_domain[d].next_seq := 0;
    abstract_domain[d].open_count := 0;
    abstract_domain[d].error_flag := false;
    for q: seq_t do
      abstract_domain[d].done_set[q] := false;
    endfor;
  endfor;
  undefine p1;
  p1.op.valid := false;
  undefine context_bypass;
  context_bypass.valid := false;
  undefine score_bypass;
  score_bypass.valid := false;
  undefine done_bypass;
  done_bypass.valid := false;
end;

-- Input: one operation or a bubble in each cycle

rule "bubble"
  true
==>
var
  op: operation_t;
begin
  undefine op;
  op.valid := false;
  clock_edge(op);
end;

-- A message opened by its first packet is required, one opened by its last packet is not.

ruleset d: domain_t; s: slot_t; q: seq_t; p: packet_t do
  rule "descriptor"
    true
  ==>
  var
    op: operation_t;
  begin
    undefine op;
    op.valid := true;
    op.kind := DESCRIPTOR;
    op.domain := d;
    op.slot := s;
    op.seq := q;
    op.packet := p;
    op.required := p = HEAD;
    clock_edge(op);
  end;
endruleset;

ruleset d: domain_t; s: slot_t do
  rule "malformed descriptor"
    true
  ==>
  var
    op: operation_t;
  begin
    undefine op;
    op.valid := true;
    op.kind := MALFORMED;
    op.domain := d;
    op.slot := s;
    clock_edge(op);
  end;

  rule "SLOT_FLUSH"
    true
  ==>
  var
    op: operation_t;
  begin
    undefine op;
    op.valid := true;
    op.kind := SLOT_FLUSH;
    op.domain := d;
    op.slot := s;
    clock_edge(op);
  end;
endruleset;

ruleset d: domain_t do
  rule "DOMAIN_INIT"
    true
  ==>
  var
    op: operation_t;
  begin
    undefine op;
    op.valid := true;
    op.kind := DOMAIN_INIT;
    op.domain := d;
    op.start := 1;
    clock_edge(op);
  end;

  rule "DOMAIN_READ"
    true
  ==>
  var
    op: operation_t;
  begin
    undefine op;
    op.valid := true;
    op.kind := DOMAIN_READ;
    op.domain := d;
    clock_edge(op);
  end;
endruleset;

ruleset s: slot_t do
  rule "SLOT_READ"
    true
  ==>
  var
    op: operation_t;
  begin
    undefine op;
    op.valid := true;
    op.kind := SLOT_READ;
    op.slot := s;
    clock_edge(op);
  end;
endruleset;

-- A first packet repeated before the last one would count past the model's byte range, and a
-- message sent on two slots leaves a context behind the window. The message model covers the
-- first and the testbench the second.
assume "sender keeps within the modelled traffic"
  forall i: slot_t do
    abstract_slot[i].open ->
      ((abstract_slot[i].end_known | abstract_slot[i].received < MESSAGE_END) &
       position_of(abstract_slot[i].seq, abstract_domain[abstract_slot[i].domain].next_seq) < WINDOW)
  endforall;

-- Mapping from the SRAM words to the abstract state

invariant "context words map to the abstract slots"
  forall i: slot_t do
    context_ram[i].open = abstract_slot[i].open &
    (context_ram[i].open ->
      (context_ram[i].required = abstract_slot[i].required &
       context_ram[i].domain = abstract_slot[i].domain &
       context_ram[i].seq = abstract_slot[i].seq &
       context_ram[i].end_known = abstract_slot[i].end_known &
       (context_ram[i].end_known ->
         (context_ram[i].end_offset = abstract_slot[i].end_offset &
          context_ram[i].count = abstract_slot[i].end_offset - abstract_slot[i].received)) &
       (!context_ram[i].end_known -> context_ram[i].count = abstract_slot[i].received)))
  endforall;

invariant "scoreboard words map to the abstract domains"
  forall d: domain_t do
    score_ram[d].next_seq = abstract_domain[d].next_seq &
    score_ram[d].open_count = abstract_domain[d].open_count &
    score_ram[d].error_flag = abstract_domain[d].error_flag
  endforall;

invariant "done words map to the abstract done sets"
  forall d: domain_t do
    (forall i: position_t do
       done_ram[d][i] = abstract_domain[d].done_set[(abstract_domain[d].next_seq + i) % SEQ_MOD]
     endforall) &
    !abstract_domain[d].done_set[(abstract_domain[d].next_seq + WINDOW) % SEQ_MOD]
  endforall;

invariant "bypass registers hold the current words"
  (context_bypass.valid -> same_context(context_bypass.word, context_ram[context_bypass.slot])) &
  (score_bypass.valid -> score_bypass.word = score_ram[score_bypass.domain]) &
  (done_bypass.valid -> done_bypass.word = done_ram[done_bypass.domain]);

-- Abstract tracker

function open_slots(d: domain_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for i: slot_t do
    if abstract_slot[i].open & abstract_slot[i].domain = d then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "open count matches open slots"
  forall d: domain_t do
    abstract_domain[d].open_count = open_slots(d)
  endforall;

invariant "head position is never left done"
  forall d: domain_t do
    !abstract_domain[d].done_set[abstract_domain[d].next_seq]
  endforall;
