-- Configuration handshake of the ring node across ring_clk and clk, with a reset of either side

-- The ring half issues a request by turning req_toggle and holds its payload; the
-- core half executes it and answers by turning ack_toggle. Each side also tells the
-- other whether it is up (link_up, core_up). After a reset of either side the core
-- half stays down until the ring half has dropped the link and raised it again,
-- copying the request toggle into its acknowledge meanwhile (the realignment).
--
-- The first flop of each synchroniser may settle one edge late when its input
-- changed since the edge before. The core clock takes at least CORE_PER_RING edges
-- between two ring_clk edges (1.11 GHz against 100 MHz); with no such bound a slow
-- core half misses a short drop of link_up and executes a stale request.

const
  CORE_PER_RING: 1;
  SETTLE: 3;
  DOWN_CYCLES: 3;

  -- realignment under check
  CORE_REALIGNS: true;
  CORE_REALIGNS_UNTIL_LINKED: true;
  RING_WAITS_FOR_LINK: true;
  RING_ALIVE_RESETS_HIGH: true;

type
  ring_state_t: enum { RING_IDLE, RING_DECODE, RING_WAIT, RING_SEND };
  core_state_t: enum { CORE_DOWN, CORE_WAIT_LINK, CORE_LINKED, CORE_APPLY };
  answer_t: enum { ANSWER_OK, ANSWER_ERROR };
  settle_t: 0..SETTLE;
  down_t: 0..DOWN_CYCLES;
  ticks_t: 0..CORE_PER_RING;

var
  -- ring half
  ring_reset: boolean;
  ring_state: ring_state_t;
  message_write: boolean;
  message_data: boolean;
  answer: answer_t;
  link_up: boolean;
  settle: settle_t;
  req_toggle: boolean;
  req_write: boolean;
  req_data: boolean;
  alive_meta: boolean;
  alive_sync: boolean;
  up_meta: boolean;
  up_sync: boolean;
  ack_first: boolean;
  ack_meta: boolean;
  ack_sync: boolean;
  alive_before: boolean;
  up_before: boolean;
  ack_before: boolean;

  -- core half
  core_reset: boolean;
  core_state: core_state_t;
  core_alive: boolean;
  core_up: boolean;
  down_count: down_t;
  ack_toggle: boolean;
  link_meta: boolean;
  link_sync: boolean;
  req_first: boolean;
  req_meta: boolean;
  req_sync: boolean;
  link_before: boolean;
  req_before: boolean;

  -- clock ratio
  core_ticks: ticks_t;

  -- what the ring has asked for and the core has done
  asked: boolean;
  asked_write: boolean;
  asked_data: boolean;
  executed: boolean;
  reset_since_ask: boolean;
  alive_meta_reset: boolean;
  alive_sync_reset: boolean;

-- first flop of a synchroniser: takes the new value now or one edge later
function first_flop(old: boolean; input: boolean; late: boolean): boolean;
begin
  if late then
    return old;
  else
    return input;
  endif;
end;

---------------------------------------------------------------------------
-- ring half, one ring_clk edge

ruleset new_message: boolean; write: boolean; data: boolean;
        alive_late: boolean; up_late: boolean; ack_late: boolean do
rule "ring_clk edge"
  !ring_reset & (core_reset | core_ticks = CORE_PER_RING)
  & (!new_message -> (!write & !data))
  & (new_message -> ring_state = RING_IDLE)
  & (!write -> !data)
  & (alive_late -> core_alive != alive_before)
  & (up_late -> core_up != up_before)
  & (ack_late -> ack_toggle != ack_before)
==>
var
  link_ready: boolean;
  issue: boolean;
  complete: boolean;
begin
  core_ticks := 0;
  link_ready := link_up & settle = SETTLE;
  issue := ring_state = RING_DECODE & alive_sync
    & (link_ready | !RING_WAITS_FOR_LINK) & ack_sync = req_toggle;
  complete := ring_state = RING_WAIT & up_sync & ack_sync = req_toggle;

  switch ring_state
  case RING_IDLE:
    if new_message then
      ring_state := RING_DECODE;
      message_write := write;
      message_data := data;
    endif;
  case RING_DECODE:
    if !alive_sync then
      assert !alive_sync_reset | core_reset | !core_alive "request refused while the core half is up";
      answer := ANSWER_ERROR;
      ring_state := RING_SEND;
    elsif issue then
      ring_state := RING_WAIT;
    endif;
  case RING_WAIT:
    if !up_sync then
      assert reset_since_ask "request answered with an error without a reset";
      answer := ANSWER_ERROR;
      ring_state := RING_SEND;
    elsif complete then
      assert executed "request answered as done but never executed";
      answer := ANSWER_OK;
      ring_state := RING_SEND;
    endif;
  case RING_SEND:
    ring_state := RING_IDLE;
    undefine message_write;
    undefine message_data;
    undefine answer;
  endswitch;

  if issue then
    req_toggle := !req_toggle;
    req_write := message_write;
    req_data := message_data;
    asked := true;
    asked_write := message_write;
    asked_data := message_data;
    executed := false;
    reset_since_ask := core_reset | !core_up;
  endif;

  if !up_sync then
    link_up := false;
    settle := 0;
  else
    if link_up & settle != SETTLE then
      settle := settle + 1;
    endif;
    link_up := true;
  endif;

  ack_sync := ack_meta;
  ack_meta := ack_first;
  ack_first := first_flop(ack_first, ack_toggle, ack_late);
  alive_sync_reset := alive_meta_reset;
  alive_meta_reset := false;
  alive_sync := alive_meta;
  alive_meta := first_flop(alive_meta, core_alive, alive_late);
  up_sync := up_meta;
  up_meta := first_flop(up_meta, core_up, up_late);
  alive_before := core_alive;
  up_before := core_up;
  ack_before := ack_toggle;
end;
endruleset;

---------------------------------------------------------------------------
-- core half, one clk edge

ruleset core_idle: boolean; link_late: boolean; req_late: boolean do
rule "clk edge"
  !core_reset
  & (link_late -> link_up != link_before)
  & (req_late -> req_toggle != req_before)
==>
var
  request: boolean;
  absorb: boolean;
begin
  if core_ticks < CORE_PER_RING then
    core_ticks := core_ticks + 1;
  endif;
  request := req_sync != ack_toggle;
  absorb := false;
  core_alive := true;

  switch core_state
  case CORE_DOWN:
    if link_sync then
      down_count := 0;
    else
      if CORE_REALIGNS then
        absorb := request;
        ack_toggle := req_sync;
      endif;
      if down_count = DOWN_CYCLES then
        core_up := true;
        core_state := CORE_WAIT_LINK;
        undefine down_count;
      else
        down_count := down_count + 1;
      endif;
    endif;
  case CORE_WAIT_LINK:
    if link_sync then
      core_state := CORE_LINKED;
    elsif CORE_REALIGNS_UNTIL_LINKED then
      absorb := request;
      ack_toggle := req_sync;
    endif;
  case CORE_LINKED:
    if !link_sync then
      core_up := false;
      down_count := 0;
      core_state := CORE_DOWN;
    elsif request & req_write then
      core_state := CORE_APPLY;
    elsif request then
      assert asked & !executed "core serves a read that was never asked";
      executed := true;
      asked := false;
      undefine asked_write;
      undefine asked_data;
      ack_toggle := req_sync;
    endif;
  case CORE_APPLY:
    if !link_sync then
      core_up := false;
      down_count := 0;
      core_state := CORE_DOWN;
    elsif core_idle then
      assert asked & !executed "core applies a write that was never asked";
      assert req_data = asked_data "core applies data that was not asked";
      executed := true;
      asked := false;
      undefine asked_write;
      undefine asked_data;
      ack_toggle := req_sync;
      core_state := CORE_LINKED;
    endif;
  endswitch;

  -- a request taken back by the realignment is never executed
  if absorb then
    asked := false;
    undefine asked_write;
    undefine asked_data;
  endif;

  req_sync := req_meta;
  req_meta := req_first;
  req_first := first_flop(req_first, req_toggle, req_late);
  link_sync := link_meta;
  link_meta := first_flop(link_meta, link_up, link_late);
  link_before := link_up;
  req_before := req_toggle;
end;
endruleset;

---------------------------------------------------------------------------
-- resets, asserted at any time and released on an edge of their own clock

rule "ring_rst_n asserted"
  !ring_reset
==>
begin
  ring_reset := true;
  ring_state := RING_IDLE;
  undefine message_write;
  undefine message_data;
  undefine answer;
  link_up := false;
  settle := 0;
  req_toggle := false;
  up_meta := false;
  up_sync := false;
  ack_first := false;
  ack_meta := false;
  ack_sync := false;
  reset_since_ask := true;
  alive_meta := RING_ALIVE_RESETS_HIGH;
  alive_sync := RING_ALIVE_RESETS_HIGH;
  alive_meta_reset := true;
  alive_sync_reset := true;
end;

rule "ring_rst_n released"
  ring_reset & (core_reset | core_ticks = CORE_PER_RING)
==>
begin
  core_ticks := 0;
  ring_reset := false;
end;

rule "rst_n asserted"
  !core_reset
==>
begin
  core_reset := true;
  core_state := CORE_DOWN;
  core_alive := false;
  core_up := false;
  down_count := 0;
  ack_toggle := false;
  link_meta := true;
  link_sync := true;
  req_first := false;
  req_meta := false;
  req_sync := false;
  reset_since_ask := true;
end;

rule "rst_n released"
  core_reset
==>
begin
  core_reset := false;
end;

---------------------------------------------------------------------------

startstate "both domains released together"
begin
  ring_reset := false;
  ring_state := RING_IDLE;
  undefine message_write;
  undefine message_data;
  undefine answer;
  link_up := false;
  settle := 0;
  req_toggle := false;
  req_write := false;
  req_data := false;
  alive_meta := RING_ALIVE_RESETS_HIGH;
  alive_sync := RING_ALIVE_RESETS_HIGH;
  up_meta := false;
  up_sync := false;
  ack_first := false;
  ack_meta := false;
  ack_sync := false;
  alive_before := false;
  up_before := false;
  ack_before := false;

  core_reset := false;
  core_state := CORE_DOWN;
  core_alive := false;
  core_up := false;
  down_count := 0;
  ack_toggle := false;
  link_meta := true;
  link_sync := true;
  req_first := false;
  req_meta := false;
  req_sync := false;
  link_before := false;
  req_before := false;

  core_ticks := 0;
  asked := false;
  undefine asked_write;
  undefine asked_data;
  executed := false;
  reset_since_ask := false;
  alive_meta_reset := true;
  alive_sync_reset := true;
end;

invariant "a request is asked only while the ring waits for it or was reset"
  asked -> (ring_state = RING_WAIT | reset_since_ask);

liveness "every request is answered"
  ring_state != RING_WAIT;

liveness "the link comes up"
  link_up & core_state = CORE_LINKED;
