const
  SETS: 1;
  WAYS: 2;
  PAGES: 2;              -- page p is placed in set p % SETS
  SLOTS: 3;
  TRACKS: 1;
  STAGES: 5;             -- issue register 1 to check register 5, decision at edge 6
  HISTORY: 6;
  FILL_QUEUE: 2;
  SCRUB_QUEUE: 2;
  WALKS: 2;
  REQUESTS: 5;           -- miss-buffer slots plus new requests in flight
  FAULTS: 1;             -- flipped-bit fills the walker may return per run
  CHANGES: 1;            -- a later change of the page would hide a slot that was never released
  C_NONE: 0;
  C_RELEASE: 1;
  C_BLOCK: 2;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  page_t: 0..PAGES-1;
  owner_t: 0..1;
  slot_t: 0..SLOTS-1;
  age_t: 0..SLOTS-1;
  track_t: 0..TRACKS-1;
  stage_t: 1..STAGES;
  id_t: 0..REQUESTS-1;
  error_t: enum { CLEAN, SINGLE, DOUBLE };

  word_t: record
    valid: boolean;      -- state not 00
    page: page_t;
    owner: owner_t;
    fault: error_t;
  end;

  kind_t: enum { NONE, WRITE, REQUEST, REPLAY, FILL, INVALIDATE, SCRUB };

  stage_entry_t: record
    kind: kind_t;
    page: page_t;        -- request, replay, fill, invalidate
    set: set_t;          -- every kind but NONE
    slot: slot_t;        -- replay, fill
    id: id_t;            -- request
    index: 0..FILL_QUEUE-1;  -- fill or scrub queue entry
    way: way_t;          -- write
    word: word_t;        -- write
    stale_read: boolean; -- a write reached the macro after this read
  end;

  slot_state_t: enum { FREE, WAIT, BLOCKED, READY, INFLIGHT };

  slot_entry_t: record
    state: slot_state_t;
    page: page_t;
    age: age_t;
    id: id_t;
    owner: boolean;
    unsent: boolean;
  end;

  fill_entry_t: record
    valid: boolean;
    inflight: boolean;
    slot: slot_t;
    page: page_t;
    word: word_t;
    stale: boolean;
  end;

  scrub_entry_t: record
    valid: boolean;
    inflight: boolean;
    set: set_t;
  end;

  track_entry_t: record
    valid: boolean;
    page: page_t;
  end;

  request_entry_t: record
    valid: boolean;
    page: page_t;
    age: id_t;
  end;

  walk_entry_t: record
    slot: slot_t;
    page: page_t;
    stale: boolean;
  end;

  agent_t: enum { AG_IDLE, AG_DRAIN, AG_FLUSH, AG_INVAL, AG_INVAL_FLIGHT,
                  AG_WRITE1, AG_WRITE2, AG_FILLS, AG_DONE };
  seq_t: enum { SEQ_IDLE, SEQ_BLOCK, SEQ_HELD };

  request_in_t: 0..PAGES;            -- PAGES means no request offered
  walk_in_t: enum { W_NONE, W_CLEAN, W_SINGLE, W_DOUBLE };
  complete_in_t: 0..TRACKS;          -- TRACKS means no completion
  change_in_t: 0..PAGES+1;           -- none, release, block of page c - 2

var
  -- PARTITION
  sram: array[set_t] of array[way_t] of word_t;
  victim: array[set_t] of way_t;
  stage: array[stage_t] of stage_entry_t;
  write_pending: boolean;
  pending_set: set_t;
  pending_way: way_t;
  pending_word: word_t;
  history: array[1..HISTORY] of stage_entry_t;   -- kind WRITE or NONE, set
  slots: array[slot_t] of slot_entry_t;
  fills: array[0..FILL_QUEUE-1] of fill_entry_t;
  scrubs: array[0..SCRUB_QUEUE-1] of scrub_entry_t;
  tracker: array[track_t] of track_entry_t;
  chg_active: boolean;
  chg_page: page_t;
  agent: agent_t;
  flush_out: boolean;

  -- SCOREBOARD
  requests: array[id_t] of request_entry_t;

  -- TOP, WALKER AND SOFTWARE
  table: array[page_t] of owner_t;
  seq_state: seq_t;
  seq_page: page_t;
  seq_acked: boolean;
  walk_count: 0..WALKS;
  walks: array[0..WALKS-1] of walk_entry_t;
  errors_left: 0..FAULTS;
  changes_left: 0..CHANGES;

function set_of(q: page_t): set_t;
begin
  return q % SETS;
end;

function matches(w: word_t; q: page_t): boolean;
begin
  return w.valid & w.fault != DOUBLE & w.page = q;
end;

function usable(w: word_t): boolean;
begin
  return w.valid & w.fault != DOUBLE;
end;

function hazard(s: set_t): boolean;
begin
  return exists h: 1..HISTORY do history[h].kind = WRITE & history[h].set = s end;
end;

-- SCOREBOARD
procedure request_leaves(id: id_t);
var age: id_t;
begin
  assert requests[id].valid "request left twice";
  assert !exists j: id_t do
            requests[j].valid & requests[j].page = requests[id].page
            & requests[j].age < requests[id].age
          end "requests to one page left out of order";
  age := requests[id].age;
  undefine requests[id];
  requests[id].valid := false;
  for j: id_t do
    if requests[j].valid & requests[j].age > age then
      requests[j].age := requests[j].age - 1;
    end;
  end;
end;

function live_requests(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for j: id_t do
    if requests[j].valid then n := n + 1; end;
  end;
  return n;
end;

-- MISS BUFFER
function live_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: slot_t do
    if slots[k].state != FREE then n := n + 1; end;
  end;
  return n;
end;

procedure free_slot(k: slot_t);
var age: age_t;
begin
  age := slots[k].age;
  undefine slots[k];
  slots[k].state := FREE;
  for j: slot_t do
    if slots[j].state != FREE & slots[j].age > age then
      slots[j].age := slots[j].age - 1;
    end;
  end;
end;

procedure take_slot(q: page_t; id: id_t; var k: slot_t);
var found: boolean;
var age: 0..SLOTS;
begin
  age := live_slots();
  found := false;
  for j: slot_t do
    if !found & slots[j].state = FREE then
      k := j;
      found := true;
    end;
  end;
  assert found "no free miss-buffer slot after reservation";
  slots[k].page := q;
  slots[k].age := age;
  slots[k].id := id;
  slots[k].owner := false;
  slots[k].unsent := false;
end;

function older_in(q: page_t; replay: boolean; age: age_t; s: slot_state_t): boolean;
begin
  return exists j: slot_t do
    slots[j].state = s & slots[j].page = q & (!replay | slots[j].age < age)
  end;
end;

function older_live(q: page_t; replay: boolean; age: age_t): boolean;
begin
  return exists j: slot_t do
    slots[j].state != FREE & slots[j].page = q & (!replay | slots[j].age < age)
  end;
end;

-- A slot in flight is left to its own decision, or it would be issued twice.
procedure trigger(q: page_t; s: slot_state_t);
begin
  for j: slot_t do
    if (slots[j].state = WAIT | slots[j].state = BLOCKED) & slots[j].page = q then
      slots[j].state := s;
      slots[j].owner := false;
      slots[j].unsent := false;
    end;
  end;
end;

procedure queue_scrub(s: set_t);
var done: boolean;
begin
  done := false;
  for i := 0 to SCRUB_QUEUE - 1 do
    if !done & !scrubs[i].valid then
      scrubs[i].valid := true;
      scrubs[i].inflight := false;
      scrubs[i].set := s;
      done := true;
    end;
  end;
end;

procedure schedule_write(s: set_t; w: way_t; word: word_t);
begin
  write_pending := true;
  pending_set := s;
  pending_way := w;
  pending_word := word;
end;

-- DECISION OF A REQUEST OR REPLAY
procedure decide_request(e: stage_entry_t; release_now: boolean);
var k: slot_t;
var replay: boolean;
var age: age_t;
var id: id_t;
var hit: boolean;
var hit_way: way_t;
var state: slot_state_t;
var blocked: boolean;
begin
  replay := e.kind = REPLAY;
  if replay then
    k := e.slot;
    age := slots[k].age;
    id := slots[k].id;
    assert slots[k].state = INFLIGHT "replay of a slot that is not in flight";
  else
    age := 0;
    id := e.id;
  end;

  -- hazard replay
  if hazard(e.set) then
    if !replay then take_slot(e.page, id, k); end;
    slots[k].state := READY;
    return;
  end;
  assert !e.stale_read "decision rests on a stale read";

  -- change block
  blocked := chg_active & chg_page = e.page;
  if blocked then
    if !replay then take_slot(e.page, id, k); end;
    if release_now then
      slots[k].state := READY;
    else
      slots[k].state := BLOCKED;
    end;
    return;
  end;

  -- join an older slot of the page
  if older_live(e.page, replay, age) then
    if older_in(e.page, replay, age, WAIT) then
      state := WAIT;
    elsif older_in(e.page, replay, age, BLOCKED) then
      state := BLOCKED;
    else
      state := READY;
    end;
    if !replay then take_slot(e.page, id, k); end;
    slots[k].state := state;
    return;
  end;

  -- lookup and ECC
  hit := false;
  for w: way_t do
    if sram[e.set][w].valid & sram[e.set][w].fault != CLEAN then
      queue_scrub(e.set);
    end;
    if !hit & matches(sram[e.set][w], e.page) then
      hit := true;
      hit_way := w;
    end;
  end;

  if !hit then
    assert !exists j: slot_t do
              slots[j].state = WAIT & slots[j].page = e.page & slots[j].owner
            end "second fill for one page";
    if !replay then take_slot(e.page, id, k); end;
    slots[k].state := WAIT;
    slots[k].owner := true;
    slots[k].unsent := true;
    return;
  end;

  -- allowed hit
  assert sram[e.set][hit_way].owner = table[e.page] "request allowed on an old owner";
  if replay then free_slot(k); end;
  request_leaves(id);
  for t: track_t do
    if !tracker[t].valid then
      tracker[t].valid := true;
      tracker[t].page := e.page;
      return;
    end;
  end;
  error "no free tracker entry after reservation";
end;

-- DECISION OF AN OPERATION
procedure decide_operation(e: stage_entry_t; release_now: boolean; var wrote: boolean);
var f: fill_entry_t;
var target: way_t;
var found: boolean;
var word: word_t;
var active: boolean;
begin
  wrote := false;

  switch e.kind
  case FILL:
    if hazard(e.set) then
      fills[e.index].inflight := false;
      return;
    end;
    assert !e.stale_read "fill rests on a stale read";
    f := fills[e.index];
    active := chg_active & chg_page = f.page;
    if f.stale | active then
      if active & !release_now then
        trigger(f.page, BLOCKED);
      else
        trigger(f.page, READY);
      end;
    else
      found := false;
      for w: way_t do
        if !found & matches(sram[e.set][w], f.page) then
          target := w;
          found := true;
        end;
      end;
      for w: way_t do
        if !found & !usable(sram[e.set][w]) then
          target := w;
          found := true;
        end;
      end;
      if !found then
        target := victim[e.set];
        victim[e.set] := (victim[e.set] + 1) % WAYS;
      end;
      schedule_write(e.set, target, f.word);
      wrote := true;
      trigger(f.page, READY);
    end;
    undefine fills[e.index];
    fills[e.index].valid := false;

  case INVALIDATE:
    if hazard(e.set) then
      agent := AG_INVAL;
      return;
    end;
    assert !e.stale_read "invalidate rests on a stale read";
    for w: way_t do
      if !wrote & matches(sram[e.set][w], e.page) then
        undefine word;
        word.valid := false;
        word.fault := CLEAN;
        schedule_write(e.set, w, word);
        wrote := true;
      end;
    end;
    agent := AG_WRITE1;

  case SCRUB:
    if hazard(e.set) then
      scrubs[e.index].inflight := false;
      return;
    end;
    assert !e.stale_read "scrub rests on a stale read";
    for w: way_t do
      if !wrote & sram[e.set][w].valid & sram[e.set][w].fault = SINGLE then
        word := sram[e.set][w];
        word.fault := CLEAN;
        schedule_write(e.set, w, word);
        wrote := true;
      end;
    end;
    for w: way_t do
      if !wrote & sram[e.set][w].valid & sram[e.set][w].fault = DOUBLE then
        undefine word;
        word.valid := false;
        word.fault := CLEAN;
        schedule_write(e.set, w, word);
        wrote := true;
      end;
    end;
    undefine scrubs[e.index];
    scrubs[e.index].valid := false;
  end;
end;

-- RESERVATION
function requests_in(last: stage_t; new_only: boolean): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for s: stage_t do
    if s <= last & (stage[s].kind = REQUEST | (!new_only & stage[s].kind = REPLAY)) then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_tracks(): 0..TRACKS;
var n: 0..TRACKS;
begin
  n := 0;
  for t: track_t do
    if !tracker[t].valid then n := n + 1; end;
  end;
  return n;
end;

function replay_fits(): boolean;
begin
  return free_tracks() > requests_in(STAGES, false);
end;

function request_fits(): boolean;
begin
  return replay_fits() & SLOTS - live_slots() > requests_in(STAGES, true);
end;

function oldest_ready(): 0..SLOTS;
var k: 0..SLOTS;
begin
  k := SLOTS;
  for j: slot_t do
    if slots[j].state = READY
       & !exists i: slot_t do slots[i].state = READY & slots[i].age < slots[j].age end then
      k := j;
    end;
  end;
  return k;
end;

function fill_ready(): 0..FILL_QUEUE;
var n: 0..FILL_QUEUE;
begin
  n := FILL_QUEUE;
  for i := FILL_QUEUE - 1 to 0 by -1 do
    if fills[i].valid & !fills[i].inflight then n := i; end;
  end;
  return n;
end;

function scrub_ready(): 0..SCRUB_QUEUE;
var n: 0..SCRUB_QUEUE;
begin
  n := SCRUB_QUEUE;
  for i := SCRUB_QUEUE - 1 to 0 by -1 do
    if scrubs[i].valid & !scrubs[i].inflight then n := i; end;
  end;
  return n;
end;

-- Whether the offered request would issue this cycle
function request_issues(): boolean;
begin
  return !write_pending & fill_ready() = FILL_QUEUE & agent != AG_INVAL
       & scrub_ready() = SCRUB_QUEUE
       & (oldest_ready() = SLOTS | !replay_fits())
       & request_fits();
end;

function stale_walks(): boolean;
begin
  return exists i: 0..WALKS-1 do i < walk_count & walks[i].stale end;
end;

-- ONE CLOCK CYCLE
ruleset chg_in: change_in_t; flush_ack: boolean; cpl_in: complete_in_t;
        walk_in: walk_in_t; req_in: request_in_t do
  rule "clock"
    (chg_in = C_NONE | chg_in = C_RELEASE & seq_state = SEQ_HELD
     | chg_in >= C_BLOCK & seq_state = SEQ_IDLE & changes_left > 0)
    & (!flush_ack | flush_out)
    & (cpl_in = TRACKS | tracker[cpl_in].valid)
    & (walk_in = W_NONE
       | (walk_count > 0 & (walk_in = W_CLEAN | errors_left > 0)
          & exists i: 0..FILL_QUEUE-1 do !fills[i].valid end))
    & (req_in = PAGES | request_issues())
  ==>
  var e: stage_entry_t;
  var issued: stage_entry_t;
  var wrote: boolean;
  var release_now: boolean;
  var k: 0..SLOTS;
  var i: 0..FILL_QUEUE;
  var n: id_t;
  var found: boolean;
  var fill_slot: 0..SLOTS;
  var old_pending: boolean;
  var old_set: set_t;
  var old_way: way_t;
  var old_word: word_t;
  var was_blocked: array[slot_t] of boolean;
  var chg_pg: page_t;
  begin
    release_now := chg_in = C_RELEASE;
    for j: slot_t do
      was_blocked[j] := slots[j].state = BLOCKED;
    end;
    wrote := false;
    old_pending := write_pending;
    if write_pending then
      old_set := pending_set;
      old_way := pending_way;
      old_word := pending_word;
    end;
    write_pending := false;
    undefine pending_set;
    undefine pending_way;
    undefine pending_word;

    -- ISSUE CHOICE, FROM THE STATE BEFORE THE EDGE
    undefine issued;
    issued.kind := NONE;
    if old_pending then
      issued.kind := WRITE;
      issued.set := old_set;
      issued.way := old_way;
      issued.word := old_word;
    elsif fill_ready() != FILL_QUEUE then
      i := fill_ready();
      issued.kind := FILL;
      issued.index := i;
      issued.page := fills[i].page;
      issued.slot := fills[i].slot;
      issued.set := set_of(fills[i].page);
      issued.stale_read := false;
      fills[i].inflight := true;
    elsif agent = AG_INVAL then
      issued.kind := INVALIDATE;
      issued.page := chg_page;
      issued.set := set_of(chg_page);
      issued.stale_read := false;
      agent := AG_INVAL_FLIGHT;
    elsif scrub_ready() != SCRUB_QUEUE then
      i := scrub_ready();
      issued.kind := SCRUB;
      issued.index := i;
      issued.set := scrubs[i].set;
      issued.stale_read := false;
      scrubs[i].inflight := true;
    elsif oldest_ready() != SLOTS & replay_fits() then
      k := oldest_ready();
      issued.kind := REPLAY;
      issued.slot := k;
      issued.page := slots[k].page;
      issued.set := set_of(slots[k].page);
      issued.stale_read := false;
      slots[k].state := INFLIGHT;
    elsif req_in != PAGES then
      found := false;
      for j: id_t do
        if !found & !requests[j].valid then
          n := j;
          found := true;
        end;
      end;
      assert found "scoreboard full";
      requests[n].valid := true;
      requests[n].page := req_in;
      requests[n].age := live_requests() - 1;
      issued.kind := REQUEST;
      issued.id := n;
      issued.page := req_in;
      issued.set := set_of(req_in);
      issued.stale_read := false;
    end;

    -- CHANGE AGENT
    switch agent
    case AG_DRAIN:
      if !exists t: track_t do tracker[t].valid & tracker[t].page = chg_page end then
        flush_out := true;
        agent := AG_FLUSH;
      end;
    case AG_FLUSH:
      if flush_ack then
        flush_out := false;
        agent := AG_INVAL;
      end;
    case AG_WRITE1:
      agent := AG_WRITE2;
    case AG_WRITE2:
      agent := AG_FILLS;
    case AG_FILLS:
      if !exists j: slot_t do
           slots[j].state != FREE & slots[j].unsent & slots[j].page = chg_page
         end then
        agent := AG_DONE;
        seq_acked := true;
      end;
    end;

    -- DECISION STAGE
    e := stage[STAGES];
    if e.kind = REQUEST | e.kind = REPLAY then
      decide_request(e, release_now);
    elsif e.kind = FILL | e.kind = INVALIDATE | e.kind = SCRUB then
      decide_operation(e, release_now, wrote);
    end;

    -- CHANGE COMMANDS
    if chg_in >= C_BLOCK then
      chg_pg := chg_in - C_BLOCK;
      changes_left := changes_left - 1;
      assert !chg_active & agent = AG_IDLE "block while a change is active";
      chg_active := true;
      chg_page := chg_pg;
      agent := AG_DRAIN;
      seq_state := SEQ_BLOCK;
      seq_page := chg_pg;
      seq_acked := false;
      for j := 0 to WALKS - 1 do
        if j < walk_count & walks[j].page = chg_pg then
          walks[j].stale := true;
        end;
      end;
      for j := 0 to FILL_QUEUE - 1 do
        if fills[j].valid & fills[j].page = chg_pg then
          fills[j].stale := true;
        end;
      end;
    elsif release_now then
      assert chg_active & agent = AG_DONE "release without a finished block";
      for j: slot_t do
        if was_blocked[j] & slots[j].state = BLOCKED & slots[j].page = chg_page then
          slots[j].state := READY;
        end;
      end;
      chg_active := false;
      undefine chg_page;
      agent := AG_IDLE;
      table[seq_page] := 1 - table[seq_page];
      seq_state := SEQ_IDLE;
      undefine seq_page;
      undefine seq_acked;
    end;

    -- COMPLETIONS
    if cpl_in != TRACKS then
      undefine tracker[cpl_in];
      tracker[cpl_in].valid := false;
    end;

    -- WALKER ANSWERS
    if walk_in != W_NONE then
      assert slots[walks[0].slot].state = WAIT & slots[walks[0].slot].owner
           & slots[walks[0].slot].page = walks[0].page "fill for a slot that does not own it";
      found := false;
      for j := 0 to FILL_QUEUE - 1 do
        if !found & !fills[j].valid then
          fills[j].valid := true;
          fills[j].inflight := false;
          fills[j].slot := walks[0].slot;
          fills[j].page := walks[0].page;
          fills[j].stale := walks[0].stale;
          fills[j].word.valid := true;
          fills[j].word.page := walks[0].page;
          fills[j].word.owner := table[walks[0].page];
          switch walk_in
          case W_CLEAN: fills[j].word.fault := CLEAN;
          case W_SINGLE: fills[j].word.fault := SINGLE;
          case W_DOUBLE: fills[j].word.fault := DOUBLE;
          end;
          found := true;
        end;
      end;
      if walk_in != W_CLEAN then errors_left := errors_left - 1; end;
      for j := 0 to WALKS - 1 do
        if j + 1 < walk_count then walks[j] := walks[j + 1]; end;
      end;
      walk_count := walk_count - 1;
      undefine walks[walk_count];
    end;

    -- FILL REQUEST, OLDEST UNSENT SLOT FIRST
    fill_slot := SLOTS;
    for j: slot_t do
      if slots[j].state = WAIT & slots[j].unsent
         & (fill_slot = SLOTS | slots[j].age < slots[fill_slot].age) then
        fill_slot := j;
      end;
    end;
    if fill_slot != SLOTS & walk_count < WALKS then
      walks[walk_count].slot := fill_slot;
      walks[walk_count].page := slots[fill_slot].page;
      walks[walk_count].stale := seq_state != SEQ_IDLE & seq_page = slots[fill_slot].page;
      walk_count := walk_count + 1;
      slots[fill_slot].unsent := false;
    end;

    -- SEQUENCER
    if seq_state = SEQ_BLOCK & seq_acked & !stale_walks() & chg_in = C_NONE then
      seq_state := SEQ_HELD;
    end;

    -- SRAM WRITE AND PIPELINE SHIFT
    if stage[1].kind = WRITE then
      sram[stage[1].set][stage[1].way] := stage[1].word;
      for s := 2 to STAGES - 1 do
        if stage[s].kind != NONE & stage[s].kind != WRITE & stage[s].set = stage[1].set then
          stage[s].stale_read := true;
        end;
      end;
    end;
    for s := STAGES to 2 by -1 do
      stage[s] := stage[s - 1];
    end;
    if stage[2].kind = WRITE then
      undefine stage[2];
      stage[2].kind := NONE;
    end;
    stage[1] := issued;

    for h := HISTORY to 2 by -1 do
      history[h] := history[h - 1];
    end;
    undefine history[1];
    history[1].kind := NONE;
    if wrote then
      history[1].kind := WRITE;
      history[1].set := pending_set;
    end;
  end;
end;

-- RESET STATE
startstate
begin
  for s: set_t do
    for w: way_t do
      undefine sram[s][w];
      sram[s][w].valid := false;
      sram[s][w].fault := CLEAN;
    end;
    victim[s] := 0;
  end;
  for s: stage_t do
    undefine stage[s];
    stage[s].kind := NONE;
  end;
  write_pending := false;
  undefine pending_set;
  undefine pending_way;
  undefine pending_word;
  for h := 1 to HISTORY do
    undefine history[h];
    history[h].kind := NONE;
  end;
  for k: slot_t do
    undefine slots[k];
    slots[k].state := FREE;
  end;
  for i := 0 to FILL_QUEUE - 1 do
    undefine fills[i];
    fills[i].valid := false;
  end;
  for i := 0 to SCRUB_QUEUE - 1 do
    undefine scrubs[i];
    scrubs[i].valid := false;
  end;
  for t: track_t do
    undefine tracker[t];
    tracker[t].valid := false;
  end;
  chg_active := false;
  undefine chg_page;
  agent := AG_IDLE;
  flush_out := false;
  for j: id_t do
    undefine requests[j];
    requests[j].valid := false;
  end;
  for q: page_t do
    table[q] := 0;
  end;
  seq_state := SEQ_IDLE;
  undefine seq_page;
  undefine seq_acked;
  walk_count := 0;
  undefine walks;
  errors_left := FAULTS;
  changes_left := CHANGES;
end;

-- PROPERTIES
invariant "no page in two ways"
  forall s: set_t do
    forall a: way_t do
      forall b: way_t do
        (a != b & usable(sram[s][a]) & usable(sram[s][b])) -> sram[s][a].page != sram[s][b].page
      end
    end
  end;

invariant "cached entry equals the table outside a change"
  forall s: set_t do
    forall w: way_t do
      (usable(sram[s][w]) & !(chg_active & chg_page = sram[s][w].page))
      -> sram[s][w].owner = table[sram[s][w].page]
    end
  end;

invariant "a blocked slot belongs to the active change"
  forall k: slot_t do
    slots[k].state = BLOCKED -> (chg_active & chg_page = slots[k].page)
  end;

invariant "a waiting slot has its page's fill under way"
  forall k: slot_t do
    slots[k].state = WAIT
    -> exists j: slot_t do
         slots[j].state = WAIT & slots[j].page = slots[k].page & slots[j].owner
         & (slots[j].unsent
            | (exists i: 0..WALKS-1 do i < walk_count & walks[i].slot = j end)
            | (exists i: 0..FILL_QUEUE-1 do fills[i].valid & fills[i].slot = j end))
       end
  end;

