-- Duplicate-discard rule of one pair slice, at message level

const
  FRAMES: 3;
  SEQ_SIZE: 16;
  WINDOW: 4;
  FIRST_SEQ: 14;
  QUEUE_SIZE: 3;

  -- Set false to let the copies of an interlink frame come back round the
  -- ring before its insert has been written (counterexample P2).
  SEND_AFTER_INSERT: true;

type
  port_t: 0..1;
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  last_frame_t: -1..FRAMES-1;
  seq_t: 0..SEQ_SIZE-1;
  position_t: 0..WINDOW-1;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;

  source_t: enum {RING_HSR, INTERLINK_HSR, RING_PRP};
  verdict_t: enum {NEW, PENDING, DUPLICATE, DROP};
  record_state_t: enum {IDLE, OPEN, ENDED_GOOD};
  context_state_t: enum {FREE, JUDGED, COMMITTING};
  operation_t: enum {COMMIT, INSERT};

  request_t: record
    valid: boolean;
    frame: frame_t;
  end;

  end_report_t: record
    valid: boolean;
    frame: frame_t;
    good: boolean;
  end;

  record_t: record
    state: record_state_t;
    seq: seq_t;
  end;

  context_t: record
    state: context_state_t;
    frame: frame_t;
    verdict: verdict_t;
    ended_good: boolean;
    forwarded: boolean;
  end;

  queue_entry_t: record
    operation: operation_t;
    port: port_t;
    frame: frame_t;
  end;

  parser_t: record
    next: frame_count_t;
    busy: boolean;
  end;

var
  source: source_t;

  -- table entry of the one source
  entry_valid: boolean;
  entry_newest: seq_t;
  entry_window: array[position_t] of boolean;

  -- parsers and their messages
  parser: array[port_t] of parser_t;
  lookup_request: array[port_t] of request_t;
  end_report: array[port_t] of end_report_t;

  -- engine
  in_flight: array[port_t] of record_t;
  context: array[port_t] of context_t;
  queue: array[queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;

  -- interlink
  picked: frame_count_t;
  inserted: array[frame_t] of boolean;

  -- observers
  delivered: array[frame_t] of boolean;
  good_copy: array[frame_t] of boolean;
  forwarded_good: array[frame_t] of boolean;
  last_decided: array[port_t] of last_frame_t;

function seq_of(f: frame_t): seq_t;
begin
  return (FIRST_SEQ + f) % SEQ_SIZE;
end;

function other(p: port_t): port_t;
begin
  return 1 - p;
end;

-- Sequence rule

function distance(s: seq_t): seq_t;
begin
  return (s + SEQ_SIZE - entry_newest) % SEQ_SIZE;
end;

function table_says_new(s: seq_t): boolean;
var d: seq_t;
begin
  if !entry_valid then
    return true;
  end;
  d := distance(s);
  if d = 0 then
    return false;
  elsif d >= SEQ_SIZE - (WINDOW - 1) then
    return !entry_window[SEQ_SIZE - d];
  else
    return true;
  end;
end;

procedure table_commit(s: seq_t);
var d: seq_t;
    old: array[position_t] of boolean;
begin
  if !entry_valid then
    entry_valid := true;
    entry_newest := s;
    for i: position_t do entry_window[i] := (i = 0); end;
    return;
  end;

  d := distance(s);
  if d = 0 then
    return;
  elsif d < SEQ_SIZE / 2 then
    old := entry_window;
    for i: position_t do
      if i = 0 then
        entry_window[i] := true;
      elsif i >= d then
        entry_window[i] := old[i - d];
      else
        entry_window[i] := false;
      end;
    end;
    entry_newest := s;
  elsif d >= SEQ_SIZE - (WINDOW - 1) then
    entry_window[SEQ_SIZE - d] := true;
  else
    for i: position_t do entry_window[i] := (i = 0); end;
    entry_newest := s;
  end;
end;

-- Queue of commits and inserts

procedure enqueue(o: operation_t; p: port_t; f: frame_t);
begin
  assert queue_count < QUEUE_SIZE "operation queue overflow";
  queue[queue_count].operation := o;
  queue[queue_count].port := p;
  queue[queue_count].frame := f;
  queue_count := queue_count + 1;
end;

procedure dequeue();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function commit_queued(p: port_t): boolean;
begin
  return exists i: queue_index_t do
    i < queue_count & queue[i].operation = COMMIT & queue[i].port = p
  end;
end;

-- Decisions

procedure decide(p: port_t; f: frame_t; deliver: boolean);
begin
  assert last_decided[p] < f "decisions out of order on one port";
  last_decided[p] := f;
  if deliver then
    assert source != INTERLINK_HSR "interlink frame delivered back to the interlink";
    assert !delivered[f] "duplicate delivered";
    delivered[f] := true;
  end;
end;

procedure free_context(p: port_t);
begin
  context[p].state := FREE;
  undefine context[p].frame;
  undefine context[p].verdict;
  undefine context[p].ended_good;
  undefine context[p].forwarded;
end;

procedure close_record(p: port_t);
begin
  in_flight[p].state := IDLE;
  undefine in_flight[p].seq;
end;

procedure start_commit(p: port_t);
begin
  in_flight[p].state := ENDED_GOOD;
  enqueue(COMMIT, p, context[p].frame);
  context[p].state := COMMITTING;
end;

-- The first copy on port q has ended, so a pending copy of it on port p is
-- resolved at once.
procedure resolve(p: port_t; s: seq_t; first_good: boolean);
begin
  if context[p].state = JUDGED & context[p].verdict = PENDING
     & seq_of(context[p].frame) = s then
    if first_good then
      if context[p].ended_good then
        close_record(p);
        decide(p, context[p].frame, false);
        free_context(p);
      else
        close_record(p);
        context[p].verdict := DROP;
      end;
    else
      context[p].verdict := NEW;
      if context[p].ended_good then
        start_commit(p);
      end;
    end;
  end;
end;

function quiet(): boolean;
begin
  return (forall p: port_t do
            parser[p].next = FRAMES & !parser[p].busy
            & !lookup_request[p].valid & !end_report[p].valid
            & context[p].state = FREE
          end)
         & queue_count = 0
         & (source != INTERLINK_HSR | picked = FRAMES);
end;

-- Start states: the source's kind and what the table knows of its earlier
-- frames (nothing, one to five frames behind, or far enough back that the
-- first frame counts as a restart)

ruleset kind: source_t; back: 0..3 do
startstate "start"
begin
  source := kind;

  if back = 0 then
    entry_valid := false;
    undefine entry_newest;
    undefine entry_window;
  else
    entry_valid := true;
    switch back
      case 1: entry_newest := (FIRST_SEQ - 1 + SEQ_SIZE) % SEQ_SIZE;
      case 2: entry_newest := (FIRST_SEQ - 5 + SEQ_SIZE) % SEQ_SIZE;
      else entry_newest := (FIRST_SEQ - 10 + SEQ_SIZE) % SEQ_SIZE;
    end;
    for i: position_t do entry_window[i] := true; end;
  end;

  for p: port_t do
    parser[p].next := 0;
    parser[p].busy := false;
    lookup_request[p].valid := false;
    undefine lookup_request[p].frame;
    end_report[p].valid := false;
    undefine end_report[p].frame;
    undefine end_report[p].good;
    close_record(p);
    free_context(p);
    last_decided[p] := -1;
  end;
  undefine queue;
  queue_count := 0;

  picked := 0;
  for f: frame_t do
    inserted[f] := false;
    delivered[f] := false;
    good_copy[f] := false;
    forwarded_good[f] := false;
  end;
end;
end;

-- Interlink: a frame takes its sequence number and issues its insert

rule "pick"
  source = INTERLINK_HSR & picked < FRAMES
==>
begin
  enqueue(INSERT, 0, picked);
  picked := picked + 1;
end;

-- Receive parsers

function copy_available(p: port_t): boolean;
begin
  if parser[p].next = FRAMES then
    return false;
  elsif source = INTERLINK_HSR then
    return parser[p].next < picked
           & (inserted[parser[p].next] | !SEND_AFTER_INSERT);
  else
    return true;
  end;
end;


ruleset p: port_t do

  rule "copy lost before its tag"
    !parser[p].busy & copy_available(p)
  ==>
  begin
    parser[p].next := parser[p].next + 1;
  end;

  rule "HSR tag"
    source != RING_PRP & !parser[p].busy & copy_available(p)
    & !lookup_request[p].valid
  ==>
  begin
    lookup_request[p].valid := true;
    lookup_request[p].frame := parser[p].next;
    parser[p].busy := true;
  end;

  ruleset good: boolean do
  rule "HSR end"
    source != RING_PRP & parser[p].busy & !end_report[p].valid
  ==>
  begin
    end_report[p].valid := true;
    end_report[p].frame := parser[p].next;
    end_report[p].good := good;
    if good then
      good_copy[parser[p].next] := true;
    end;
    parser[p].busy := false;
    parser[p].next := parser[p].next + 1;
  end;
  end;

  rule "PRP good frame with trailer"
    source = RING_PRP & copy_available(p) & !lookup_request[p].valid
  ==>
  begin
    lookup_request[p].valid := true;
    lookup_request[p].frame := parser[p].next;
    good_copy[parser[p].next] := true;
    parser[p].next := parser[p].next + 1;
  end;

end;

-- Engine

ruleset p: port_t do

  -- A port's lookup waits until that port's previous frame has its
  -- decision or its commit has been issued (counterexample P1).
  rule "lookup"
    source != RING_PRP & lookup_request[p].valid & context[p].state = FREE
  ==>
  var f: frame_t;
      s: seq_t;
      v: verdict_t;
  begin
    f := lookup_request[p].frame;
    s := seq_of(f);

    v := DUPLICATE;
    if table_says_new(s) then
      v := NEW;
      if in_flight[other(p)].state = OPEN & in_flight[other(p)].seq = s then
        v := PENDING;
      elsif in_flight[other(p)].state = ENDED_GOOD & in_flight[other(p)].seq = s then
        -- first copy already ended good (counterexample P3)
        v := DUPLICATE;
      end;
    end;

    if v != DUPLICATE then
      assert in_flight[p].state = IDLE "lookup finds its own port's record in use";
      in_flight[p].state := OPEN;
      in_flight[p].seq := s;
      assert source != INTERLINK_HSR "interlink frame forwarded round the ring again";
    end;

    context[p].state := JUDGED;
    context[p].frame := f;
    context[p].verdict := v;
    context[p].ended_good := false;
    context[p].forwarded := (v != DUPLICATE);
    lookup_request[p].valid := false;
    undefine lookup_request[p].frame;
  end;

  -- The end of a frame is handled only after its lookup's verdict.
  rule "frame end"
    end_report[p].valid
    & !(lookup_request[p].valid & lookup_request[p].frame = end_report[p].frame)
  ==>
  var f: frame_t;
      s: seq_t;
      good: boolean;
  begin
    f := end_report[p].frame;
    s := seq_of(f);
    good := end_report[p].good;
    if context[p].state != JUDGED | context[p].frame != f then
      error "end of a frame without its lookup";
    end;
    if context[p].forwarded & good then
      forwarded_good[f] := true;
    end;

    switch context[p].verdict
      case DUPLICATE:
        decide(p, f, false);
        free_context(p);
      case NEW:
        if good then
          start_commit(p);
          resolve(other(p), s, true);
        else
          close_record(p);
          decide(p, f, false);
          free_context(p);
          resolve(other(p), s, false);
        end;
      case PENDING:
        if good then
          context[p].ended_good := true;
        else
          close_record(p);
          decide(p, f, false);
          free_context(p);
        end;
      case DROP:
        decide(p, f, false);
        free_context(p);
    end;

    end_report[p].valid := false;
    undefine end_report[p].frame;
    undefine end_report[p].good;
  end;

  rule "PRP lookup and commit"
    source = RING_PRP & lookup_request[p].valid
  ==>
  var f: frame_t;
  begin
    f := lookup_request[p].frame;
    if table_says_new(seq_of(f)) then
      table_commit(seq_of(f));
      decide(p, f, true);
    else
      decide(p, f, false);
    end;
    lookup_request[p].valid := false;
    undefine lookup_request[p].frame;
  end;

end;

rule "commit or insert"
  queue_count > 0
==>
var p: port_t;
    f: frame_t;
begin
  p := queue[0].port;
  f := queue[0].frame;
  if queue[0].operation = COMMIT then
    if context[p].state != COMMITTING | context[p].frame != f then
      error "commit of a frame that is not waiting for it";
    end;
    table_commit(seq_of(f));
    close_record(p);
    decide(p, f, true);
    free_context(p);
  else
    table_commit(seq_of(f));
    inserted[f] := true;
  end;
  dequeue();
end;

rule "finished"
  quiet()
==>
begin
end;

-- Properties

invariant "every frame with a good copy delivered exactly once"
  quiet() ->
  forall f: frame_t do
    source = INTERLINK_HSR | delivered[f] = good_copy[f]
  end;

invariant "every frame with a good copy forwarded good"
  quiet() & source = RING_HSR ->
  forall f: frame_t do
    !good_copy[f] | forwarded_good[f]
  end;

function owner(p: port_t): boolean;
begin
  if context[p].state = COMMITTING then
    return true;
  elsif context[p].state = JUDGED then
    return context[p].verdict = NEW;
  else
    return false;
  end;
end;

invariant "one owner of a sequence number"
  !(owner(0) & owner(1)
    & seq_of(context[0].frame) = seq_of(context[1].frame));

liveness "every frame decided"
  quiet();
