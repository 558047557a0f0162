-- Table pipeline of the duplicate-discard engine, cycle by cycle

const
  BUCKETS: 2;
  WAYS: 2;
  SOURCES: 3;
  SEQ_SIZE: 8;
  WINDOW: 2;
  SEQ_USED: 2;
  FRAMES_A: 2;
  FRAMES_B: 1;
  FRAMES: 2;
  INSERTS: 1;
  TICKS: 1;
  FORGET_AGE: 1;
  QUEUE_SIZE: 3;
  DRAIN_LIMIT: 24;

type
  port_t: 0..1;
  bucket_t: 0..BUCKETS-1;
  clear_t: 0..BUCKETS;
  way_t: 0..WAYS-1;
  rank_t: 0..WAYS-1;
  source_t: scalarset(SOURCES);
  seq_t: 0..SEQ_SIZE-1;
  used_seq_t: 0..SEQ_USED-1;
  position_t: 0..WINDOW-1;
  age_t: 0..FORGET_AGE;
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  insert_count_t: 0..INSERTS;
  tick_count_t: 0..TICKS;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  drain_t: 0..DRAIN_LIMIT;

  mode_t: enum {HSR, PRP};
  kind_t: enum {LOOKUP, COMMIT, LOOKUP_COMMIT, INSERT, SWEEP};
  verdict_t: enum {NEW, PENDING, DUPLICATE, DROP};
  record_state_t: enum {IDLE, OPEN, ENDED_GOOD};
  context_state_t: enum {FREE, ISSUED, JUDGED, COMMITTING};

  way_word_t: record
    valid: boolean;
    source: source_t;
    newest: seq_t;
    rank: rank_t;
    age: age_t;
    window: array[position_t] of boolean;
  end;

  bucket_word_t: array[way_t] of way_word_t;

  key_t: record
    source: source_t;
    seq: seq_t;
  end;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    port: port_t;
    frame: frame_t;
    key: key_t;
    bucket: bucket_t;
  end;

  request_t: record
    valid: boolean;
    frame: frame_t;
    key: key_t;
  end;

  end_report_t: record
    valid: boolean;
    good: boolean;
  end;

  record_t: record
    state: record_state_t;
    key: key_t;
  end;

  context_t: record
    state: context_state_t;
    frame: frame_t;
    key: key_t;
    verdict: verdict_t;
    ended_good: boolean;
  end;

  queue_entry_t: record
    kind: kind_t;
    port: port_t;
    frame: frame_t;
    key: key_t;
  end;

  parser_t: record
    started: frame_count_t;
    busy: boolean;
  end;

  -- what the sequential rule knows of each port's frame
  owner_t: enum {NONE, IN_FLIGHT, AWAITING_COMMIT};
  shadow_t: record
    owner: owner_t;
    key: key_t;
    last_end_key: key_t;
    last_end_good: boolean;
  end;

var
  mode: mode_t;
  read_edge: boolean;
  clear_next: clear_t;
  sram: array[bucket_t] of bucket_word_t;

  -- parsers
  parser: array[port_t] of parser_t;
  lookup_request: array[port_t] of request_t;
  end_report: array[port_t] of end_report_t;
  inserts_left: insert_count_t;
  ticks_left: tick_count_t;

  -- arbiter, queue and sweep
  last_lookup_port: port_t;
  queue: array[queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;
  sweep_active: boolean;
  sweep_next: bucket_t;

  -- pipeline registers
  read_operation: operation_t;
  data_operation: operation_t;
  read_data: bucket_word_t;
  write_valid: boolean;
  write_operation: operation_t;
  write_data: bucket_word_t;

  -- in-flight records and per-port frame state
  in_flight: array[port_t] of record_t;
  context: array[port_t] of context_t;
  decided: array[port_t] of frame_count_t;
  drain_edges: drain_t;

  -- sequential reference
  reference: array[bucket_t] of bucket_word_t;
  shadow: array[port_t] of shadow_t;
  inserted_key: request_t;

function other(p: port_t): port_t;
begin
  return 1 - p;
end;

function bucket_of(s: source_t): bucket_t;
begin
  return 0;
end;

function same_word(a: bucket_word_t; b: bucket_word_t): boolean;
begin
  for i: way_t do
    if a[i].valid != b[i].valid | a[i].rank != b[i].rank then
      return false;
    end;
    if a[i].valid then
      if a[i].source != b[i].source | a[i].newest != b[i].newest
         | a[i].age != b[i].age | a[i].window != b[i].window then
        return false;
      end;
    end;
  end;
  return true;
end;

function frames_of(p: port_t): frame_count_t;
begin
  if p = 0 then
    return FRAMES_A;
  else
    return FRAMES_B;
  end;
end;

function same_key(a: key_t; b: key_t): boolean;
begin
  return a.source = b.source & a.seq = b.seq;
end;

-- Sequence rule on one bucket word

function matching_way(w: bucket_word_t; k: key_t): 0..WAYS;
begin
  for i: way_t do
    if w[i].valid & w[i].source = k.source then
      return i;
    end;
  end;
  return WAYS;
end;

function table_says_new(w: bucket_word_t; k: key_t): boolean;
var m: 0..WAYS;
    d: seq_t;
begin
  m := matching_way(w, k);
  if m = WAYS then
    return true;
  end;
  d := (k.seq + SEQ_SIZE - w[m].newest) % SEQ_SIZE;
  if d = 0 then
    return false;
  elsif d >= SEQ_SIZE - (WINDOW - 1) then
    return !w[m].window[SEQ_SIZE - d];
  else
    return true;
  end;
end;

-- Rank update: the chosen way becomes 0 and every way below its old rank moves up one.
procedure promote(var w: bucket_word_t; chosen: way_t);
var old: rank_t;
begin
  old := w[chosen].rank;
  for i: way_t do
    if i != chosen & w[i].rank < old then
      w[i].rank := w[i].rank + 1;
    end;
  end;
  w[chosen].rank := 0;
  w[chosen].age := 0;
end;

function victim(w: bucket_word_t): way_t;
var pick: 0..WAYS;
begin
  pick := WAYS;
  for i: way_t do
    if !w[i].valid then
      if pick = WAYS then
        pick := i;
      elsif w[i].rank > w[pick].rank then
        pick := i;
      end;
    end;
  end;
  if pick = WAYS then
    for i: way_t do
      if w[i].rank = WAYS - 1 then
        pick := i;
      end;
    end;
  end;
  return pick;
end;

function committed(w: bucket_word_t; k: key_t): bucket_word_t;
var r: bucket_word_t;
    m: 0..WAYS;
    d: seq_t;
    old: array[position_t] of boolean;
begin
  r := w;
  m := matching_way(w, k);
  if m = WAYS then
    m := victim(w);
    r[m].valid := true;
    r[m].source := k.source;
    r[m].newest := k.seq;
    for i: position_t do r[m].window[i] := (i = 0); end;
  else
    d := (k.seq + SEQ_SIZE - w[m].newest) % SEQ_SIZE;
    if d = 0 then
    elsif d < SEQ_SIZE / 2 then
      old := w[m].window;
      for i: position_t do
        if i = 0 then
          r[m].window[i] := true;
        elsif i >= d then
          r[m].window[i] := old[i - d];
        else
          r[m].window[i] := false;
        end;
      end;
      r[m].newest := k.seq;
    elsif d >= SEQ_SIZE - (WINDOW - 1) then
      r[m].window[SEQ_SIZE - d] := true;
    else
      for i: position_t do r[m].window[i] := (i = 0); end;
      r[m].newest := k.seq;
    end;
  end;
  promote(r, m);
  return r;
end;

-- An invalid way keeps only its rank. Its other fields are left undefined in
-- the model, because nothing reads them.
procedure invalidate(var w: way_word_t);
begin
  w.valid := false;
  undefine w.source;
  undefine w.newest;
  undefine w.age;
  undefine w.window;
end;

function swept(w: bucket_word_t): bucket_word_t;
var r: bucket_word_t;
begin
  r := w;
  for i: way_t do
    if r[i].valid then
      if r[i].age < FORGET_AGE then
        r[i].age := r[i].age + 1;
      end;
      if r[i].age >= FORGET_AGE then
        invalidate(r[i]);
      end;
    end;
  end;
  return r;
end;

function cleared(): bucket_word_t;
var r: bucket_word_t;
begin
  for i: way_t do
    invalidate(r[i]);
    r[i].rank := i;
  end;
  return r;
end;

-- Verdict of the sequential rule with the in-flight frames of the other port
function reference_verdict(p: port_t; k: key_t): verdict_t;
var q: port_t;
begin
  q := other(p);
  if !table_says_new(reference[bucket_of(k.source)], k) then
    return DUPLICATE;
  elsif shadow[q].owner = IN_FLIGHT & same_key(shadow[q].key, k) then
    return PENDING;
  elsif shadow[q].owner = AWAITING_COMMIT & same_key(shadow[q].key, k) then
    return DUPLICATE;
  else
    return NEW;
  end;
end;

-- Helpers

procedure enqueue(kind: kind_t; p: port_t; f: frame_t; k: key_t);
begin
  assert queue_count < QUEUE_SIZE "operation queue overflow";
  queue[queue_count].kind := kind;
  queue[queue_count].port := p;
  queue[queue_count].frame := f;
  queue[queue_count].key := k;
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

procedure decide(p: port_t; f: frame_t);
begin
  assert decided[p] = f "decisions out of order on one port";
  decided[p] := decided[p] + 1;
end;

procedure free_context(p: port_t);
begin
  context[p].state := FREE;
  undefine context[p].frame;
  undefine context[p].key;
  undefine context[p].verdict;
  undefine context[p].ended_good;
end;

procedure close_record(p: port_t);
begin
  in_flight[p].state := IDLE;
  undefine in_flight[p].key;
end;

procedure clear_shadow_owner(p: port_t);
begin
  shadow[p].owner := NONE;
  undefine shadow[p].key;
end;

procedure note_end(p: port_t; good: boolean);
begin
  shadow[p].last_end_key := context[p].key;
  shadow[p].last_end_good := good;
end;

procedure start_commit(p: port_t);
begin
  in_flight[p].state := ENDED_GOOD;
  context[p].state := COMMITTING;
  shadow[p].owner := AWAITING_COMMIT;
  enqueue(COMMIT, p, context[p].frame, context[p].key);
end;

function pipeline_empty(): boolean;
begin
  return !read_operation.valid & !data_operation.valid & !write_valid;
end;

function quiet(): boolean;
begin
  return clear_next = BUCKETS & pipeline_empty() & queue_count = 0
         & !sweep_active
         & forall p: port_t do
             !parser[p].busy & !lookup_request[p].valid & !end_report[p].valid
             & context[p].state = FREE
           end;
end;

-- No input can arrive: every frame has started and ended, or the parser
-- waits for the engine to take its last request.
function inputs_exhausted(): boolean;
begin
  return clear_next = BUCKETS & ticks_left = 0
         & (mode = PRP | inserts_left = 0)
         & forall p: port_t do
             !parser[p].busy
             & (parser[p].started = frames_of(p) | lookup_request[p].valid
                | (mode = HSR & end_report[p].valid))
           end;
end;

-- Start after a reset. The SRAMs and the write register have no reset and
-- hold whatever came before, here a word that would mark one source with
-- sequence 0 as seen in every way.

ruleset start_mode: mode_t; start_read_edge: boolean; start_source: source_t do
startstate "reset"
var garbage: bucket_word_t;
begin
  mode := start_mode;
  read_edge := start_read_edge;
  clear_next := 0;

  for i: way_t do
    garbage[i].valid := true;
    garbage[i].source := start_source;
    garbage[i].newest := 0;
    garbage[i].rank := 0;
    garbage[i].age := 0;
    for j: position_t do garbage[i].window[j] := true; end;
  end;
  for b: bucket_t do
    sram[b] := garbage;
    reference[b] := cleared();
  end;

  for p: port_t do
    parser[p].started := 0;
    parser[p].busy := false;
    undefine lookup_request[p];
    lookup_request[p].valid := false;
    undefine end_report[p];
    end_report[p].valid := false;
    close_record(p);
    free_context(p);
    decided[p] := 0;
    undefine shadow[p];
    clear_shadow_owner(p);
  end;
  inserts_left := INSERTS;
  ticks_left := TICKS;

  drain_edges := 0;
  last_lookup_port := 1;
  undefine queue;
  queue_count := 0;
  sweep_active := false;
  undefine sweep_next;

  undefine read_operation;
  read_operation.valid := false;
  undefine data_operation;
  data_operation.valid := false;
  undefine read_data;
  write_valid := false;
  undefine write_operation;
  write_data := garbage;
  undefine inserted_key;
  inserted_key.valid := false;
end;
end;

-- Inputs. A rule here loads a register of a parser, the interlink unit or
-- the age timer between two clock rules, so the engine sees it at the next
-- edge. Ports are not ready until the clear has finished.

ruleset p: port_t; source: source_t; seq: used_seq_t do
  -- The parser holds its next frame while its last end report waits
  -- (counterexample M6).
  rule "tag"
    mode = HSR & clear_next = BUCKETS & parser[p].started < frames_of(p) & !parser[p].busy
    & !lookup_request[p].valid & !end_report[p].valid
  ==>
  begin
    lookup_request[p].valid := true;
    lookup_request[p].frame := parser[p].started;
    lookup_request[p].key.source := source;
    lookup_request[p].key.seq := seq;
    parser[p].started := parser[p].started + 1;
    parser[p].busy := true;
  end;

  rule "PRP frame with trailer ends good"
    mode = PRP & clear_next = BUCKETS & parser[p].started < frames_of(p)
    & !lookup_request[p].valid
  ==>
  begin
    lookup_request[p].valid := true;
    lookup_request[p].frame := parser[p].started;
    lookup_request[p].key.source := source;
    lookup_request[p].key.seq := seq;
    parser[p].started := parser[p].started + 1;
  end;
end;

-- A good end may also come in the cycle of the tag, which no real frame
-- does. The model is only the wider for it.
ruleset p: port_t; good: boolean do
  rule "end"
    mode = HSR & parser[p].busy
  ==>
  begin
    assert !end_report[p].valid "end report overrun";
    end_report[p].valid := true;
    end_report[p].good := good;
    parser[p].busy := false;
  end;
end;

ruleset source: source_t; seq: used_seq_t do
  rule "interlink frame picked"
    mode = HSR & clear_next = BUCKETS & inserts_left > 0
  ==>
  var k: key_t;
  begin
    k.source := source;
    k.seq := seq;
    enqueue(INSERT, 0, 0, k);
    inserted_key.valid := true;
    inserted_key.frame := 0;
    inserted_key.key := k;
    inserts_left := inserts_left - 1;
  end;
end;

rule "age tick"
  clear_next = BUCKETS & ticks_left > 0
==>
begin
  if !sweep_active then
    sweep_active := true;
    sweep_next := 0;
  end;
  ticks_left := ticks_left - 1;
end;

-- One clock edge of the engine. Everything below reads the registers as they
-- were before the edge and writes their new values.

rule "clock"
  true
==>
var old_record: array[port_t] of record_t;
    old_context: array[port_t] of context_t;
    old_end: array[port_t] of end_report_t;
    old_request: array[port_t] of request_t;
    old_shadow: array[port_t] of shadow_t;
    old_queue_count: queue_count_t;
    chosen: operation_t;
    lookup_ready: array[port_t] of boolean;
    served: port_t;
    data: bucket_word_t;
    result: bucket_word_t;
    k: key_t;
    b: bucket_t;
    p: port_t;
    v: verdict_t;
    s: verdict_t;
begin
  old_record := in_flight;
  old_context := context;
  old_end := end_report;
  old_request := lookup_request;
  old_shadow := shadow;
  old_queue_count := queue_count;
  undefine chosen;
  chosen.valid := false;

  -- Clear after reset, one bucket an edge
  if clear_next < BUCKETS then
    sram[clear_next] := cleared();
    clear_next := clear_next + 1;
  end;

  if read_edge then

    -- Update: forwarding mux, rule, write register and verdict
    if data_operation.valid then
      b := data_operation.bucket;
      if data_operation.kind != SWEEP then
        k := data_operation.key;
        p := data_operation.port;
      end;
      -- The write register is taken only from an operation in the previous
      -- slot on the same bucket, and its valid bit is reset (M3, M4).
      if write_valid & write_operation.bucket = b then
        data := write_data;
      else
        data := read_data;
      end;
      assert same_word(data, reference[b]) "update sees a stale bucket";

      switch data_operation.kind
        -- A lookup writes back the words it judged, not its read data (M2).
        case LOOKUP:
          result := data;
          v := DUPLICATE;
          if table_says_new(data, k) then
            v := NEW;
            if old_record[other(p)].state = OPEN & same_key(old_record[other(p)].key, k) then
              v := PENDING;
            elsif old_record[other(p)].state = ENDED_GOOD & same_key(old_record[other(p)].key, k) then
              v := DUPLICATE;
            end;
          end;
          assert v = reference_verdict(p, k) "verdict differs from the sequential rule";
          if old_context[p].state != ISSUED then
            error "verdict for a port that issued no lookup";
          end;
          context[p].state := JUDGED;
          context[p].verdict := v;
          context[p].ended_good := false;
          if v != DUPLICATE then
            assert old_record[p].state = IDLE "lookup finds its own port's record in use";
            in_flight[p].state := OPEN;
            in_flight[p].key := k;
          end;
          if v = NEW then
            shadow[p].owner := IN_FLIGHT;
            shadow[p].key := k;
          end;

        case COMMIT:
          if old_record[p].state != ENDED_GOOD | !same_key(old_record[p].key, k) then
            error "commit without its record";
          end;
          if !(inserted_key.valid & same_key(inserted_key.key, k)) then
            assert table_says_new(data, k) "a frame is committed twice";
          end;
          result := committed(data, k);
          clear_shadow_owner(p);

        case LOOKUP_COMMIT:
          if table_says_new(data, k) then
            result := committed(data, k);
          else
            result := data;
          end;
          decide(p, data_operation.frame);

        case INSERT:
          result := committed(data, k);

        case SWEEP:
          result := swept(data);
      end;

      reference[b] := result;
      write_valid := true;
      write_operation := data_operation;
      write_data := result;
      undefine data_operation;
      data_operation.valid := false;
      undefine read_data;
    else
      write_valid := false;
      undefine write_operation;
      undefine write_data;
    end;

    -- Arbiter: lookups A and B alternately, then commits and inserts in
    -- arrival order, then the sweep. A port's lookup waits until that
    -- port's previous frame is decided or its commit has been issued.
    if clear_next = BUCKETS then
      for q: port_t do
        lookup_ready[q] := lookup_request[q].valid & old_context[q].state = FREE;
      end;
      if lookup_ready[0] | lookup_ready[1] then
        if lookup_ready[0] & lookup_ready[1] then
          served := other(last_lookup_port);
        elsif lookup_ready[0] then
          served := 0;
        else
          served := 1;
        end;
        last_lookup_port := served;
        chosen.valid := true;
        chosen.port := served;
        chosen.frame := lookup_request[served].frame;
        chosen.key := lookup_request[served].key;
        if mode = HSR then
          chosen.kind := LOOKUP;
          undefine shadow[served].last_end_key;
          undefine shadow[served].last_end_good;
          context[served].state := ISSUED;
          context[served].frame := lookup_request[served].frame;
          context[served].key := lookup_request[served].key;
        else
          chosen.kind := LOOKUP_COMMIT;
        end;
        undefine lookup_request[served];
        lookup_request[served].valid := false;
      elsif old_queue_count > 0 then
        chosen.valid := true;
        chosen.kind := queue[0].kind;
        chosen.port := queue[0].port;
        chosen.frame := queue[0].frame;
        chosen.key := queue[0].key;
        if queue[0].kind = COMMIT then
          if old_context[queue[0].port].state != COMMITTING then
            error "commit for a port that is not waiting for it";
          end;
          free_context(queue[0].port);
        end;
        dequeue();
      elsif sweep_active then
        chosen.valid := true;
        chosen.kind := SWEEP;
        chosen.bucket := sweep_next;
        if sweep_next = BUCKETS - 1 then
          sweep_active := false;
          undefine sweep_next;
        else
          sweep_next := sweep_next + 1;
        end;
      end;
      if chosen.valid & chosen.kind != SWEEP then
        chosen.bucket := bucket_of(chosen.key.source);
      end;
    end;
    read_operation := chosen;

  else

    -- Read data registered, then the write of the last update
    if read_operation.valid then
      data_operation := read_operation;
      read_data := sram[read_operation.bucket];
      undefine read_operation;
      read_operation.valid := false;
    end;
    if write_valid then
      sram[write_operation.bucket] := write_data;
      if write_operation.kind = COMMIT then
        close_record(write_operation.port);
        decide(write_operation.port, write_operation.frame);
      end;
    end;

  end;

  -- Frame ends and pending copies, after the verdict
  for q: port_t do
    if old_context[q].state = JUDGED then
      v := old_context[q].verdict;

      -- A pending copy follows the other port's record in every cycle, so an
      -- end handled at the edge of its verdict is not missed (M1). Once
      -- dropped it gives up its record (M7).
      if v = PENDING then
        if old_record[other(q)].state = ENDED_GOOD & same_key(old_record[other(q)].key, old_context[q].key) then
          s := DROP;
        elsif old_record[other(q)].state = OPEN & same_key(old_record[other(q)].key, old_context[q].key) then
          s := PENDING;
        else
          s := NEW;
        end;
        if s != PENDING then
          assert same_key(old_shadow[other(q)].last_end_key, old_context[q].key)
                 & old_shadow[other(q)].last_end_good = (s = DROP)
                 "pending copy resolved against the wrong first copy";
          v := s;
          context[q].verdict := s;
          if s = DROP then
            close_record(q);
          end;
          if s = NEW then
            shadow[q].owner := IN_FLIGHT;
            shadow[q].key := old_context[q].key;
          end;
        end;
      end;

      -- An end report that arrives while a pending copy waits belongs to the
      -- port's next frame and stays until that frame has its verdict (M5).
      if old_end[q].valid & old_context[q].ended_good & !old_request[q].valid then
        error "end of a frame without its lookup";
      end;

      if old_end[q].valid & !old_context[q].ended_good then
        if v = NEW then
          note_end(q, old_end[q].good);
        end;
        if v = NEW & old_end[q].good then
          start_commit(q);
        elsif v = PENDING & old_end[q].good then
          context[q].ended_good := true;
        else
          if v != DUPLICATE then
            close_record(q);
          end;
          if v = NEW then
            clear_shadow_owner(q);
          end;
          decide(q, old_context[q].frame);
          free_context(q);
        end;
        undefine end_report[q];
        end_report[q].valid := false;
      elsif v = NEW & old_context[q].ended_good then
        start_commit(q);
      elsif v = DROP & old_context[q].ended_good then
        close_record(q);
        decide(q, old_context[q].frame);
        free_context(q);
      end;

    elsif old_end[q].valid & old_context[q].state = FREE & !old_request[q].valid then
      error "end of a frame without its lookup";
    end;
  end;

  -- Once no input can come, the engine must finish within DRAIN_LIMIT edges.
  if inputs_exhausted() & !quiet() then
    assert drain_edges < DRAIN_LIMIT "engine does not finish its requests";
    drain_edges := drain_edges + 1;
  else
    drain_edges := 0;
  end;

  read_edge := !read_edge;
end;

-- Properties

invariant "table equals the sequential application of the operations"
  clear_next < BUCKETS | !read_edge |
  forall b: bucket_t do same_word(sram[b], reference[b]) end;

invariant "ranks of a bucket are a permutation"
  clear_next < BUCKETS |
  forall b: bucket_t do
    forall i: way_t do
      forall j: way_t do
        i = j | sram[b][i].rank != sram[b][j].rank
      end
    end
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

invariant "one owner of a source and sequence number"
  !(owner(0) & owner(1) & same_key(context[0].key, context[1].key));

