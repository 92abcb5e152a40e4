const
  SLOTS : 3;
  PATTERNS : 4;
  OUT_OF_RANGE : 2;         -- patterns below this need more than six squarings
  ANSWERS : 2;              -- fills the netlist unit may owe

  ABORT_RULE : true;
  HEADER_CHECK : true;
  REJECTED_ENTRY : true;
  PRELOAD_LOOKUP : true;
  PROTECT_READ_SLOT : true;
  WATCHED : 2;              -- the valid pattern of the R8 case

type
  slot_t : 0..SLOTS-1;
  slot_or_none_t : 0..SLOTS;
  pattern_t : 0..PATTERNS-1;
  answer_index_t : 0..ANSWERS-1;
  answer_count_t : 0..ANSWERS;
  entry_state_t : enum { FREE, LIVE, REFILL, PRELOAD, REJECTED };

  entry_t : record
    state : entry_state_t;
    key : pattern_t;
    data : pattern_t;       -- pattern whose matrix the slot holds
  end;

  order_t : array [slot_t] of slot_t;

  answer_t : record
    header : pattern_t;
    stale : boolean;        -- requested before the last core reset
    truncated : boolean;    -- cut by a core reset, so its first beat is data
  end;

var
  -- DIRECTORY
  entry : array [slot_t] of entry_t;
  order : order_t;                    -- order[0] is least recently used
  miss_valid : boolean;
  requested : boolean;
  miss_enable : boolean;
  reject_latch : pattern_t;
  protected : slot_t;

  -- SEQUENCER
  computing : boolean;
  computed : pattern_t;

  -- STEP
  reading : boolean;
  read_slot : slot_t;
  read_key : pattern_t;

  -- NETLIST UNIT
  answer : array [answer_index_t] of answer_t;
  answers : answer_count_t;

  -- ENVIRONMENT BUDGETS
  -- One core reset and one unsolicited fill per run, so that neither can hide a refill
  -- that never ends.
  resets_left : 0..1;
  unsolicited_left : 0..1;

  -- R8 MONITOR
  -- A request for another pattern, raised while the watched pattern waits for the refill
  -- path, overtakes it.
  r8 : boolean;             -- only patterns up to WATCHED, no AHB, every fill whole
  watch_waiting : boolean;
  overtaken : 0..3;

-- LOOKUP FUNCTIONS

function find(p : pattern_t) : slot_or_none_t;
begin
  for i : slot_t do
    if entry[i].state != FREE & entry[i].key = p then
      return i;
    end;
  end;
  return SLOTS;
end;

function slot_in(s : entry_state_t) : slot_or_none_t;
begin
  for i : slot_t do
    if entry[i].state = s then
      return i;
    end;
  end;
  return SLOTS;
end;

function ranked(i : slot_t) : boolean;
begin
  return entry[i].state = LIVE | entry[i].state = REJECTED;
end;

function victim(for_preload : boolean) : slot_t;
begin
  for i : slot_t do
    if entry[i].state = FREE then
      return i;
    end;
  end;
  for r : slot_t do
    if ranked(order[r]) & !(for_preload & PROTECT_READ_SLOT & !isundefined(protected) & protected = order[r]) then
      return order[r];
    end;
  end;
  error "no victim";
end;

-- LRU

procedure touch(s : slot_t);
var found : boolean;
begin
  found := false;
  for r : slot_t do
    if order[r] = s then
      found := true;
    end;
    if found & r < SLOTS - 1 then
      order[r] := order[r + 1];
    end;
  end;
  order[SLOTS - 1] := s;
end;

-- Unranked slots are put first in index order. Every slot is touched when it becomes ranked,
-- so their place in the order can never matter.
procedure normalize();
var next : order_t;
var n : 0..SLOTS;
begin
  n := 0;
  for i : slot_t do
    if !ranked(i) then
      next[n] := i;
      n := n + 1;
    end;
  end;
  for r : slot_t do
    if ranked(order[r]) then
      next[n] := order[r];
      n := n + 1;
    end;
  end;
  order := next;
end;

procedure release(i : slot_t);
begin
  entry[i].state := FREE;
  undefine entry[i].key;
  undefine entry[i].data;
end;

procedure write_slot(i : slot_t; p : pattern_t);
begin
  assert !(reading & read_slot = i) "write into a slot that a step reads";
  entry[i].data := p;
end;

-- REQUESTS

procedure raise_miss(p : pattern_t);
var v : slot_t;
begin
  v := victim(false);
  entry[v].state := REFILL;
  entry[v].key := p;
  undefine entry[v].data;
  miss_valid := true;
  if r8 & watch_waiting & p != WATCHED & overtaken < 3 then
    overtaken := overtaken + 1;
  end;
end;

procedure lookup(p : pattern_t);
var i : slot_or_none_t;
begin
  i := find(p);
  undefine protected;
  if i < SLOTS then
    if entry[i].state = LIVE then
      touch(i);
      protected := i;
      reading := true;
      read_slot := i;
      read_key := p;
    elsif entry[i].state = REJECTED then
      touch(i);
    end;
  elsif slot_in(REFILL) = SLOTS & miss_enable
        & (REJECTED_ENTRY | isundefined(reject_latch) | reject_latch != p) then
    raise_miss(p);
  elsif r8 & p = WATCHED & slot_in(REFILL) < SLOTS then
    watch_waiting := true;
  end;
end;

-- FILLS

procedure deliver(header : pattern_t; whole : boolean; stale : boolean);
var r : slot_or_none_t;
begin
  r := slot_in(REFILL);
  if r < SLOTS & requested & !computing & (!HEADER_CHECK | header = entry[r].key) then
    cover "matching fill of the wrong length" !whole;
    if whole then
      cover "stale fill kept for a new request" stale;
      computing := true;
      computed := header;
    elsif ABORT_RULE then
      release(r);
      requested := false;
    end;
  else
    cover "stale fill discarded" stale;
    cover "fill discarded while a refill waits" r < SLOTS & requested & !computing;
  end;
end;

-- INITIAL STATE

ruleset case_r8 : boolean do startstate
begin
  r8 := case_r8;
  for i : slot_t do
    release(i);
    order[i] := i;
  end;
  miss_valid := false;
  requested := false;
  miss_enable := true;
  undefine reject_latch;
  undefine protected;
  computing := false;
  undefine computed;
  reading := false;
  undefine read_slot;
  undefine read_key;
  for k : answer_index_t do
    undefine answer[k];
  end;
  answers := 0;
  resets_left := 1;
  unsolicited_left := 1;
  watch_waiting := false;
  overtaken := 0;
end end;

-- STEP LINK

ruleset p : pattern_t do
  rule "step"
    !reading & (!r8 | p <= WATCHED)
  ==>
  begin
    lookup(p);
    normalize();
  end;
end;

rule "step ends"
  reading
==>
begin
  reading := false;
  undefine read_slot;
  undefine read_key;
end;

-- MISS LINK

rule "miss accepted"
  miss_valid & answers < ANSWERS
==>
begin
  answer[answers].header := entry[slot_in(REFILL)].key;
  answer[answers].stale := false;
  answer[answers].truncated := false;
  answers := answers + 1;
  miss_valid := false;
  requested := true;
end;

-- FILL LINK

ruleset whole : boolean do
  rule "fill"
    answers > 0 & (!whole | !answer[0].truncated) & (whole | !r8)
  ==>
  begin
    deliver(answer[0].header, whole, answer[0].stale);
    for k : answer_index_t do
      if k < ANSWERS - 1 then
        answer[k] := answer[k + 1];
      end;
    end;
    undefine answer[ANSWERS - 1];
    answers := answers - 1;
    normalize();
  end;
end;

ruleset p : pattern_t; whole : boolean do
  rule "unsolicited fill"
    unsolicited_left > 0 & (whole | !r8)
  ==>
  begin
    deliver(p, whole, false);
    unsolicited_left := 0;
    normalize();
  end;
end;

-- RECOMPUTE OUTCOME

rule "recompute ends"
  computing
==>
var r : slot_or_none_t;
begin
  r := slot_in(REFILL);
  assert r < SLOTS "outcome without a refilling slot";
  if r8 & entry[r].key = WATCHED then
    watch_waiting := false;
    overtaken := 0;
  end;
  if computed < OUT_OF_RANGE then
    if REJECTED_ENTRY then
      entry[r].state := REJECTED;
      touch(r);
    else
      reject_latch := entry[r].key;
      release(r);
    end;
  else
    write_slot(r, computed);
    entry[r].state := LIVE;
    touch(r);
  end;
  computing := false;
  undefine computed;
  requested := false;
  normalize();
end;

-- AHB OPERATIONS

ruleset p : pattern_t do
  rule "preload open"
    !r8
  ==>
  var i : slot_or_none_t;
  var v : slot_t;
  begin
    i := find(p);
    if slot_in(PRELOAD) < SLOTS then
      cover "preload open refused, one is open" true;
    elsif i < SLOTS & entry[i].state = REFILL then
      cover "preload open refused, pattern refilling" true;
    elsif PRELOAD_LOOKUP & i < SLOTS & entry[i].state = LIVE then
      cover "preload open refused, pattern live" true;
    elsif PRELOAD_LOOKUP & i < SLOTS & entry[i].state = REJECTED then
      cover "preload reopens a rejected entry" true;
      entry[i].state := PRELOAD;
    else
      v := victim(true);
      cover "preload victim passes over the read slot" v != victim(false);
      cover "preload evicts a rejected entry" entry[v].state = REJECTED;
      assert !(reading & read_slot = v) "preload takes the slot that a step reads";
      entry[v].state := PRELOAD;
      entry[v].key := p;
      undefine entry[v].data;
    end;
    normalize();
  end;
end;

rule "window write"
  !r8 & slot_in(PRELOAD) < SLOTS
==>
begin
  write_slot(slot_in(PRELOAD), entry[slot_in(PRELOAD)].key);
end;

rule "preload commit"
  !r8 & slot_in(PRELOAD) < SLOTS & !isundefined(entry[slot_in(PRELOAD)].data)
==>
var i : slot_t;
begin
  i := slot_in(PRELOAD);
  entry[i].state := LIVE;
  touch(i);
  normalize();
end;

rule "clear rejected"
  !r8
==>
begin
  for i : slot_t do
    if entry[i].state = REJECTED then
      release(i);
    end;
  end;
  undefine reject_latch;
  normalize();
end;

rule "miss enable toggles"
  true
==>
begin
  miss_enable := !miss_enable;
end;

-- CORE RESET

-- The netlist unit is not reset with the core, so the fills it owes arrive afterwards. A reset
-- in the middle of a fill leaves its tail, whose first beat is taken as a header.
ruleset cut : 0..PATTERNS do
  rule "core reset"
    resets_left > 0 & (cut = PATTERNS | (answers > 0 & !r8))
  ==>
  begin
    for i : slot_t do
      release(i);
      order[i] := i;
    end;
    miss_valid := false;
    requested := false;
    miss_enable := true;
    undefine reject_latch;
    undefine protected;
    computing := false;
    undefine computed;
    reading := false;
    undefine read_slot;
    undefine read_key;
    for k : answer_index_t do
      if k < answers then
        answer[k].stale := true;
      end;
    end;
    if cut < PATTERNS then
      answer[0].header := cut;
      answer[0].truncated := true;
    end;
    resets_left := 0;
    watch_waiting := false;
    overtaken := 0;
  end;
end;

-- OWNERSHIP

invariant "at most one refilling slot"
  forall i : slot_t do forall j : slot_t do
    i = j | entry[i].state != REFILL | entry[j].state != REFILL
  end end;

invariant "at most one preload slot"
  forall i : slot_t do forall j : slot_t do
    i = j | entry[i].state != PRELOAD | entry[j].state != PRELOAD
  end end;

invariant "a pattern in at most one entry"
  forall i : slot_t do forall j : slot_t do
    i = j | entry[i].state = FREE | entry[j].state = FREE | entry[i].key != entry[j].key
  end end;

invariant "miss request belongs to the refilling slot"
  (miss_valid -> slot_in(REFILL) < SLOTS & !requested)
  & (requested -> slot_in(REFILL) < SLOTS & !miss_valid);

invariant "kept fill belongs to the refilling slot"
  computing -> slot_in(REFILL) < SLOTS & requested & computed = entry[slot_in(REFILL)].key;

-- DATA

invariant "a live slot holds the matrix of its key"
  forall i : slot_t do
    entry[i].state != LIVE | (!isundefined(entry[i].data) & entry[i].data = entry[i].key)
  end;

invariant "a slot that a step reads stays live"
  reading -> entry[read_slot].state = LIVE & entry[read_slot].key = read_key;

-- ORDER

invariant "LRU order is a permutation"
  forall i : slot_t do exists r : slot_t do order[r] = i end end;

invariant "the missing valid pattern is overtaken at most twice"
  overtaken <= 2;

-- PROGRESS

ruleset p : pattern_t do
  liveness "a stepped pattern is served"
    (r8 & p > WATCHED)
    | exists i : slot_t do
        (entry[i].state = LIVE | entry[i].state = REJECTED) & entry[i].key = p
      end;
end;
