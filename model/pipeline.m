-- ============================================================================
-- pipeline.m
-- Store check and commit pipeline, cycle by cycle
-- ============================================================================

const
  LINES        : 3;
  SLOTS        : 1;
  ENTRIES      : 2;
  -- the design holds 8 edges each; see the model description for why the
  -- smallest safe values are checked here
  HOLD_EDGES   : 1;
  HISTORY_EDGES: 4;

type
  Line  : scalarset(LINES);
  Slot  : scalarset(SLOTS);
  Entry : scalarset(ENTRIES);

  Data : record
    line  : Line;
    fresh : boolean;
  end;

  Place : enum { IN_FLASH, IN_SLOT };

  Mapping : record
    place : Place;
    slot  : Slot;
  end;

  State : enum {
    FREE, WAIT_GRANT, GRANTED, COPIED, DEMOTE, FETCH, WRITE, PROMOTE, DRAIN, HOLD
  };

  EntryRecord : record
    state     : State;
    hot       : Line;
    victim    : Line;
    slot      : Slot;
    occupied  : boolean;
    granted   : boolean;
    demoted   : boolean;
    writing   : boolean;
    victim_copy : Data;
    hot_copy  : Data;
    hold      : 0..HOLD_EDGES;
  end;

  -- s0: registered at the acceptance edge
  Stage0 : record
    valid : boolean;
    line  : Line;
    store : boolean;
    flash : boolean;
  end;

  -- s1: match bits registered at edge 1
  Stage1 : record
    valid       : boolean;
    line        : Line;
    store_match : array [Entry] of boolean;
    insert      : boolean;
  end;

  -- s2..s4 carry only a flash line that no in-flight hot line matched
  Candidate : record
    valid : boolean;
    line  : Line;
  end;

  Retry : record
    valid : boolean;
    line  : Line;
  end;

  UpdateOp : enum { RELEASE, DEMOTE_V, PROMOTE_H };

  Update : record
    valid : boolean;
    op    : UpdateOp;
    line  : Line;
    slot  : Slot;
    data  : Data;
  end;

  HostOp : enum { IDLE, LOAD, STORE };

var
  map        : array [Line] of Mapping;
  loaned     : array [Slot] of boolean;
  slot_data  : array [Slot] of Data;
  flash_data : array [Line] of Data;
  update     : Update;

  entry      : array [Entry] of EntryRecord;
  in_filter  : array [Line] of boolean;
  history    : array [Line] of 0..HISTORY_EDGES;

  s0         : Stage0;
  s1         : Stage1;
  s2         : Candidate;
  s3         : Candidate;
  s4         : Candidate;

  -- commit stage to filter
  retry_valid   : Retry;
  promote_valid : boolean;
  promote_pend  : boolean;
  place         : Retry;

  -- scratch of one edge, undefined between edges
  aborted    : array [Entry] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function holds(d : Data; x : Line) : boolean;
begin
  return !isundefined(d.line) & d.line = x;
end;

function hot_live(s : State) : boolean;
begin
  return s = WAIT_GRANT | s = GRANTED | s = COPIED | s = DEMOTE
       | s = FETCH | s = WRITE | s = PROMOTE;
end;

function victim_live(s : State) : boolean;
begin
  return s = GRANTED | s = COPIED | s = DEMOTE;
end;

function in_move(s : State) : boolean;
begin
  return s != FREE & s != HOLD;
end;

function slot_mapped(s : Slot) : boolean;
begin
  for x : Line do
    if map[x].place = IN_SLOT & map[x].slot = s then
      return true;
    end;
  end;
  return false;
end;

-- hot match of any allocated entry, freed entries in their hold included
function hot_match(x : Line) : boolean;
begin
  for e : Entry do
    if entry[e].state != FREE & entry[e].hot = x then
      return true;
    end;
  end;
  return false;
end;

function entry_match(e : Entry; x : Line) : boolean;
begin
  if entry[e].state = FREE then
    return false;
  end;
  if entry[e].hot = x then
    return true;
  end;
  return (victim_live(entry[e].state) | entry[e].state = HOLD)
       & !isundefined(entry[e].victim) & entry[e].victim = x;
end;

-- committing comparator: the store on the pins and the store in s0
function commit_blocked(e : Entry; pin_op : HostOp; pin_line : Line) : boolean;
begin
  if pin_op = STORE & entry_match(e, pin_line) then
    return true;
  end;
  return s0.valid & s0.store & entry_match(e, s0.line);
end;

procedure stale(x : Line);
begin
  for s : Slot do
    if holds(slot_data[s], x) then slot_data[s].fresh := false; end;
  end;
  for y : Line do
    if holds(flash_data[y], x) then flash_data[y].fresh := false; end;
  end;
  for e : Entry do
    if holds(entry[e].victim_copy, x) then entry[e].victim_copy.fresh := false; end;
    if holds(entry[e].hot_copy, x) then entry[e].hot_copy.fresh := false; end;
  end;
  if holds(update.data, x) then update.data.fresh := false; end;
end;

procedure clear_entry(e : Entry);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure start_hold(e : Entry; h : Line);
begin
  clear_entry(e);
  entry[e].state := HOLD;
  entry[e].hot := h;
  entry[e].hold := HOLD_EDGES;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset full_slots : 1..SLOTS do
  startstate "start"
  var placed : 0..SLOTS;
  var seen : 0..SLOTS;
  begin
    undefine map;
    undefine slot_data;
    undefine flash_data;
    placed := 0;
    for x : Line do
      if placed < full_slots then
        seen := 0;
        for s : Slot do
          if seen = placed then
            map[x].place := IN_SLOT;
            map[x].slot := s;
            slot_data[s].line := x;
            slot_data[s].fresh := true;
          end;
          seen := seen + 1;
        end;
        placed := placed + 1;
      else
        map[x].place := IN_FLASH;
        flash_data[x].line := x;
        flash_data[x].fresh := true;
      end;
    end;
    for s : Slot do
      loaned[s] := false;
    end;
    undefine update;
    update.valid := false;
    for e : Entry do
      clear_entry(e);
    end;
    for x : Line do
      in_filter[x] := false;
      history[x] := 0;
    end;
    undefine s0;
    s0.valid := false;
    undefine s1;
    s1.valid := false;
    undefine s2;
    s2.valid := false;
    undefine s3;
    s3.valid := false;
    undefine s4;
    s4.valid := false;
    undefine retry_valid;
    retry_valid.valid := false;
    promote_valid := false;
    promote_pend := false;
    undefine place;
    place.valid := false;
    undefine aborted;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- lookup stage order: promote delete, retry, candidate
function take_retry() : boolean;
begin
  return place.valid & !promote_pend;
end;

function candidate_looked_up() : boolean;
begin
  return s4.valid & !place.valid & !promote_pend;
end;

procedure pipeline_edge(pin_op : HostOp; pin_line : Line; hot : boolean);
var old_s0 : Stage0;
var old_s1 : Stage1;
var old_s4 : Candidate;
var old_retry : Retry;
var old_place : Retry;
var taken : boolean;
var candidate : boolean;
var old_filter : array [Line] of boolean;
var old_history : array [Line] of 0..HISTORY_EDGES;
var new_s1 : Stage1;
var h : Line;
begin
  old_s0 := s0;
  old_s1 := s1;
  old_s4 := s4;
  old_filter := in_filter;
  old_history := history;
  old_retry := retry_valid;
  old_place := place;
  taken := take_retry();
  candidate := candidate_looked_up();

  -- compare in the cycle ending here, against the table before this edge
  undefine new_s1;
  new_s1.valid := false;
  if old_s0.valid then
    new_s1.valid := true;
    new_s1.line := old_s0.line;
    for f : Entry do
      new_s1.store_match[f] := old_s0.store & entry_match(f, old_s0.line);
    end;
    new_s1.insert := old_s0.flash & !hot_match(old_s0.line);
  end;

  -- reduce: a store match aborts a live entry
  for f : Entry do
    aborted[f] := false;
    if old_s1.valid then
      if old_s1.store_match[f] & hot_live(entry[f].state) then
        assert entry[f].hot = old_s1.line
             | (victim_live(entry[f].state) & entry[f].victim = old_s1.line)
          "abort by a match the entry no longer has";
        aborted[f] := true;
      end;
    end;
  end;

  -- directory takes the update presented in the cycle ending here
  if update.valid then
    switch update.op
    case RELEASE:
      loaned[update.slot] := false;
    case DEMOTE_V:
      assert map[update.line].place = IN_SLOT & map[update.line].slot = update.slot
        "demote of a line not in its slot";
      map[update.line].place := IN_FLASH;
      undefine map[update.line].slot;
      flash_data[update.line] := update.data;
    case PROMOTE_H:
      assert map[update.line].place = IN_FLASH "promote of a line not in flash";
      map[update.line].place := IN_SLOT;
      map[update.line].slot := update.slot;
      undefine flash_data[update.line];
      loaned[update.slot] := false;
    end;
    undefine update;
    update.valid := false;
  end;

  -- host access accepted here, after the update
  undefine s0;
  s0.valid := false;
  if pin_op != IDLE then
    s0.valid := true;
    s0.line := pin_line;
    s0.store := pin_op = STORE;
    s0.flash := map[pin_line].place = IN_FLASH;
    if pin_op = STORE then
      stale(pin_line);
      if map[pin_line].place = IN_SLOT then
        slot_data[map[pin_line].slot].line := pin_line;
        slot_data[map[pin_line].slot].fresh := true;
      else
        flash_data[pin_line].line := pin_line;
        flash_data[pin_line].fresh := true;
      end;
    end;
  end;

  -- stages
  s1 := new_s1;
  s4 := s3;
  s3 := s2;
  undefine s2;
  s2.valid := false;
  if old_s1.valid then
    if old_s1.insert then
      s2.valid := true;
      s2.line := old_s1.line;
    end;
  end;

  -- hold and history count down
  for f : Entry do
    if entry[f].state = HOLD then
      if entry[f].hold = 1 then
        clear_entry(f);
      else
        entry[f].hold := entry[f].hold - 1;
      end;
    end;
  end;
  for y : Line do
    if history[y] > 0 then
      history[y] := history[y] - 1;
    end;
  end;

  -- retry place
  assert !(old_retry.valid & old_place.valid & !taken) "retry arriving at a full place";
  cover old_retry.valid & taken "retry place taken as a new retry arrives";
  if old_retry.valid then
    place := old_retry;
  elsif taken then
    undefine place;
    place.valid := false;
  end;
  undefine retry_valid;
  retry_valid.valid := false;
  promote_pend := promote_valid;
  promote_valid := false;

  -- filter insertion from the retry place
  if taken then
    h := old_place.line;
    if hot then
      assert map[h].place = IN_FLASH "retry insert of a line not in flash";
      for f : Entry do
        assert !(in_move(entry[f].state) & entry[f].hot = h) "retry insert of a line in flight";
      end;
      in_filter[h] := true;
    end;
  end;

  -- filter insertion from the candidate register
  if candidate then
    h := old_s4.line;
    if hot & old_history[h] = 0 & !old_filter[h] then
      assert map[h].place = IN_FLASH "filter insert of a line not in flash";
      for f : Entry do
        assert !(in_move(entry[f].state) & entry[f].hot = h) "filter insert of a line in flight";
      end;
      in_filter[h] := true;
    end;
  end;

  -- aborts at the reduce edge
  for f : Entry do
    if aborted[f] then
      entry[f].state := DRAIN;
      undefine entry[f].victim_copy;
      undefine entry[f].hot_copy;
    end;
  end;
end;

-- Skip choices that give the same next state: an idle pin has no line, so
-- only the line in the slot is tried, and hot needs an item in lookup.
function choice_matters(hot : boolean; pin_op : HostOp; pin_line : Line) : boolean;
begin
  if pin_op = IDLE & exists x : Line do map[x].place = IN_SLOT end then
    if map[pin_line].place != IN_SLOT then
      return false;
    end;
  end;
  return hot | take_retry() | candidate_looked_up();
end;

-- no update is presented while a store accepted up to this edge matches the entry
function may_present(e : Entry; pin_op : HostOp; pin_line : Line) : boolean;
begin
  if s1.valid then
    if s1.store_match[e] then
      return false;
    end;
  end;
  return !commit_blocked(e, pin_op, pin_line);
end;

-- host request accepted at the edge: IDLE, or a load or store of pin_line
-- hot: the item in the lookup stage is written into the filter
ruleset pin_op : HostOp; pin_line : Line; hot : boolean do

  rule "edge"
    choice_matters(hot, pin_op, pin_line)
  ==>
  begin
    pipeline_edge(pin_op, pin_line, hot);
    undefine aborted;
  end;

  ruleset x : Line; e : Entry do
    rule "edge, offer"
      choice_matters(hot, pin_op, pin_line)
      & in_filter[x] & entry[e].state = FREE & !promote_pend
    ==>
    begin
      pipeline_edge(pin_op, pin_line, hot);
      assert map[x].place = IN_FLASH "offer of a line not in flash";
      for f : Entry do
        assert !(in_move(entry[f].state) & entry[f].hot = x) "second move of a line";
      end;
      in_filter[x] := false;
      history[x] := HISTORY_EDGES;
      entry[e].state := WAIT_GRANT;
      entry[e].hot := x;
      entry[e].granted := false;
      entry[e].demoted := false;
      entry[e].writing := false;
      undefine aborted;
    end;
  end;

  ruleset e : Entry; s : Slot do
    rule "edge, grant"
      choice_matters(hot, pin_op, pin_line)
      & (entry[e].state = WAIT_GRANT | (entry[e].state = DRAIN & !entry[e].granted)) & !loaned[s]
    ==>
    begin
      pipeline_edge(pin_op, pin_line, hot);
      loaned[s] := true;
      entry[e].granted := true;
      entry[e].slot := s;
      entry[e].occupied := slot_mapped(s);
      for y : Line do
        if map[y].place = IN_SLOT & map[y].slot = s then
          entry[e].victim := y;
        end;
      end;
      if entry[e].state = WAIT_GRANT then
        entry[e].state := entry[e].occupied ? GRANTED : FETCH;
      end;
      undefine aborted;
    end;
  end;

  ruleset e : Entry do
    rule "edge, victim copy"
      choice_matters(hot, pin_op, pin_line) & (entry[e].state = GRANTED)
    ==>
    begin
      pipeline_edge(pin_op, pin_line, hot);
      if !aborted[e] then
        entry[e].victim_copy := slot_data[entry[e].slot];
        entry[e].state := COPIED;
      end;
      undefine aborted;
    end;

    rule "edge, page sent"
      choice_matters(hot, pin_op, pin_line) & (entry[e].state = COPIED)
    ==>
    begin
      pipeline_edge(pin_op, pin_line, hot);
      if !aborted[e] then
        entry[e].state := DEMOTE;
      end;
      undefine aborted;
    end;

    rule "edge, flash read"
      choice_matters(hot, pin_op, pin_line) & (entry[e].state = FETCH)
    ==>
    begin
      pipeline_edge(pin_op, pin_line, hot);
      if !aborted[e] then
        assert map[entry[e].hot].place = IN_FLASH "hot line read after it left flash";
        entry[e].hot_copy := flash_data[entry[e].hot];
        entry[e].writing := true;
        entry[e].state := WRITE;
      end;
      undefine aborted;
    end;

    rule "edge, DRAM write"
      choice_matters(hot, pin_op, pin_line) & (entry[e].state = WRITE | (entry[e].state = DRAIN & entry[e].writing))
    ==>
    begin
      pipeline_edge(pin_op, pin_line, hot);
      assert !slot_mapped(entry[e].slot) "slot written while the directory maps a line to it";
      if entry[e].state = DRAIN then
        undefine slot_data[entry[e].slot];
      else
        slot_data[entry[e].slot] := entry[e].hot_copy;
        undefine entry[e].hot_copy;
        entry[e].state := PROMOTE;
      end;
      entry[e].writing := false;
      undefine aborted;
    end;

    rule "edge, demote presented"
      choice_matters(hot, pin_op, pin_line) & (entry[e].state = DEMOTE & may_present(e, pin_op, pin_line))
    ==>
    begin
      pipeline_edge(pin_op, pin_line, hot);
      assert !aborted[e] "update presented for an aborted entry";
      update.valid := true;
      update.op := DEMOTE_V;
      update.line := entry[e].victim;
      update.slot := entry[e].slot;
      update.data := entry[e].victim_copy;
      undefine entry[e].victim_copy;
      entry[e].demoted := true;
      entry[e].state := FETCH;
      undefine aborted;
    end;

    rule "edge, promote presented"
      choice_matters(hot, pin_op, pin_line) & (entry[e].state = PROMOTE & may_present(e, pin_op, pin_line))
    ==>
    var h : Line;
    begin
      pipeline_edge(pin_op, pin_line, hot);
      assert !aborted[e] "update presented for an aborted entry";
      h := entry[e].hot;
      update.valid := true;
      promote_valid := true;
      update.op := PROMOTE_H;
      update.line := h;
      update.slot := entry[e].slot;
      in_filter[h] := false;
      start_hold(e, h);
      undefine aborted;
    end;

    -- CTRL.retry_disable as registered one edge before the free. Software
    -- may have written either value by then, so the value read is free.
    ruleset off : boolean do
      rule "edge, drained entry freed"
        choice_matters(hot, pin_op, pin_line) & (entry[e].state = DRAIN & !entry[e].writing)
      ==>
      var h : Line;
      begin
        pipeline_edge(pin_op, pin_line, hot);
        h := entry[e].hot;
        if entry[e].granted then
          if entry[e].occupied & !entry[e].demoted then
            assert map[entry[e].victim].place = IN_SLOT
                 & map[entry[e].victim].slot = entry[e].slot "release with a victim that left";
          else
            assert !slot_mapped(entry[e].slot) "empty release of a mapped slot";
          end;
          update.valid := true;
          update.op := RELEASE;
          update.slot := entry[e].slot;
        end;
        assert map[h].place = IN_FLASH "retry of a line not in flash";
        cover off "aborted line left out with the bit set";
        if !off then
          retry_valid.valid := true;
          retry_valid.line := h;
        end;
        start_hold(e, h);
        undefine aborted;
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no lost store"
  forall x : Line do
    map[x].place = IN_SLOT
      ? (holds(slot_data[map[x].slot], x) & slot_data[map[x].slot].fresh)
      : (holds(flash_data[x], x) & flash_data[x].fresh)
  end;

invariant "one move per line"
  forall e : Entry do forall f : Entry do
    e = f | !in_move(entry[e].state) | !in_move(entry[f].state)
    | entry[e].hot != entry[f].hot
  end end;

invariant "filter holds flash lines outside moves"
  forall x : Line do
    !in_filter[x] | (map[x].place = IN_FLASH
      & forall e : Entry do !(in_move(entry[e].state) & entry[e].hot = x) end)
  end;

cover "promote presented"
  update.valid & update.op = PROMOTE_H;

cover "demote applied with the move going on"
  exists e : Entry do entry[e].state = WRITE & entry[e].demoted end;

cover "abort after the demote"
  exists e : Entry do entry[e].state = DRAIN & entry[e].granted & entry[e].demoted end;
