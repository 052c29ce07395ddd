const
  PARTS: 2;
  PAGES: 1;
  SLOTS: 2;
  TRACKS: 1;
  FILL_QUEUE: 1;         -- partition fill response queue
  FILL_CREDITS: 1;       -- fill request credits and fill response credits
  ARB_QUEUE: 1;          -- arbiter queue per partition
  WALKS: 2;              -- walks outstanding at the walker
  SOUTH_DEPTH: 4;
  NORTH_DEPTH: 3;

type
  part_t: scalarset(PARTS);
  page_t: scalarset(PAGES);
  owner_t: 0..1;
  slot_t: 0..SLOTS-1;
  age_t: 0..SLOTS-1;
  track_t: 0..TRACKS-1;
  credit_t: 0..FILL_CREDITS;

  slot_state_t: enum { FREE, WAIT, BLOCKED, READY };
  agent_t: enum { AG_IDLE, AG_DRAIN, AG_FLUSH, AG_INVAL, AG_FILLS, AG_DONE };
  seq_t: enum { SEQ_IDLE, SEQ_BLOCK, SEQ_HELD };
  verdict_t: enum { ALLOW, DENY };

  slot_entry_t: record
    state: slot_state_t;
    page: page_t;
    age: age_t;
    owner: boolean;      -- this slot owns the page's fill
    unsent: boolean;     -- its fill request waits for a credit
  end;

  track_entry_t: record
    valid: boolean;
    page: page_t;
  end;

  fill_entry_t: record
    slot: slot_t;
    page: page_t;
    owner: owner_t;
    stale: boolean;
  end;

  -- MESSAGES
  south_kind_t: enum { S_FILL, S_BLOCK, S_RELEASE };
  south_msg_t: record
    kind: south_kind_t;
    page: page_t;
    slot: slot_t;
    owner: owner_t;
    stale: boolean;
  end;

  north_kind_t: enum { N_FILL_REQ, N_CHG_ACK };
  north_msg_t: record
    kind: north_kind_t;
    page: page_t;
    slot: slot_t;
  end;

  south_chan_t: record
    count: 0..SOUTH_DEPTH;
    msg: array[0..SOUTH_DEPTH-1] of south_msg_t;
  end;

  north_chan_t: record
    count: 0..NORTH_DEPTH;
    msg: array[0..NORTH_DEPTH-1] of north_msg_t;
  end;

  -- PARTITION
  part_state_t: record
    chg_active: boolean;
    chg_page: page_t;
    agent: agent_t;
    flush_out: boolean;
    flush_ack: boolean;
    tracker: array[track_t] of track_entry_t;
    slots: array[slot_t] of slot_entry_t;
    fill_count: 0..FILL_QUEUE;
    fills: array[0..FILL_QUEUE-1] of fill_entry_t;
    cache_valid: boolean;
    cache_page: page_t;
    cache_owner: owner_t;
    req_credits: credit_t;
  end;

  -- TOP
  arb_entry_t: record
    slot: slot_t;
    page: page_t;
    stale: boolean;
  end;

  arb_queue_t: record
    count: 0..ARB_QUEUE;
    entry: array[0..ARB_QUEUE-1] of arb_entry_t;
  end;

  walk_entry_t: record
    part: part_t;
    slot: slot_t;
    page: page_t;
    stale: boolean;
    read: boolean;
    owner: owner_t;
  end;

var
  part: array[part_t] of part_state_t;
  south: array[part_t] of south_chan_t;
  north: array[part_t] of north_chan_t;

  seq_state: seq_t;
  seq_page: page_t;
  seq_acked: array[part_t] of boolean;
  table_updated: boolean;
  table: array[page_t] of owner_t;

  arb: array[part_t] of arb_queue_t;
  rsp_credits: array[part_t] of credit_t;
  walk_count: 0..WALKS;
  walks: array[0..WALKS-1] of walk_entry_t;

-- CHANNELS
procedure south_push(p: part_t; m: south_msg_t);
begin
  assert south[p].count < SOUTH_DEPTH "south channel overflow";
  south[p].msg[south[p].count] := m;
  south[p].count := south[p].count + 1;
end;

procedure south_pop(p: part_t);
begin
  for i := 0 to SOUTH_DEPTH - 1 do
    if i + 1 < south[p].count then
      south[p].msg[i] := south[p].msg[i + 1];
    end;
  end;
  south[p].count := south[p].count - 1;
  undefine south[p].msg[south[p].count];
end;

procedure north_push(p: part_t; m: north_msg_t);
begin
  assert north[p].count < NORTH_DEPTH "north channel overflow";
  north[p].msg[north[p].count] := m;
  north[p].count := north[p].count + 1;
end;

procedure north_pop(p: part_t);
begin
  for i := 0 to NORTH_DEPTH - 1 do
    if i + 1 < north[p].count then
      north[p].msg[i] := north[p].msg[i + 1];
    end;
  end;
  north[p].count := north[p].count - 1;
  undefine north[p].msg[north[p].count];
end;

-- MISS BUFFER
function live_slots(p: part_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: slot_t do
    if part[p].slots[k].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_free_slot(p: part_t): boolean;
begin
  return exists k: slot_t do part[p].slots[k].state = FREE end;
end;

function has_free_track(p: part_t): boolean;
begin
  return exists t: track_t do !part[p].tracker[t].valid end;
end;

procedure free_slot(p: part_t; k: slot_t);
var age: age_t;
begin
  age := part[p].slots[k].age;
  undefine part[p].slots[k];
  part[p].slots[k].state := FREE;
  for j: slot_t do
    if part[p].slots[j].state != FREE & part[p].slots[j].age > age then
      part[p].slots[j].age := part[p].slots[j].age - 1;
    end;
  end;
end;

procedure take_slot(p: part_t; q: page_t; s: slot_state_t; var k: slot_t);
var age: 0..SLOTS;
var found: boolean;
begin
  age := live_slots(p);
  found := false;
  for j: slot_t do
    if !found & part[p].slots[j].state = FREE then
      k := j;
      found := true;
    end;
  end;
  assert found "no free miss-buffer slot after reservation";
  part[p].slots[k].state := s;
  part[p].slots[k].page := q;
  part[p].slots[k].age := age;
  part[p].slots[k].owner := false;
  part[p].slots[k].unsent := false;
end;

-- Slots of page q that are older than the given age (all live ones for a new request)
function older_match(p: part_t; q: page_t; replay: boolean; age: age_t; s: slot_state_t): boolean;
begin
  return exists j: slot_t do
    part[p].slots[j].state = s
    & part[p].slots[j].page = q
    & (!replay | part[p].slots[j].age < age)
  end;
end;

function fill_owned(p: part_t; q: page_t): boolean;
begin
  return exists j: slot_t do
    part[p].slots[j].state = WAIT & part[p].slots[j].page = q & part[p].slots[j].owner
  end;
end;

-- DECISION
-- A new request passes replay false, and k_in is unused.
procedure decide(p: part_t; q: page_t; replay: boolean; k_in: slot_t; verdict: verdict_t);
var k: slot_t;
var age: age_t;
var joined: boolean;
var hit: boolean;
begin
  joined := false;
  if replay then
    k := k_in;
    age := part[p].slots[k].age;
  else
    age := 0;
  end;

  if part[p].chg_active & part[p].chg_page = q then
    if replay then
      part[p].slots[k].state := BLOCKED;
    else
      take_slot(p, q, BLOCKED, k);
    end;
    return;
  end;

  for s: slot_state_t do
    if !joined & s != FREE & older_match(p, q, replay, age, s) then
      joined := true;
    end;
  end;
  if joined then
    if older_match(p, q, replay, age, WAIT) then
      if replay then part[p].slots[k].state := WAIT; else take_slot(p, q, WAIT, k); end;
    elsif older_match(p, q, replay, age, BLOCKED) then
      if replay then part[p].slots[k].state := BLOCKED; else take_slot(p, q, BLOCKED, k); end;
    else
      if replay then part[p].slots[k].state := READY; else take_slot(p, q, READY, k); end;
    end;
    return;
  end;

  hit := part[p].cache_valid & part[p].cache_page = q;
  if !hit then
    assert !fill_owned(p, q) "second fill for one page";
    if replay then
      part[p].slots[k].state := WAIT;
    else
      take_slot(p, q, WAIT, k);
    end;
    part[p].slots[k].owner := true;
    part[p].slots[k].unsent := true;
    return;
  end;

  -- Ownership and data: every hit decides on the table's current entry.
  assert part[p].cache_owner = table[q] "request decided on an old owner";

  if replay then
    free_slot(p, k);
  end;
  if verdict = ALLOW then
    for t: track_t do
      if !part[p].tracker[t].valid then
        part[p].tracker[t].valid := true;
        part[p].tracker[t].page := q;
        return;
      end;
    end;
    error "no free tracker entry after reservation";
  end;
end;

-- Triggers after a fill is written or dropped
procedure fill_trigger(p: part_t; q: page_t; s: slot_state_t);
begin
  for j: slot_t do
    if (part[p].slots[j].state = WAIT | part[p].slots[j].state = BLOCKED)
       & part[p].slots[j].page = q then
      part[p].slots[j].state := s;
      part[p].slots[j].owner := false;
    end;
  end;
end;

function oldest_ready(p: part_t; k: slot_t): boolean;
begin
  return part[p].slots[k].state = READY
    & !exists j: slot_t do
        part[p].slots[j].state = READY & part[p].slots[j].age < part[p].slots[k].age
      end;
end;

function stale_walks(): boolean;
begin
  return (exists p: part_t do
            exists i: 0..ARB_QUEUE-1 do i < arb[p].count & arb[p].entry[i].stale end
          end)
       | (exists i: 0..WALKS-1 do i < walk_count & walks[i].stale end);
end;

-- PARTITION RULES
ruleset p: part_t do

  ruleset q: page_t; v: verdict_t do
    rule "request arrives"
      has_free_slot(p) & has_free_track(p)
    ==>
    begin
      decide(p, q, false, 0, v);
    end;
  end;

  ruleset k: slot_t; v: verdict_t do
    rule "replay oldest ready slot"
      oldest_ready(p, k) & has_free_track(p)
    ==>
    begin
      decide(p, part[p].slots[k].page, true, k, v);
    end;
  end;

  ruleset k: slot_t do
    rule "send fill request"
      part[p].slots[k].state != FREE & part[p].slots[k].unsent & part[p].req_credits > 0
    ==>
    var m: north_msg_t;
    begin
      m.kind := N_FILL_REQ;
      m.page := part[p].slots[k].page;
      m.slot := k;
      north_push(p, m);
      part[p].slots[k].unsent := false;
      part[p].req_credits := part[p].req_credits - 1;
    end;
  end;

  rule "south message arrives"
    south[p].count > 0
  ==>
  var m: south_msg_t;
  var n: 0..FILL_QUEUE;
  begin
    m := south[p].msg[0];
    south_pop(p);
    switch m.kind
    case S_FILL:
      assert part[p].fill_count < FILL_QUEUE "fill response without credit";
      n := part[p].fill_count;
      part[p].fills[n].slot := m.slot;
      part[p].fills[n].page := m.page;
      part[p].fills[n].owner := m.owner;
      part[p].fills[n].stale := m.stale;
      part[p].fill_count := n + 1;
    case S_BLOCK:
      assert !part[p].chg_active & part[p].agent = AG_IDLE "block while a change is active";
      part[p].chg_active := true;
      part[p].chg_page := m.page;
      part[p].agent := AG_DRAIN;
      for i := 0 to FILL_QUEUE - 1 do
        if i < part[p].fill_count & part[p].fills[i].page = m.page then
          part[p].fills[i].stale := true;
        end;
      end;
    case S_RELEASE:
      assert part[p].chg_active & part[p].chg_page = m.page & part[p].agent = AG_DONE
        "release without a finished block";
      part[p].chg_active := false;
      undefine part[p].chg_page;
      part[p].agent := AG_IDLE;
      for j: slot_t do
        if part[p].slots[j].state = BLOCKED & part[p].slots[j].page = m.page then
          part[p].slots[j].state := READY;
        end;
      end;
    end;
  end;

  rule "fill decision"
    part[p].fill_count > 0
  ==>
  var f: fill_entry_t;
  begin
    f := part[p].fills[0];
    for i := 0 to FILL_QUEUE - 1 do
      if i + 1 < part[p].fill_count then
        part[p].fills[i] := part[p].fills[i + 1];
      end;
    end;
    part[p].fill_count := part[p].fill_count - 1;
    undefine part[p].fills[part[p].fill_count];
    rsp_credits[p] := rsp_credits[p] + 1;

    assert part[p].slots[f.slot].state = WAIT
         & part[p].slots[f.slot].owner
         & part[p].slots[f.slot].page = f.page "fill for a slot that does not own it";

    if f.stale | (part[p].chg_active & part[p].chg_page = f.page) then
      if part[p].chg_active & part[p].chg_page = f.page then
        fill_trigger(p, f.page, BLOCKED);
      else
        fill_trigger(p, f.page, READY);
      end;
    else
      part[p].cache_valid := true;
      part[p].cache_page := f.page;
      part[p].cache_owner := f.owner;
      fill_trigger(p, f.page, READY);
    end;
  end;

  -- CHANGE AGENT
  rule "drained, send flush"
    part[p].agent = AG_DRAIN
    & !exists t: track_t do
         part[p].tracker[t].valid & part[p].tracker[t].page = part[p].chg_page
       end
  ==>
  begin
    part[p].flush_out := true;
    part[p].agent := AG_FLUSH;
  end;

  rule "flush acknowledge arrives"
    part[p].flush_ack
  ==>
  begin
    assert part[p].agent = AG_FLUSH "unexpected flush acknowledge";
    part[p].flush_ack := false;
    part[p].agent := AG_INVAL;
  end;

  -- Fills issue ahead of the invalidate.
  rule "invalidate"
    part[p].agent = AG_INVAL & part[p].fill_count = 0
  ==>
  begin
    if part[p].cache_valid & part[p].cache_page = part[p].chg_page then
      part[p].cache_valid := false;
      undefine part[p].cache_page;
      undefine part[p].cache_owner;
    end;
    part[p].agent := AG_FILLS;
  end;

  rule "acknowledge block"
    part[p].agent = AG_FILLS
    & !exists j: slot_t do
         part[p].slots[j].state != FREE & part[p].slots[j].unsent
         & part[p].slots[j].page = part[p].chg_page
       end
  ==>
  var m: north_msg_t;
  begin
    m.kind := N_CHG_ACK;
    north_push(p, m);
    part[p].agent := AG_DONE;
  end;

  -- SLICE
  rule "slice acknowledges flush"
    part[p].flush_out
  ==>
  begin
    part[p].flush_out := false;
    part[p].flush_ack := true;
  end;

  ruleset t: track_t do
    rule "slice completes request"
      part[p].tracker[t].valid
    ==>
    begin
      undefine part[p].tracker[t];
      part[p].tracker[t].valid := false;
    end;
  end;

  -- TOP SIDE OF THE PARTITION LINKS
  rule "north message arrives"
    north[p].count > 0
  ==>
  var m: north_msg_t;
  var n: 0..ARB_QUEUE;
  begin
    m := north[p].msg[0];
    north_pop(p);
    if m.kind = N_FILL_REQ then
      assert arb[p].count < ARB_QUEUE "fill request without credit";
      n := arb[p].count;
      arb[p].entry[n].slot := m.slot;
      arb[p].entry[n].page := m.page;
      arb[p].entry[n].stale := seq_state != SEQ_IDLE & seq_page = m.page;
      arb[p].count := n + 1;
    else
      assert seq_state = SEQ_BLOCK & !seq_acked[p] "unexpected change acknowledge";
      seq_acked[p] := true;
    end;
  end;

  rule "arbiter grants walk"
    arb[p].count > 0 & walk_count < WALKS
  ==>
  begin
    walks[walk_count].part := p;
    walks[walk_count].slot := arb[p].entry[0].slot;
    walks[walk_count].page := arb[p].entry[0].page;
    walks[walk_count].stale := arb[p].entry[0].stale;
    walks[walk_count].read := false;
    walk_count := walk_count + 1;
    for i := 0 to ARB_QUEUE - 1 do
      if i + 1 < arb[p].count then
        arb[p].entry[i] := arb[p].entry[i + 1];
      end;
    end;
    arb[p].count := arb[p].count - 1;
    undefine arb[p].entry[arb[p].count];
    part[p].req_credits := part[p].req_credits + 1;
  end;

end;

-- WALKER
ruleset i: 0..WALKS-1 do
  rule "walker reads table"
    i < walk_count & !walks[i].read
  ==>
  begin
    walks[i].read := true;
    walks[i].owner := table[walks[i].page];
  end;
end;

rule "walker answers oldest walk"
  walk_count > 0 & walks[0].read & rsp_credits[walks[0].part] > 0
==>
var m: south_msg_t;
var p: part_t;
begin
  p := walks[0].part;
  m.kind := S_FILL;
  m.page := walks[0].page;
  m.slot := walks[0].slot;
  m.owner := walks[0].owner;
  m.stale := walks[0].stale;
  south_push(p, m);
  rsp_credits[p] := rsp_credits[p] - 1;
  for i := 0 to WALKS - 1 do
    if i + 1 < walk_count then
      walks[i] := walks[i + 1];
    end;
  end;
  walk_count := walk_count - 1;
  undefine walks[walk_count];
end;

-- SEQUENCER AND SOFTWARE
ruleset q: page_t do
  rule "software starts change"
    seq_state = SEQ_IDLE
  ==>
  var m: south_msg_t;
  begin
    seq_state := SEQ_BLOCK;
    seq_page := q;
    for p: part_t do
      seq_acked[p] := false;
      m.kind := S_BLOCK;
      m.page := q;
      south_push(p, m);
      for i := 0 to ARB_QUEUE - 1 do
        if i < arb[p].count & arb[p].entry[i].page = q then
          arb[p].entry[i].stale := true;
        end;
      end;
    end;
    for i := 0 to WALKS - 1 do
      if i < walk_count & walks[i].page = q then
        walks[i].stale := true;
      end;
    end;
  end;
end;

rule "sequencer holds"
  seq_state = SEQ_BLOCK & (forall p: part_t do seq_acked[p] end) & !stale_walks()
==>
begin
  seq_state := SEQ_HELD;
  table_updated := false;
end;

rule "software updates table"
  seq_state = SEQ_HELD & !table_updated
==>
begin
  table[seq_page] := 1 - table[seq_page];
  table_updated := true;
end;

rule "software releases"
  seq_state = SEQ_HELD
==>
var m: south_msg_t;
begin
  for p: part_t do
    m.kind := S_RELEASE;
    m.page := seq_page;
    south_push(p, m);
    undefine seq_acked[p];
  end;
  seq_state := SEQ_IDLE;
  undefine seq_page;
  undefine table_updated;
end;

-- RESET STATE
startstate
begin
  for p: part_t do
    undefine part[p];
    part[p].chg_active := false;
    part[p].agent := AG_IDLE;
    part[p].flush_out := false;
    part[p].flush_ack := false;
    for t: track_t do
      part[p].tracker[t].valid := false;
    end;
    for k: slot_t do
      part[p].slots[k].state := FREE;
    end;
    part[p].fill_count := 0;
    part[p].cache_valid := false;
    part[p].req_credits := FILL_CREDITS;

    undefine south[p];
    south[p].count := 0;
    undefine north[p];
    north[p].count := 0;
    undefine arb[p];
    arb[p].count := 0;
    rsp_credits[p] := FILL_CREDITS;
    undefine seq_acked[p];
  end;
  seq_state := SEQ_IDLE;
  undefine seq_page;
  undefine table_updated;
  for q: page_t do
    table[q] := 0;
  end;
  walk_count := 0;
  undefine walks;
end;

-- PROPERTIES
invariant "cached entry equals the table outside a change"
  forall p: part_t do
    (part[p].cache_valid & !(part[p].chg_active & part[p].chg_page = part[p].cache_page))
    -> part[p].cache_owner = table[part[p].cache_page]
  end;

invariant "no cached copy while the table changes"
  forall p: part_t do
    (seq_state = SEQ_HELD & table_updated & part[p].cache_valid)
    -> part[p].cache_page != seq_page
  end;

liveness "every request can leave"
  forall p: part_t do
    forall k: slot_t do part[p].slots[k].state = FREE end
  end
  & seq_state = SEQ_IDLE;
