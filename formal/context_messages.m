-- Lazy context switch: messages between sequencer, context engine, lanes and L2

-- Data is followed for one beat of one context (the watched beat), chosen in the
-- start state, so every beat of every context is covered. Each copy of that beat
-- holds one bit as stored, and the context sees it through its layout bit (the
-- EEW tag). A value the context has never seen is undefined, and once seen it must
-- stay the same until the context writes it.

const
  GROUPS: 2;
  BEATS: 2;
  CONTEXTS: 2;
  LOAD_SLOTS: 2;

  -- protocol rules under check
  SWITCH_WAITS_FOR_SPILL: true;
  RESTORE_WAITS_FOR_SPILL_READ: true;
  RESHUFFLE_MARKS_DIRTY: true;
  FRESH_RESTORE_MARKS_DIRTY: true;
  HEADER_LOAD_WAITS_FOR_STORE: true;
  RESTORE_WAITS_FOR_SPILL_STORE: true;

type
  group_t: 0..GROUPS-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  context_t: 0..CONTEXTS-1;
  load_count_t: 0..LOAD_SLOTS;
  load_index_t: 0..LOAD_SLOTS-1;

  -- one copy of the watched beat, as stored
  copy_t: boolean;

  -- the watched context's value (VX: not yet seen)
  arch_t: enum { VX, V0, V1 };

  spill_half_t: record
    full: boolean;
    offered: boolean;
    group: group_t;
    area: context_t;
    data: copy_t;
  end;

  restore_half_t: record
    full: boolean;
    requested: boolean;
    data: copy_t;
  end;

  load_kind_t: enum { LOAD_HEADER, LOAD_BEAT };

  load_t: record
    kind: load_kind_t;
    beat: beat_t;
    data: copy_t;
    layout: boolean;
  end;

  header_load_t: enum { HEADER_NONE, HEADER_WANTED, HEADER_ASKED };

var
  -- the watched beat
  watch_context: context_t;
  watch_group: group_t;
  watch_beat: beat_t;
  arch: arch_t;

  -- lanes: the watched beat's copy in the banks
  bank: copy_t;

  -- sequencer (tag: layout of the watched group)
  tag: boolean;
  running: context_t;
  hold: boolean;
  waiting: boolean;
  wait_group: group_t;

  -- context engine tables
  dirty: array [group_t] of boolean;
  restored: array [group_t] of boolean;

  -- switch in progress
  save_area: context_t;
  fresh: boolean;
  header_store: boolean;
  header_layout: boolean;
  header_load: header_load_t;

  -- spill: lane reads into the spill pair, the pair drains to L2
  spilling: boolean;
  spill_group: group_t;
  spill_next: beat_count_t;
  spill_pair: array [beat_t] of spill_half_t;

  -- restore: L2 loads into the restore pair, the pair writes the lanes
  restoring: boolean;
  restore_group: group_t;
  restore_next: beat_count_t;
  restore_written: beat_count_t;
  restore_pair: array [beat_t] of restore_half_t;

  -- L2: the watched context's save area holds one copy and its layout
  memory: copy_t;
  memory_layout: boolean;
  loads: array [load_index_t] of load_t;
  load_count: load_count_t;

  -- core: which contexts have a saved image
  saved: array [context_t] of boolean;

function watched(g: group_t; b: beat_t): boolean;
begin
  return g = watch_group & b = watch_beat;
end;

function spill_busy(): boolean;
begin
  return spilling
    | header_store
    | (exists g: group_t do dirty[g] & !restored[g] endexists)
    | (exists h: beat_t do spill_pair[h].full endexists);
end;

-- a store to this address still sits in the spill pair or in a bank not yet read
function store_pending(area: context_t; g: group_t; b: beat_t): boolean;
begin
  return (spill_pair[b].full & spill_pair[b].area = area & spill_pair[b].group = g)
    | (spilling & spill_group = g & save_area = area & spill_next <= b);
end;

function decode(stored: copy_t; layout: boolean): arch_t;
begin
  if stored != layout then
    return V1;
  else
    return V0;
  endif;
end;

procedure check_group(g: group_t);
begin
  if running = watch_context & g = watch_group then
    if arch = VX then
      arch := decode(bank, tag);
    else
      assert decode(bank, tag) = arch "context sees a value that is not its own";
    endif;
  endif;
end;

procedure tidy();
begin
  if !spill_busy() then
    undefine save_area;
    undefine header_layout;
  endif;
end;

procedure push_load(kind: load_kind_t; b: beat_t; data: copy_t; layout: boolean);
begin
  assert load_count < LOAD_SLOTS "more loads outstanding than modelled";
  loads[load_count].kind := kind;
  loads[load_count].beat := b;
  loads[load_count].data := data;
  loads[load_count].layout := layout;
  load_count := load_count + 1;
end;

---------------------------------------------------------------------------
-- core and sequencer

ruleset g: group_t do

  rule "operation reads a restored group"
    !hold & !waiting & restored[g]
  ==>
  begin
    check_group(g);
  end;

  rule "operation waits for a group"
    !hold & !waiting & !restored[g]
  ==>
  begin
    waiting := true;
    wait_group := g;
  end;

  rule "reshuffle of a group"
    !hold & !waiting & restored[g]
  ==>
  begin
    check_group(g);
    if g = watch_group then
      tag := !tag;
      bank := !bank;
    endif;
    if RESHUFFLE_MARKS_DIRTY then
      dirty[g] := true;
    endif;
  end;

  ruleset b: beat_t; v: boolean do
    rule "operation writes a beat"
      !hold & !waiting & restored[g]
    ==>
    begin
      if watched(g, b) then
        bank := v != tag;
        if running = watch_context then
          arch := decode(bank, tag);
        endif;
      endif;
      dirty[g] := true;
    end;
  endruleset;

endruleset;

rule "waiting operation issues"
  waiting & restored[wait_group]
==>
begin
  check_group(wait_group);
  waiting := false;
  undefine wait_group;
end;

-- The core asks for a fresh context when it holds no image of it. The switch is
-- taken only with no operation queued and the previous spill accepted by L2.
ruleset c: context_t do
  rule "switch accepted"
    !hold & !waiting & !restoring & (!SWITCH_WAITS_FOR_SPILL | !spill_busy())
  ==>
  begin
    save_area := running;
    saved[running] := true;
    fresh := !saved[c];
    header_store := true;
    header_layout := tag;
    for g: group_t do
      restored[g] := false;
    endfor;
    running := c;
    if fresh then
      tag := false;
      if c = watch_context then
        arch := VX;
      endif;
    else
      hold := true;
      header_load := HEADER_WANTED;
    endif;
  end;
endruleset;

---------------------------------------------------------------------------
-- context engine: header

rule "header store accepted by L2"
  header_store
==>
begin
  if save_area = watch_context then
    memory_layout := header_layout;
  endif;
  header_store := false;
  tidy();
end;

rule "header load requested"
  header_load = HEADER_WANTED
  & (!HEADER_LOAD_WAITS_FOR_STORE | !(header_store & save_area = running))
==>
var
  layout: boolean;
begin
  assert !(header_store & save_area = running) "header load overtakes the header store";
  if running = watch_context then
    layout := memory_layout;
  else
    layout := false;
  endif;
  push_load(LOAD_HEADER, 0, false, layout);
  undefine loads[load_count - 1].data;
  header_load := HEADER_ASKED;
end;

---------------------------------------------------------------------------
-- context engine: spill

ruleset g: group_t do
  rule "spill of a group starts"
    !spilling & dirty[g] & !restored[g]
  ==>
  begin
    spilling := true;
    spill_group := g;
    spill_next := 0;
  end;
endruleset;

rule "lane reads a spill beat"
  spilling & spill_next < BEATS & !spill_pair[spill_next].full
==>
var
  b: beat_t;
begin
  b := spill_next;
  spill_pair[b].full := true;
  spill_pair[b].offered := false;
  spill_pair[b].group := spill_group;
  spill_pair[b].area := save_area;
  if watched(spill_group, b) & save_area = watch_context then
    if arch != VX then
      assert decode(bank, header_layout) = arch "spill saves a value the outgoing context does not hold";
    endif;
    spill_pair[b].data := bank;
  else
    undefine spill_pair[b].data;
  endif;
  spill_next := spill_next + 1;
  if spill_next = BEATS then
    dirty[spill_group] := false;
    spilling := false;
    undefine spill_group;
    undefine spill_next;
    tidy();
  endif;
end;

ruleset h: beat_t do
  rule "spill half offered to L2"
    spill_pair[h].full & !spill_pair[h].offered
  ==>
  begin
    spill_pair[h].offered := true;
  end;

  rule "spill store accepted by L2"
    spill_pair[h].full & spill_pair[h].offered
  ==>
  begin
    if watched(spill_pair[h].group, h) & spill_pair[h].area = watch_context then
      memory := spill_pair[h].data;
    endif;
    undefine spill_pair[h];
    spill_pair[h].full := false;
    tidy();
  end;
endruleset;

---------------------------------------------------------------------------
-- context engine: restore on first use

rule "restore of the waited group starts"
  waiting & !hold & !restored[wait_group] & !restoring
  & (!RESTORE_WAITS_FOR_SPILL_READ | (!dirty[wait_group] & !(spilling & spill_group = wait_group)))
==>
begin
  if fresh then
    restored[wait_group] := true;
    if FRESH_RESTORE_MARKS_DIRTY then
      dirty[wait_group] := true;
    endif;
  else
    restoring := true;
    restore_group := wait_group;
    restore_next := 0;
    restore_written := 0;
  endif;
end;

rule "restore load requested"
  restoring & restore_next < BEATS
  & !restore_pair[restore_next].full & !restore_pair[restore_next].requested
  & (!RESTORE_WAITS_FOR_SPILL_STORE | !store_pending(running, restore_group, restore_next))
==>
var
  b: beat_t;
begin
  b := restore_next;
  assert !store_pending(running, restore_group, b) "restore load overtakes the spill store";
  push_load(LOAD_BEAT, b, memory, false);
  undefine loads[load_count - 1].layout;
  if !(watched(restore_group, b) & running = watch_context) then
    undefine loads[load_count - 1].data;
  endif;
  restore_pair[b].requested := true;
  restore_next := restore_next + 1;
end;

-- L2 answers in order. The engine takes every response, so it must expect one.
rule "L2 load response"
  load_count > 0
==>
var
  response: load_t;
begin
  response := loads[0];
  for i: load_index_t do
    if i < LOAD_SLOTS - 1 then
      loads[i] := loads[i + 1];
    endif;
  endfor;
  undefine loads[LOAD_SLOTS - 1];
  load_count := load_count - 1;

  if header_load = HEADER_ASKED then
    assert response.kind = LOAD_HEADER "header load answered with a restore beat";
    tag := response.layout;
    header_load := HEADER_NONE;
    hold := false;
  elsif restoring & restore_pair[response.beat].requested & !restore_pair[response.beat].full then
    assert response.kind = LOAD_BEAT "restore beat answered with a header";
    restore_pair[response.beat].full := true;
    restore_pair[response.beat].requested := false;
    if isundefined(response.data) then
      undefine restore_pair[response.beat].data;
    else
      restore_pair[response.beat].data := response.data;
    endif;
  else
    error "load response that the engine does not expect";
  endif;
end;

-- another context's data lands on the watched beat with any value v
ruleset h: beat_t; v: boolean do
  rule "lane writes a restore beat"
    restore_pair[h].full
  ==>
  begin
    if !restoring then
      error "restore beat with no restore in progress";
    endif;
    assert !dirty[restore_group] "restore overwrites data not yet spilled";
    assert !restored[restore_group] "restore of a group already restored";
    if watched(restore_group, h) then
      if isundefined(restore_pair[h].data) then
        bank := v;
      else
        bank := restore_pair[h].data;
      endif;
    endif;
    restore_pair[h].full := false;
    undefine restore_pair[h].data;
    restore_written := restore_written + 1;
    if restore_written = BEATS then
      restored[restore_group] := true;
      restoring := false;
      undefine restore_group;
      undefine restore_next;
      undefine restore_written;
    endif;
  end;
endruleset;

---------------------------------------------------------------------------

ruleset c: context_t; g: group_t; b: beat_t; in_bank: boolean; in_memory: boolean do
  startstate "after rst_n, context 0 fresh"
  begin
    watch_context := c;
    watch_group := g;
    watch_beat := b;
    arch := VX;
    bank := in_bank;
    tag := false;
    for i: group_t do
      dirty[i] := false;
      restored[i] := false;
    endfor;
    memory := in_memory;
    memory_layout := false;
    for i: context_t do
      saved[i] := false;
    endfor;
    running := 0;
    hold := false;
    waiting := false;
    undefine wait_group;
    undefine save_area;
    fresh := true;
    header_store := false;
    undefine header_layout;
    header_load := HEADER_NONE;
    spilling := false;
    undefine spill_group;
    undefine spill_next;
    restoring := false;
    undefine restore_group;
    undefine restore_next;
    undefine restore_written;
    for h: beat_t do
      undefine spill_pair[h];
      spill_pair[h].full := false;
      undefine restore_pair[h];
      restore_pair[h].full := false;
      restore_pair[h].requested := false;
    endfor;
    undefine loads;
    load_count := 0;
  end;
endruleset;

invariant "a restored group is never spilled"
  !(spilling & restored[spill_group]);

invariant "a dirty group that is not restored belongs to the outgoing context"
  forall g: group_t do (dirty[g] & !restored[g]) -> !isundefined(save_area) endforall;

liveness "a waiting operation issues"
  !waiting;

liveness "a spill is accepted by L2"
  !spill_busy();
