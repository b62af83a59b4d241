-- ============================================================================
-- move.m
-- Move protocol by its messages, smallest colliding size
-- ============================================================================

const
  LINES      : 3;
  SLOTS      : 2;
  ENTRIES    : 2;
  PAGE_LINES : 2;
  DRAM_DEPTH : 2;
  FLASH_DEPTH: 2;

type
  Line  : scalarset(LINES);
  Slot  : scalarset(SLOTS);
  Entry : scalarset(ENTRIES);
  Index : 0..PAGE_LINES-1;

  -- a line's data version: its line and whether it is the last stored version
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
    FREE, WAIT_GRANT, GRANTED, COPYING, WAIT_PAGE, DEMOTE,
    FETCH_WAIT, FETCHING, PROMOTE, DRAIN, HOLD
  };

  EntryRecord : record
    state      : State;
    hot        : Line;
    victim     : Line;
    slot       : Slot;
    occupied   : boolean;
    granted    : boolean;
    requested  : boolean;
    demoted    : boolean;
    on_page    : boolean;
    index      : Index;
    copy_out   : boolean;
    fetch_out  : boolean;
    programmed : Data;
  end;

  PageLine : record
    used    : boolean;
    void    : boolean;
    pending : boolean;
    owner   : Entry;
    data    : Data;
  end;

  DramKind : enum { DRAM_READ, DRAM_WRITE };

  DramCommand : record
    kind  : DramKind;
    owner : Entry;
    data  : Data;
  end;

  FlashRead : record
    owner   : Entry;
    dropped : boolean;
  end;

  Access : record
    valid  : boolean;
    line   : Line;
    store  : boolean;
    flash  : boolean;
  end;

  Grant : record
    valid    : boolean;
    owner    : Entry;
    slot     : Slot;
    line     : Line;
    occupied : boolean;
  end;

var
  -- directory and media
  map         : array [Line] of Mapping;
  loaned      : array [Slot] of boolean;
  slot_data   : array [Slot] of Data;
  flash_data  : array [Line] of Data;
  request_out : boolean;
  request_by  : Entry;
  grant       : Grant;
  dram_up     : boolean;
  dram_queue  : array [0..DRAM_DEPTH-1] of DramCommand;
  dram_count  : 0..DRAM_DEPTH;
  flash_queue : array [0..FLASH_DEPTH-1] of FlashRead;
  flash_count : 0..FLASH_DEPTH;

  -- engine
  entry       : array [Entry] of EntryRecord;
  in_filter   : array [Line] of boolean;
  retry_off   : boolean;
  page        : array [Index] of PageLine;
  page_count  : 0..PAGE_LINES;

  -- host access accepted and not yet compared
  pending     : Access;

-- ============================================================================
-- Helpers
-- ============================================================================

function holds(d : Data; x : Line) : boolean;
begin
  return !isundefined(d.line) & d.line = x;
end;

function hot_live(s : State) : boolean;
begin
  return s = WAIT_GRANT | s = GRANTED | s = COPYING | s = WAIT_PAGE | s = DEMOTE
       | s = FETCH_WAIT | s = FETCHING | s = PROMOTE;
end;

function victim_live(s : State) : boolean;
begin
  return s = GRANTED | s = COPYING | s = WAIT_PAGE | s = DEMOTE;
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

-- a store blocks an update of e while it is accepted and not yet compared
function store_blocks(e : Entry) : boolean;
begin
  if !pending.valid | !pending.store then
    return false;
  end;
  if pending.line = entry[e].hot then
    return true;
  end;
  return victim_live(entry[e].state) & pending.line = entry[e].victim;
end;

procedure stale(x : Line);
begin
  for s : Slot do
    if holds(slot_data[s], x) then slot_data[s].fresh := false; end;
  end;
  for y : Line do
    if holds(flash_data[y], x) then flash_data[y].fresh := false; end;
  end;
  for i : Index do
    if holds(page[i].data, x) then page[i].data.fresh := false; end;
  end;
  for e : Entry do
    if holds(entry[e].programmed, x) then entry[e].programmed.fresh := false; end;
  end;
  for k : 0..DRAM_DEPTH-1 do
    if holds(dram_queue[k].data, x) then dram_queue[k].data.fresh := false; end;
  end;
end;

procedure clear_entry(e : Entry);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure abort(e : Entry);
begin
  assert hot_live(entry[e].state) "abort of an entry that is not moving";
  if entry[e].on_page then
    page[entry[e].index].void := true;
    undefine page[entry[e].index].owner;
    entry[e].on_page := false;
    if !entry[e].copy_out then
      undefine entry[e].index;
    end;
  end;
  undefine entry[e].programmed;
  entry[e].state := DRAIN;
end;

procedure dram_push(kind : DramKind; e : Entry);
begin
  assert dram_count < DRAM_DEPTH "DRAM command queue overflow";
  dram_queue[dram_count].kind := kind;
  dram_queue[dram_count].owner := e;
  dram_count := dram_count + 1;
end;

procedure dram_pop();
begin
  for k : 0..DRAM_DEPTH-2 do
    dram_queue[k] := dram_queue[k+1];
  end;
  undefine dram_queue[DRAM_DEPTH-1];
  dram_count := dram_count - 1;
end;

procedure flash_pop();
begin
  for k : 0..FLASH_DEPTH-2 do
    flash_queue[k] := flash_queue[k+1];
  end;
  undefine flash_queue[FLASH_DEPTH-1];
  flash_count := flash_count - 1;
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
    request_out := false;
    undefine request_by;
    undefine grant;
    grant.valid := false;
    dram_up := true;
    undefine dram_queue;
    dram_count := 0;
    undefine flash_queue;
    flash_count := 0;
    for e : Entry do
      clear_entry(e);
    end;
    for x : Line do
      in_filter[x] := false;
    end;
    retry_off := false;
    undefine page;
    for i : Index do
      page[i].used := false;
    end;
    page_count := 0;
    undefine pending;
    pending.valid := false;
  end;
end;

-- ============================================================================
-- Host
-- ============================================================================

-- the access takes the mapping of the directory at acceptance
ruleset x : Line; store : boolean do
  rule "host accept"
    !pending.valid
  ==>
  begin
    pending.valid := true;
    pending.line := x;
    pending.store := store;
    pending.flash := map[x].place = IN_FLASH;
    if store then
      stale(x);
      if map[x].place = IN_SLOT then
        slot_data[map[x].slot].line := x;
        slot_data[map[x].slot].fresh := true;
      else
        flash_data[x].line := x;
        flash_data[x].fresh := true;
      end;
    end;
  end;
end;

-- in-flight compare, abort, and filter insertion of a hot flash line
ruleset hot : boolean do
  rule "host compare"
    pending.valid
  ==>
  var matched : boolean;
  begin
    matched := false;
    for e : Entry do
      if entry[e].state != FREE & entry[e].hot = pending.line then
        matched := true;
        if pending.store & hot_live(entry[e].state) then
          abort(e);
        end;
      elsif victim_live(entry[e].state) & entry[e].victim = pending.line then
        if pending.store then
          abort(e);
        end;
      end;
    end;
    if hot & pending.flash & !matched then
      in_filter[pending.line] := true;
    end;
    undefine pending;
    pending.valid := false;
  end;
end;

-- ============================================================================
-- Offer, grant, victim copy
-- ============================================================================

ruleset x : Line; e : Entry do
  rule "offer"
    in_filter[x] & entry[e].state = FREE & page_count < PAGE_LINES
  ==>
  begin
    assert map[x].place = IN_FLASH "offer of a line that is not in flash";
    for f : Entry do
      assert !(in_move(entry[f].state) & entry[f].hot = x) "second move of a line";
    end;
    in_filter[x] := false;
    entry[e].state := WAIT_GRANT;
    entry[e].hot := x;
    entry[e].requested := false;
    entry[e].granted := false;
    entry[e].demoted := false;
    entry[e].on_page := false;
    entry[e].copy_out := false;
    entry[e].fetch_out := false;
  end;
end;

ruleset e : Entry do
  rule "dir_req"
    entry[e].state = WAIT_GRANT & !entry[e].requested & !request_out & !grant.valid
  ==>
  begin
    entry[e].requested := true;
    request_out := true;
    request_by := e;
  end;
end;

ruleset s : Slot do
  rule "directory grants"
    request_out & !loaned[s]
  ==>
  begin
    loaned[s] := true;
    grant.valid := true;
    grant.owner := request_by;
    grant.slot := s;
    grant.occupied := false;
    for x : Line do
      if map[x].place = IN_SLOT & map[x].slot = s then
        grant.occupied := true;
        grant.line := x;
      end;
    end;
    request_out := false;
    undefine request_by;
  end;
end;

rule "grant accepted"
  grant.valid
==>
var e : Entry;
begin
  e := grant.owner;
  assert entry[e].requested & !entry[e].granted "grant without a request";
  assert entry[e].state = WAIT_GRANT | entry[e].state = DRAIN "grant in an unexpected state";
  entry[e].requested := false;
  entry[e].granted := true;
  entry[e].slot := grant.slot;
  entry[e].occupied := grant.occupied;
  if grant.occupied then
    entry[e].victim := grant.line;
  end;
  if entry[e].state = WAIT_GRANT then
    if grant.occupied then
      entry[e].state := GRANTED;
    else
      entry[e].state := FETCH_WAIT;
    end;
  end;
  undefine grant;
  grant.valid := false;
end;

ruleset e : Entry do
  rule "victim copy sent"
    entry[e].state = GRANTED & dram_up & page_count < PAGE_LINES
  ==>
  begin
    entry[e].index := page_count;
    entry[e].on_page := true;
    entry[e].copy_out := true;
    page[page_count].used := true;
    page[page_count].void := false;
    page[page_count].pending := true;
    page[page_count].owner := e;
    page_count := page_count + 1;
    dram_push(DRAM_READ, e);
    entry[e].state := COPYING;
  end;
end;

-- ============================================================================
-- DRAM side
-- ============================================================================

rule "DRAM performs head command"
  dram_up & dram_count > 0
==>
var e : Entry;
var s : Slot;
begin
  e := dram_queue[0].owner;
  s := entry[e].slot;
  if dram_queue[0].kind = DRAM_READ then
    assert entry[e].state = COPYING | entry[e].state = DRAIN "vdone in an unexpected state";
    assert entry[e].copy_out "victim copy done without a copy";
    -- the copy of a void line still lands in its page line
    page[entry[e].index].data := slot_data[s];
    page[entry[e].index].pending := false;
    if !entry[e].on_page then
      undefine entry[e].index;
    end;
    entry[e].copy_out := false;
    if entry[e].state = COPYING then
      entry[e].state := WAIT_PAGE;
    end;
  else
    assert entry[e].state = FETCHING | entry[e].state = DRAIN "hdone in an unexpected state";
    assert entry[e].fetch_out "hot fetch done without a fetch";
    assert !slot_mapped(s) "slot written while the directory maps a line to it";
    slot_data[s] := dram_queue[0].data;
    entry[e].fetch_out := false;
    if entry[e].state = FETCHING then
      entry[e].state := PROMOTE;
    end;
  end;
  dram_pop();
end;

-- a write torn by the reset leaves garbage in its slot
ruleset torn : boolean do
  rule "DRAM-side reset"
    dram_up
  ==>
  begin
    if torn & dram_count > 0 then
      if dram_queue[0].kind = DRAM_WRITE then
        undefine slot_data[entry[dram_queue[0].owner].slot];
      end;
    end;
    dram_up := false;
    undefine dram_queue;
    dram_count := 0;
    for k : 0..FLASH_DEPTH-1 do
      if k < flash_count then
        flash_queue[k].dropped := true;
      end;
    end;
    for i : Index do
      if page[i].used then
        page[i].pending := false;
      end;
    end;
    for e : Entry do
      if in_move(entry[e].state) & (entry[e].copy_out | entry[e].fetch_out) then
        if hot_live(entry[e].state) then
          abort(e);
        end;
        if !entry[e].on_page then
          undefine entry[e].index;
        end;
        entry[e].copy_out := false;
        entry[e].fetch_out := false;
      end;
    end;
  end;
end;

rule "DRAM side back"
  !dram_up
==>
begin
  dram_up := true;
end;

-- ============================================================================
-- Page, demote, hot fetch, promote
-- ============================================================================

rule "page programmed"
  page_count > 0 & forall i : Index do !page[i].used | !page[i].pending end
==>
begin
  for i : Index do
    if page[i].used & !page[i].void then
      assert entry[page[i].owner].state = WAIT_PAGE "page line of an entry not waiting";
      entry[page[i].owner].programmed := page[i].data;
      entry[page[i].owner].on_page := false;
      undefine entry[page[i].owner].index;
      entry[page[i].owner].state := DEMOTE;
    end;
  end;
  undefine page;
  for i : Index do
    page[i].used := false;
  end;
  page_count := 0;
end;

ruleset e : Entry do
  rule "demote presented"
    entry[e].state = DEMOTE & !store_blocks(e)
  ==>
  var v : Line;
  begin
    v := entry[e].victim;
    assert map[v].place = IN_SLOT & map[v].slot = entry[e].slot "demote of a line not in its slot";
    map[v].place := IN_FLASH;
    undefine map[v].slot;
    flash_data[v] := entry[e].programmed;
    undefine entry[e].programmed;
    entry[e].demoted := true;
    entry[e].state := FETCH_WAIT;
  end;

  rule "hot fetch sent"
    entry[e].state = FETCH_WAIT & dram_up & flash_count < FLASH_DEPTH
  ==>
  begin
    assert !slot_mapped(entry[e].slot) "hot fetch into a mapped slot";
    flash_queue[flash_count].owner := e;
    flash_queue[flash_count].dropped := false;
    flash_count := flash_count + 1;
    entry[e].fetch_out := true;
    entry[e].state := FETCHING;
  end;

  rule "promote presented"
    entry[e].state = PROMOTE & !store_blocks(e)
  ==>
  var h : Line;
  begin
    h := entry[e].hot;
    assert map[h].place = IN_FLASH "promote of a line not in flash";
    map[h].place := IN_SLOT;
    map[h].slot := entry[e].slot;
    undefine flash_data[h];
    in_filter[h] := false;
    loaned[entry[e].slot] := false;
    clear_entry(e);
    entry[e].state := HOLD;
    entry[e].hot := h;
  end;

  rule "drained entry freed"
    entry[e].state = DRAIN & !entry[e].copy_out & !entry[e].fetch_out & !entry[e].requested
  ==>
  var h : Line;
  begin
    h := entry[e].hot;
    if entry[e].granted then
      if entry[e].occupied & !entry[e].demoted then
        assert map[entry[e].victim].place = IN_SLOT
             & map[entry[e].victim].slot = entry[e].slot "release with a victim that left";
      else
        assert !slot_mapped(entry[e].slot) "empty release of a mapped slot";
      end;
      loaned[entry[e].slot] := false;
    end;
    assert map[h].place = IN_FLASH "retry of a line not in flash";

    -- H goes into the filter at the free itself, with no retry place between.
    -- The place and its timing against the hold are checked in pipeline.m.
    if !retry_off then
      in_filter[h] := true;
    end;
    clear_entry(e);
    entry[e].state := HOLD;
    entry[e].hot := h;
  end;

  -- the hold ends once no access compared before the free is left
  rule "hold ends"
    entry[e].state = HOLD & !pending.valid
  ==>
  begin
    clear_entry(e);
  end;
end;

-- CTRL retry disable, written by software at any time
ruleset value : boolean do
  rule "retry disable written"
    retry_off != value
  ==>
  begin
    retry_off := value;
  end;
end;

rule "flash read returns"
  flash_count > 0 & dram_count < DRAM_DEPTH
==>
var e : Entry;
var h : Line;
begin
  e := flash_queue[0].owner;
  if !flash_queue[0].dropped then
    assert entry[e].state = FETCHING | entry[e].state = DRAIN "flash data in an unexpected state";
    assert entry[e].fetch_out "flash data for an entry without a fetch";
    h := entry[e].hot;
    assert map[h].place = IN_FLASH "hot line read after it left flash";
    dram_push(DRAM_WRITE, e);
    dram_queue[dram_count-1].data := flash_data[h];
  end;
  flash_pop();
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

invariant "one line per slot"
  forall x : Line do forall y : Line do
    x = y | map[x].place = IN_FLASH | map[y].place = IN_FLASH | map[x].slot != map[y].slot
  end end;

invariant "one move per line"
  forall e : Entry do forall f : Entry do
    e = f | !in_move(entry[e].state) | !in_move(entry[f].state)
    | (entry[e].hot != entry[f].hot
       & !(victim_live(entry[f].state) & entry[f].victim = entry[e].hot))
  end end;

invariant "slot loaned to one move"
  forall e : Entry do forall f : Entry do
    e = f | !in_move(entry[e].state) | !in_move(entry[f].state)
    | !entry[e].granted | !entry[f].granted | entry[e].slot != entry[f].slot
  end end;

invariant "filter holds flash lines outside moves"
  forall x : Line do
    !in_filter[x] | (map[x].place = IN_FLASH
      & forall e : Entry do !(in_move(entry[e].state) & entry[e].hot = x) end)
  end;

invariant "victim stays in its slot until demoted"
  forall e : Entry do
    !(victim_live(entry[e].state) | (entry[e].state = DRAIN & entry[e].granted
                                       & entry[e].occupied & !entry[e].demoted))
    | (map[entry[e].victim].place = IN_SLOT & map[entry[e].victim].slot = entry[e].slot)
  end;

liveness "every move ends"
  forall e : Entry do entry[e].state = FREE end & page_count = 0;

cover "promote presented"
  exists e : Entry do entry[e].state = HOLD & map[entry[e].hot].place = IN_SLOT end;

cover "abort while the hot fetch is out"
  exists e : Entry do entry[e].state = DRAIN & entry[e].fetch_out end;

cover "abort after the page was sent"
  exists e : Entry do entry[e].state = DRAIN & entry[e].granted & !entry[e].demoted
                      & entry[e].occupied & isundefined(entry[e].index) & !entry[e].copy_out end;

cover "void line on the open page"
  exists i : Index do page[i].used & page[i].void end;

cover "both entries moving"
  forall e : Entry do hot_live(entry[e].state) end;

cover "aborted line kept out of the filter"
  exists e : Entry do entry[e].state = HOLD & retry_off & !in_filter[entry[e].hot]
                      & map[entry[e].hot].place = IN_FLASH end;
