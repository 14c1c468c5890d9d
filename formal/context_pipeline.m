-- Sequencer issue pipeline against the context engine's group tables, cycle by cycle

-- One rule is one clock edge. Every variable is a flop; the rule computes the
-- next value of each from the present ones and from the inputs chosen by the
-- ruleset (what the core offers, when L2 answers, how long a lane takes to write
-- an import word). An operation carries the switch epoch it belongs to, which is
-- how the model tells outgoing work from incoming work.
--
-- seq_idle is a flop, and ctx_ready is a flop fed by it, so the engine acts on
-- the sequencer's state of two cycles before.
--
-- Stages of an operation issued in cycle t:
--   t    issue from the operation queue, reads grp_restored
--   t+1  micro-operation register to the lanes, grp_write pulse
--   t+2  lanes read operands, dirty bits hold the write
--   t+3  lanes write results

const
  GROUPS: 2;
  BEATS: 2;
  OP_KINDS: 4;
  IMPORT_DELAY: 3;

  -- protocol rules under check
  IDLE_COUNTS_TAKEN_BEAT: true;
  MARK_OPS_AFTER_SWITCH: true;
  MARK_ENDS_AT_HEADER: true;
  IDLE_COUNTS_HEADER_CYCLE: true;
  RESTORED_WAITS_FOR_LANE_WRITES: true;

type
  group_t: 0..GROUPS-1;
  groups_t: array [group_t] of boolean;
  kind_t: 0..OP_KINDS;
  beat_count_t: 0..BEATS;
  delay_t: 1..IMPORT_DELAY;
  slot_t: 0..IMPORT_DELAY-1;

  op_t: record
    valid: boolean;
    need: groups_t;
    write: groups_t;
    epoch: boolean;
    after_switch: boolean;
  end;

  import_t: record
    valid: boolean;
    group: group_t;
  end;

var
  -- core
  core_epoch: boolean;
  offer: op_t;
  switch_valid: boolean;

  -- sequencer
  op_ready: boolean;
  queue: op_t;
  uop: op_t;
  operand_read: op_t;
  result_write: op_t;
  lane_busy: boolean;
  idle_seen: boolean;
  hold: boolean;

  -- context engine
  epoch: boolean;
  ctx_ready: boolean;
  dirty: groups_t;
  restored: groups_t;
  spilling: boolean;
  spill_group: group_t;
  restoring: boolean;
  restore_group: group_t;
  imports_left: beat_count_t;

  -- lanes: import words on their way into the banks, by cycles left
  imports: array [slot_t] of import_t;

function op_of(kind: kind_t; op_epoch: boolean): op_t;
var
  op: op_t;
begin
  for g: group_t do
    op.need[g] := false;
    op.write[g] := false;
  endfor;
  op.valid := true;
  op.epoch := op_epoch;
  op.after_switch := false;
  switch kind
  case 1:
    op.need[0] := true;
    op.write[0] := true;
  case 2:
    op.need[1] := true;
    op.write[1] := true;
  case 3:
    op.need[0] := true;
    op.need[1] := true;
    op.write[1] := true;
  else
    op.need[0] := true;
  endswitch;
  return op;
end;

function no_op(): op_t;
var
  op: op_t;
begin
  undefine op;
  op.valid := false;
  return op;
end;

function import_pending(g: group_t): boolean;
begin
  return exists i: slot_t do imports[i].valid & imports[i].group = g endexists;
end;

function imports_empty(): boolean;
begin
  return forall i: slot_t do !imports[i].valid endforall;
end;

-- a marked operation is held by its mark alone, as in the sequencer's input queue
function can_issue(): boolean;
begin
  return queue.valid & !queue.after_switch
    & (forall g: group_t do queue.need[g] -> restored[g] endforall);
end;

function spill_busy(): boolean;
begin
  return spilling | (exists g: group_t do dirty[g] & !restored[g] endexists);
end;

function seq_idle(): boolean;
begin
  return !(queue.valid & !queue.after_switch)
    & !uop.valid
    & !lane_busy;
end;

-- a group whose write is still on its way through the pipeline
function write_pending(g: group_t): boolean;
begin
  return (uop.valid & uop.write[g])
    | (operand_read.valid & operand_read.write[g])
    | (result_write.valid & result_write.write[g]);
end;

-- Inputs for this edge:
--   kind          operation the core offers next (0: none)
--   raise_switch  the core raises ctx_valid
--   header_back   the header load returns
--   spill_done    the spill's lane reads of its group end
--   start_spill   group chosen by the engine for a new spill (any dirty one)
--   send_import   the engine hands a restore word to the lanes
--   delay         cycles the lanes take to write that word
ruleset kind: kind_t; raise_switch: boolean; header_back: boolean; spill_done: boolean;
        start_spill: group_t; send_import: boolean; delay: delay_t do
rule "clock"
  -- keep inputs that cannot matter at one value
  (header_back -> hold)
  & (spill_done -> spilling)
  & (start_spill != 0 -> (!spilling & dirty[start_spill] & !restored[start_spill]))
  & (send_import -> (restoring & imports_left > 0))
  & (delay != 1 -> send_import)
  & (raise_switch -> (!switch_valid & !(offer.valid & !op_ready)))
  & (kind != 0 -> (!offer.valid | op_ready))
==>
var
  op_take: boolean;
  switch_take: boolean;
  issue: boolean;
  idle_now: boolean;
  wait_group: group_t;
  waiting: boolean;
  next_queue: op_t;
  next_offer: op_t;
  next_dirty: groups_t;
  next_restored: groups_t;
  next_imports: array [slot_t] of import_t;
  next_ctx_ready: boolean;
  next_hold: boolean;
  next_epoch: boolean;
  next_core_epoch: boolean;
  next_switch_valid: boolean;
  next_spilling: boolean;
  next_spill_group: group_t;
  next_restoring: boolean;
  next_restore_group: group_t;
  next_imports_left: beat_count_t;
  next_lane_busy: boolean;
begin
  op_take := offer.valid & op_ready;
  switch_take := switch_valid & ctx_ready;
  issue := can_issue();
  idle_now := seq_idle() & !(IDLE_COUNTS_TAKEN_BEAT & op_take & !switch_valid & !hold)
    & !(IDLE_COUNTS_HEADER_CYCLE & header_back & queue.valid & queue.after_switch);

  -- checks at issue and in the lanes
  if issue then
    assert queue.epoch = epoch "operation issues in another context";
  endif;
  if operand_read.valid then
    assert operand_read.epoch = epoch "operand read after the switch";
    for g: group_t do
      if operand_read.need[g] then
        assert restored[g] "operand read of a group not restored";
        assert !import_pending(g) "operand read before the restore write reached the banks";
      endif;
    endfor;
  endif;
  if result_write.valid then
    for g: group_t do
      if result_write.write[g] then
        assert restored[g] "result written into a group no longer restored";
        assert result_write.epoch = epoch "result written after the switch";
        assert !(spilling & spill_group = g) "result written while its group is spilled";
      endif;
    endfor;
  endif;
  if uop.valid then
    for g: group_t do
      if uop.write[g] then
        assert restored[g] "grp_write for a group no longer restored";
        assert !(spill_done & spill_group = g) "grp_write in the cycle the spill clears dirty";
      endif;
    endfor;
  endif;
  if spilling then
    assert !write_pending(spill_group) "spill reads a group with a write still to come";
  endif;

  -- core: the operation offer and ctx_valid
  next_offer := offer;
  if op_take then
    next_offer := no_op();
  endif;
  if kind != 0 then
    if switch_valid | raise_switch then
      next_offer := op_of(kind, !core_epoch);
    else
      next_offer := op_of(kind, core_epoch);
    endif;
  endif;
  next_core_epoch := core_epoch;
  next_switch_valid := switch_valid | raise_switch;
  if switch_take then
    next_core_epoch := !core_epoch;
    next_switch_valid := false;
  endif;

  -- operation queue, one entry
  next_queue := queue;
  if issue then
    next_queue := no_op();
  endif;
  if op_take then
    assert !next_queue.valid "operation taken into a full queue";
    next_queue := offer;
    next_queue.after_switch := MARK_OPS_AFTER_SWITCH & (switch_valid | hold);
  endif;

  -- The mark ends when the switch has loaded the incoming header. Ending it only once
  -- ctx_hold (switch_valid or hold) is low fails when the next request follows at once.
  if MARK_ENDS_AT_HEADER then
    if header_back & next_queue.valid then
      next_queue.after_switch := false;
    endif;
  elsif !switch_valid & !hold & next_queue.valid then
    next_queue.after_switch := false;
  endif;

  -- hold from the taken switch until the header is back
  next_hold := hold;
  next_epoch := epoch;
  if switch_take then
    next_hold := true;
    next_epoch := !epoch;
  endif;
  if header_back then
    next_hold := false;
  endif;

  -- ready flops
  op_ready := !next_queue.valid & !next_hold;
  next_ctx_ready := false;
  if switch_valid & !switch_take & !hold & !spill_busy() & !restoring then
    next_ctx_ready := idle_seen;
  endif;

  -- group tables
  next_dirty := dirty;
  next_restored := restored;
  if uop.valid then
    for g: group_t do
      if uop.write[g] then
        next_dirty[g] := true;
      endif;
    endfor;
  endif;

  -- spill: lane reads of one dirty, unrestored group
  next_spilling := spilling;
  undefine next_spill_group;
  if spilling then
    next_spill_group := spill_group;
  endif;
  if spill_done then
    next_dirty[spill_group] := false;
    next_spilling := false;
    undefine next_spill_group;
  elsif !spilling & dirty[start_spill] & !restored[start_spill] then
    next_spilling := true;
    next_spill_group := start_spill;
  endif;

  -- restore on first use, once the group's spill has read it
  waiting := false;
  undefine wait_group;
  if queue.valid & !queue.after_switch & !hold then
    for g: group_t do
      if queue.need[g] & !restored[g] & !waiting then
        waiting := true;
        wait_group := g;
      endif;
    endfor;
  endif;
  next_restoring := restoring;
  undefine next_restore_group;
  undefine next_imports_left;
  if restoring then
    next_restore_group := restore_group;
    next_imports_left := imports_left;
  endif;
  if !restoring & waiting & !dirty[wait_group] & !(spilling & spill_group = wait_group) then
    next_restoring := true;
    next_restore_group := wait_group;
    next_imports_left := BEATS;
  endif;

  -- lanes write import words after a variable delay
  for i: slot_t do
    if i < IMPORT_DELAY - 1 then
      next_imports[i] := imports[i + 1];
    else
      undefine next_imports[i];
      next_imports[i].valid := false;
    endif;
  endfor;
  if send_import then
    next_imports[delay - 1].valid := true;
    next_imports[delay - 1].group := restore_group;
    next_imports_left := imports_left - 1;
  endif;
  if RESTORED_WAITS_FOR_LANE_WRITES then
    if restoring & imports_left = 0 & imports_empty() then
      next_restored[restore_group] := true;
      next_restoring := false;
      undefine next_restore_group;
      undefine next_imports_left;
    endif;
  elsif send_import & imports_left = 1 then
    next_restored[restore_group] := true;
    next_restoring := false;
    undefine next_restore_group;
    undefine next_imports_left;
  endif;

  -- the taken switch clears every restored bit
  if switch_take then
    for g: group_t do
      next_restored[g] := false;
    endfor;
  endif;

  -- lane pipeline
  next_lane_busy := uop.valid | operand_read.valid;
  result_write := operand_read;
  operand_read := uop;
  if issue then
    uop := queue;
  else
    uop := no_op();
  endif;

  -- registers
  idle_seen := idle_now;
  lane_busy := next_lane_busy;
  queue := next_queue;
  offer := next_offer;
  core_epoch := next_core_epoch;
  switch_valid := next_switch_valid;
  hold := next_hold;
  epoch := next_epoch;
  ctx_ready := next_ctx_ready;
  dirty := next_dirty;
  restored := next_restored;
  spilling := next_spilling;
  undefine spill_group;
  if spilling then
    spill_group := next_spill_group;
  endif;
  restoring := next_restoring;
  undefine restore_group;
  undefine imports_left;
  if restoring then
    restore_group := next_restore_group;
    imports_left := next_imports_left;
  endif;
  imports := next_imports;
end;
endruleset;

startstate "after rst_n"
begin
  core_epoch := false;
  offer := no_op();
  switch_valid := false;
  op_ready := true;
  queue := no_op();
  uop := no_op();
  operand_read := no_op();
  result_write := no_op();
  lane_busy := false;
  idle_seen := true;
  hold := false;
  epoch := false;
  ctx_ready := false;
  for g: group_t do
    dirty[g] := false;
    restored[g] := true;
  endfor;
  spilling := false;
  undefine spill_group;
  restoring := false;
  undefine restore_group;
  undefine imports_left;
  for i: slot_t do
    undefine imports[i];
    imports[i].valid := false;
  endfor;
end;

invariant "the core and the engine agree on the context outside a switch"
  !switch_valid -> core_epoch = epoch;

liveness "a queued operation leaves the queue"
  !queue.valid;

liveness "a switch request is taken"
  !switch_valid;
