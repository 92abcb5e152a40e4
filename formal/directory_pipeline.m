const
  SLOTS : 3;
  PATTERNS : 4;

  LOOKUP_STALLS_AHB : true;
  PROTECT_READ_SLOT : true;

type
  slot_t : 0..SLOTS-1;
  slot_or_none_t : 0..SLOTS;
  pattern_t : 0..PATTERNS-1;
  entry_state_t : enum { FREE, LIVE, REFILL, PRELOAD, REJECTED };
  outcome_t : enum { COMPLETE, REJECT, ABORT };
  operation_t : enum { OPEN, COMMIT, CLEAR_REJECTED };
  step_phase_t : enum { STEP_IDLE, STEP_LOOKUP, STEP_RESULT, STEP_READ };
  sequencer_phase_t : enum { SEQ_IDLE, SEQ_BUSY, SEQ_WRITE, SEQ_DONE };
  states_t : array [slot_t] of entry_state_t;
  keys_t : array [slot_t] of pattern_t;
  ages_t : array [slot_t] of array [slot_t] of boolean;
  order_t : array [slot_t] of slot_t;

  -- Fill link choice at an edge: a header with pattern 0..PATTERNS-1, nothing, or how the
  -- kept fill ends (computed, rejected, wrong length).
  fill_choice_t : 0..PATTERNS+3;

var
  -- DIRECTORY REGISTERS
  state : states_t;
  key : keys_t;
  age : ages_t;             -- age[i][j] for i < j: slot i was used before slot j
  refill_pending : boolean;
  refill_slot : slot_t;
  refill_key : pattern_t;
  requested : boolean;
  miss_valid : boolean;
  preload_open : boolean;
  preload_slot : slot_t;
  protect_valid : boolean;
  protect_slot : slot_t;
  lookup_hit : boolean;
  lookup_slot : slot_t;
  dir_ack : boolean;

  -- STEP CONTROL
  step_phase : step_phase_t;
  step_pattern : pattern_t;
  read_slot : slot_t;

  -- SEQUENCER
  sequencer_phase : sequencer_phase_t;
  sequencer_tag : pattern_t;
  sequencer_slot : slot_t;
  sequencer_outcome : outcome_t;

  -- AHB SIDE
  ahb_request : boolean;
  ahb_operation : operation_t;
  ahb_pattern : pattern_t;
  window_written : boolean;

  -- REFERENCE
  data : keys_t;            -- pattern whose matrix the cache slot holds
  order : order_t;          -- order[0] is least recently used

-- FUNCTIONS

function ranked(s : states_t; i : slot_t) : boolean;
begin
  return s[i] = LIVE | s[i] = REJECTED;
end;

function older(a : ages_t; i : slot_t; j : slot_t) : boolean;
begin
  if i < j then
    return a[i][j];
  else
    return !a[j][i];
  end;
end;

function find(s : states_t; k : keys_t; p : pattern_t) : slot_or_none_t;
begin
  for i : slot_t do
    if s[i] != FREE then
      if k[i] = p then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

function eligible(s : states_t; i : slot_t; exclude : boolean; excluded : slot_t) : boolean;
begin
  if !ranked(s, i) then
    return false;
  end;
  if exclude then
    if excluded = i then
      return false;
    end;
  end;
  return true;
end;

-- Same selection as the RTL: the lowest FREE slot, else the eligible slot older than every
-- other eligible slot. Ages are read only between two ranked slots.
function victim(s : states_t; a : ages_t; exclude : boolean; excluded : slot_t) : slot_or_none_t;
var oldest : boolean;
begin
  for i : slot_t do
    if s[i] = FREE then
      return i;
    end;
  end;
  for i : slot_t do
    if eligible(s, i, exclude, excluded) then
      oldest := true;
      for j : slot_t do
        if j != i then
          if eligible(s, j, exclude, excluded) then
            if !older(a, i, j) then
              oldest := false;
            end;
          end;
        end;
      end;
      if oldest then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

function reference_victim(s : states_t; exclude : boolean; excluded : slot_t) : slot_or_none_t;
begin
  for i : slot_t do
    if s[i] = FREE then
      return i;
    end;
  end;
  for r : slot_t do
    if eligible(s, order[r], exclude, excluded) then
      return order[r];
    end;
  end;
  return SLOTS;
end;

procedure reference_touch(s : slot_t);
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

-- Unranked slots lose their ages and go first in the reference order. Each slot is touched
-- when it becomes ranked, so neither can matter afterwards.
procedure normalize();
var next : order_t;
var n : 0..SLOTS;
begin
  n := 0;
  for i : slot_t do
    if !ranked(state, i) then
      next[n] := i;
      n := n + 1;
    end;
  end;
  for r : slot_t do
    if ranked(state, order[r]) then
      next[n] := order[r];
      n := n + 1;
    end;
  end;
  order := next;
  for i : slot_t do
    for j : slot_t do
      if !(i < j) | !ranked(state, i) | !ranked(state, j) then
        undefine age[i][j];
      end;
    end;
  end;
end;

procedure write_data(i : slot_t; p : pattern_t);
begin
  assert !(step_phase = STEP_READ & read_slot = i) "cache write into a slot that a step reads";
  data[i] := p;
end;

procedure reset_all();
begin
  for i : slot_t do
    state[i] := FREE;
    undefine key[i];
    undefine data[i];
    order[i] := i;
    for j : slot_t do
      undefine age[i][j];
    end;
  end;
  refill_pending := false;
  undefine refill_slot;
  undefine refill_key;
  requested := false;
  miss_valid := false;
  preload_open := false;
  undefine preload_slot;
  protect_valid := false;
  undefine protect_slot;
  lookup_hit := false;
  undefine lookup_slot;
  dir_ack := false;
  step_phase := STEP_IDLE;
  undefine step_pattern;
  undefine read_slot;
  sequencer_phase := SEQ_IDLE;
  undefine sequencer_tag;
  undefine sequencer_slot;
  undefine sequencer_outcome;
  ahb_request := false;
  undefine ahb_operation;
  undefine ahb_pattern;
  window_written := false;
end;

startstate
begin
  reset_all();
end;

-- INPUTS BETWEEN EDGES

ruleset p : pattern_t do
  rule "step lookup next cycle"
    step_phase = STEP_IDLE
  ==>
  begin
    step_phase := STEP_LOOKUP;
    step_pattern := p;
  end;
end;

rule "step finishes reading"
  step_phase = STEP_READ
==>
begin
  step_phase := STEP_IDLE;
  undefine step_pattern;
  undefine read_slot;
end;

ruleset p : pattern_t do
  rule "AHB preload open"
    !ahb_request
  ==>
  begin
    ahb_request := true;
    ahb_operation := OPEN;
    ahb_pattern := p;
  end;
end;

rule "AHB preload commit"
  !ahb_request & (!preload_open | window_written)
==>
begin
  ahb_request := true;
  ahb_operation := COMMIT;
end;

rule "AHB clear rejected"
  !ahb_request
==>
begin
  ahb_request := true;
  ahb_operation := CLEAR_REJECTED;
end;

rule "AHB window write"
  !ahb_request & preload_open & !window_written
==>
begin
  assert state[preload_slot] = PRELOAD "window write outside the preload slot";
  write_data(preload_slot, key[preload_slot]);
  window_written := true;
end;

rule "core reset"
  true
==>
begin
  reset_all();
end;

-- CLOCK EDGE

ruleset ready : boolean; fill : fill_choice_t do
  rule "clock edge"
    step_phase != STEP_RESULT
    & (!ready | miss_valid)
    & (fill = PATTERNS
       | (sequencer_phase = SEQ_IDLE & fill < PATTERNS)
       | (sequencer_phase = SEQ_BUSY & fill > PATTERNS))
  ==>
  var old_state : states_t;
  var old_key : keys_t;
  var old_age : ages_t;
  var written : array [slot_t] of boolean;
  var touch_lookup : slot_or_none_t;
  var touch_refill : slot_or_none_t;
  var lookup_valid : boolean;
  var refill_done : boolean;
  var dir_go : boolean;
  var m : slot_or_none_t;
  var v : slot_or_none_t;
  var t : slot_t;
  var allocated : boolean;
  var old_refill_pending : boolean;
  var old_refill_slot : slot_t;
  var old_refill_key : pattern_t;
  var old_requested : boolean;
  var old_preload_open : boolean;
  var old_preload_slot : slot_t;
  var old_dir_ack : boolean;
  var refused : boolean;
  var excluded : slot_t;
  begin
    old_state := state;
    old_key := key;
    old_age := age;
    old_refill_pending := refill_pending;
    if refill_pending then
      old_refill_slot := refill_slot;
      old_refill_key := refill_key;
    end;
    old_requested := requested;
    old_preload_open := preload_open;
    if preload_open then
      old_preload_slot := preload_slot;
    end;
    old_dir_ack := dir_ack;
    for i : slot_t do
      written[i] := false;
    end;
    touch_lookup := SLOTS;
    touch_refill := SLOTS;
    allocated := false;

    lookup_valid := step_phase = STEP_LOOKUP;
    refill_done := sequencer_phase = SEQ_DONE;
    dir_go := ahb_request & !old_dir_ack & !(LOOKUP_STALLS_AHB & lookup_valid);

    -- LOOKUP
    if lookup_valid then
      m := find(old_state, old_key, step_pattern);
      lookup_hit := false;
      if m < SLOTS then
        lookup_hit := old_state[m] = LIVE;
      end;
      if lookup_hit then
        lookup_slot := m;
        protect_slot := m;
      else
        undefine lookup_slot;
        undefine protect_slot;
      end;
      protect_valid := lookup_hit;
      if m < SLOTS then
        if ranked(old_state, m) then
          touch_lookup := m;
        end;
        if refill_done then
          cover "lookup meets the completion of its own refill" m = old_refill_slot;
        end;
      elsif !old_refill_pending then
        v := victim(old_state, old_age, false, 0);
        assert v < SLOTS "no victim for a refill";
        assert v = reference_victim(old_state, false, 0) "refill victim is not the least recently used";
        cover "refill victim chosen by LRU" old_state[v] != FREE;
        cover "refill evicts a rejected entry" old_state[v] = REJECTED;
        assert !written[v] "two writes to one entry in a cycle";
        written[v] := true;
        state[v] := REFILL;
        key[v] := step_pattern;
        undefine data[v];
        refill_pending := true;
        refill_slot := v;
        refill_key := step_pattern;
        miss_valid := true;
        allocated := true;
      else
        cover "miss meets the completion of another refill" refill_done;
      end;
    else
      lookup_hit := false;
      undefine lookup_slot;
    end;

    -- REFILL OUTCOME
    if refill_done then
      assert old_refill_pending & old_requested "refill outcome without an accepted refill";
      assert !allocated "refill allocated while one completes";
      t := old_refill_slot;
      assert !written[t] "two writes to one entry in a cycle";
      written[t] := true;
      switch sequencer_outcome
      case COMPLETE:
        state[t] := LIVE;
        touch_refill := t;
      case REJECT:
        state[t] := REJECTED;
        touch_refill := t;
      case ABORT:
        state[t] := FREE;
        undefine key[t];
        undefine data[t];
      end;
      refill_pending := false;
      undefine refill_slot;
      undefine refill_key;
      requested := false;
    end;

    -- MISS HANDSHAKE
    if ready then
      miss_valid := false;
      requested := true;
    end;

    -- AHB OPERATION
    dir_ack := dir_go;
    if dir_go then
      switch ahb_operation
      case OPEN:
        m := find(old_state, old_key, ahb_pattern);
        refused := old_preload_open;
        if m < SLOTS then
          refused := refused | old_state[m] = REFILL | old_state[m] = LIVE;
        end;
        if refused then
          cover "preload open refused" true;
        else
          if m < SLOTS then
            cover "preload reopens a rejected entry" true;
            t := m;
          else
            if protect_valid then
              excluded := protect_slot;
            else
              excluded := 0;
            end;
            v := victim(old_state, old_age, PROTECT_READ_SLOT & protect_valid, excluded);
            assert v < SLOTS "no victim for a preload";
            assert v = reference_victim(old_state, PROTECT_READ_SLOT & protect_valid, excluded)
              "preload victim is not the least recently used";
            cover "preload victim passes over the read slot"
              v != victim(old_state, old_age, false, 0);
            t := v;
          end;
          cover "preload open meets a refill outcome" refill_done;
          assert !written[t] "two writes to one entry in a cycle";
          written[t] := true;
          state[t] := PRELOAD;
          key[t] := ahb_pattern;
          undefine data[t];
          preload_open := true;
          preload_slot := t;
          window_written := false;
        end;
      case COMMIT:
        if old_preload_open then
          t := old_preload_slot;
          assert !written[t] "two writes to one entry in a cycle";
          assert touch_lookup = SLOTS "two touches from one port";
          written[t] := true;
          state[t] := LIVE;
          touch_lookup := t;
          cover "preload commit meets a refill completion" touch_refill < SLOTS;
          preload_open := false;
          undefine preload_slot;
          window_written := false;
        end;
      case CLEAR_REJECTED:
        for i : slot_t do
          if old_state[i] = REJECTED then
            assert !written[i] "two writes to one entry in a cycle";
            written[i] := true;
            state[i] := FREE;
            undefine key[i];
            undefine data[i];
          end;
        end;
        cover "clear meets a rejection" refill_done & sequencer_outcome = REJECT;
      end;
    end;

    -- LRU, REFILL TOUCH FIRST
    for i : slot_t do
      for j : slot_t do
        if i < j then
          if touch_lookup = i then
            age[i][j] := false;
          elsif touch_lookup = j then
            age[i][j] := true;
          elsif touch_refill = i then
            age[i][j] := false;
          elsif touch_refill = j then
            age[i][j] := true;
          end;
        end;
      end;
    end;
    if touch_refill < SLOTS then
      reference_touch(touch_refill);
    end;
    if touch_lookup < SLOTS then
      reference_touch(touch_lookup);
    end;
    cover "two touches in one cycle" touch_lookup < SLOTS & touch_refill < SLOTS;

    -- STEP CONTROL
    switch step_phase
    case STEP_LOOKUP:
      step_phase := STEP_RESULT;
    end;

    -- SEQUENCER
    switch sequencer_phase
    case SEQ_IDLE:
      if fill < PATTERNS then
        if old_refill_pending & old_requested & fill = old_refill_key then
          sequencer_phase := SEQ_BUSY;
          sequencer_tag := fill;
          sequencer_slot := old_refill_slot;
        elsif ready then
          cover "header meets the miss handshake" fill = old_refill_key;
        end;
      end;
    case SEQ_BUSY:
      if fill = PATTERNS + 1 then
        sequencer_phase := SEQ_WRITE;
      elsif fill = PATTERNS + 2 then
        sequencer_phase := SEQ_DONE;
        sequencer_outcome := REJECT;
      elsif fill = PATTERNS + 3 then
        sequencer_phase := SEQ_DONE;
        sequencer_outcome := ABORT;
      end;
    case SEQ_WRITE:
      assert old_state[sequencer_slot] = REFILL "refill writes outside the refilling slot";
      write_data(sequencer_slot, sequencer_tag);
      sequencer_phase := SEQ_DONE;
      sequencer_outcome := COMPLETE;
    case SEQ_DONE:
      sequencer_phase := SEQ_IDLE;
      undefine sequencer_tag;
      undefine sequencer_slot;
      undefine sequencer_outcome;
    end;

    -- AHB SIDE
    if ahb_request & old_dir_ack then
      ahb_request := false;
      undefine ahb_operation;
      undefine ahb_pattern;
    end;

    normalize();
  end;
end;

-- The result register is read by step control in cycle 2, after the edge above.
rule "step reads its lookup result"
  step_phase = STEP_RESULT
==>
begin
  if lookup_hit then
    assert state[lookup_slot] = LIVE & key[lookup_slot] = step_pattern "hit names a slot that is not live";
    step_phase := STEP_READ;
    read_slot := lookup_slot;
  else
    step_phase := STEP_IDLE;
    undefine step_pattern;
  end;
end;

-- OWNERSHIP

invariant "at most one refilling slot"
  forall i : slot_t do forall j : slot_t do
    i = j | state[i] != REFILL | state[j] != REFILL
  end end;

invariant "at most one preload slot"
  forall i : slot_t do forall j : slot_t do
    i = j | state[i] != PRELOAD | state[j] != PRELOAD
  end end;

invariant "a pattern in at most one entry"
  forall i : slot_t do forall j : slot_t do
    i = j | state[i] = FREE | state[j] = FREE | key[i] != key[j]
  end end;

invariant "refill registers match the table"
  (refill_pending -> state[refill_slot] = REFILL & key[refill_slot] = refill_key)
  & (!refill_pending -> forall i : slot_t do state[i] != REFILL end);

invariant "preload registers match the table"
  (preload_open -> state[preload_slot] = PRELOAD)
  & (!preload_open -> forall i : slot_t do state[i] != PRELOAD end);

invariant "miss request belongs to the refilling slot"
  (miss_valid -> refill_pending & !requested) & (requested -> refill_pending & !miss_valid);

invariant "kept fill belongs to the refilling slot"
  sequencer_phase != SEQ_IDLE
  -> refill_pending & requested & sequencer_slot = refill_slot & sequencer_tag = refill_key;

-- DATA

invariant "a live slot holds the matrix of its key"
  forall i : slot_t do
    state[i] != LIVE | (!isundefined(data[i]) & data[i] = key[i])
  end;

invariant "a slot that a step reads stays live"
  step_phase = STEP_READ -> state[read_slot] = LIVE & key[read_slot] = step_pattern;

-- ORDER

invariant "ages agree with the reference LRU order"
  forall r : slot_t do forall q : slot_t do
    !(r < q) | !ranked(state, order[r]) | !ranked(state, order[q]) | older(age, order[r], order[q])
  end end;

-- PROGRESS

ruleset p : pattern_t do
  liveness "a stepped pattern is served"
    exists i : slot_t do (state[i] = LIVE | state[i] = REJECTED) & key[i] = p end;
end;

liveness "an AHB operation is acknowledged"
  !ahb_request;
