-- ============================================================================
-- hbu_bank_pipe.m  Bank queue, lock and port schedule by cycle
-- ============================================================================

-- One counter stands for the 32 of a line, and the count wraps instead of
-- saturating, so that a lost or repeated delta is never hidden by saturation.
-- Every rule fires one core_clk edge. The top side is reduced to its credit
-- counter, its lane register and its part of the clear handshake.
const
  LINES      : 2;
  DEPTH      : 4;
  MODULUS    : 4;
  DELTAS     : 2;
  HEAD_LIMIT : 4;

  -- outer pairs carry one more register on the spine
  SPINE_REGISTER : true;

type
  line_t      : 0 .. LINES - 1;
  slot_t      : 0 .. DEPTH - 1;
  fill_t      : 0 .. DEPTH;
  count_t     : 0 .. MODULUS - 1;
  delta_t     : 1 .. DELTAS;
  beats_t     : 0 .. 3;
  wait_t      : 0 .. HEAD_LIMIT;
  op_t        : enum { UPDATE, READ, READ_CLEAR };
  handshake_t : enum { CLEAR_IDLE, CLEAR_SENT, CLEAR_WAIT };

  transfer_t : record
    valid : boolean;
    op    : op_t;
    line  : line_t;
    delta : delta_t;
  end;

  entry_t : record
    op     : op_t;
    line   : line_t;
    delta  : delta_t;
    issued : boolean;
  end;

  stage_t : record
    valid : boolean;
    slot  : slot_t;
    data  : count_t;
  end;

var
  -- top side
  lane          : transfer_t;
  spine         : transfer_t;
  credits       : fill_t;
  read_open     : boolean;
  top_clear     : handshake_t;
  clr_start     : boolean;

  -- bank outputs
  crd_return    : boolean;
  clr_busy      : boolean;
  bank_idle     : boolean;

  -- queue and lock
  queue         : array [slot_t] of entry_t;
  fill          : fill_t;
  lock          : array [line_t] of boolean;

  -- pipeline
  read_stage    : stage_t;
  write_stage   : stage_t;
  read_register : count_t;
  beats         : beats_t;
  clearing      : boolean;
  clear_line    : line_t;
  sram          : array [line_t] of count_t;

  -- reference
  arrived       : array [line_t] of count_t;
  read_expect   : count_t;
  head_wait     : wait_t;

-- ============================================================================
-- Issue select
-- ============================================================================

function stage_op(stage : stage_t) : op_t;
begin
  return queue[stage.slot].op;
end;

function stage_line(stage : stage_t) : line_t;
begin
  return queue[stage.slot].line;
end;

-- A READ or READ_CLEAR holds issue for three cycles, so that its read
-- register is not reloaded before the last of its four beats has left.
function read_hold() : boolean;
begin
  if read_stage.valid then
    if stage_op(read_stage) != UPDATE then
      return true;
    endif;
  endif;
  return beats = 3;
end;

function oldest_waiting() : fill_t;
begin
  for i : slot_t do
    if i < fill then
      if !queue[i].issued then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

-- Entries of one line share their lock bit, so oldest-first selection keeps
-- them in arrival order without a comparison between entries.
function select() : fill_t;
begin
  if write_stage.valid | clearing | read_hold() then
    return DEPTH;
  endif;
  for i : slot_t do
    if i < fill then
      if !queue[i].issued & !lock[queue[i].line] then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

procedure idle_transfer(var transfer : transfer_t);
begin
  transfer.valid := false;
  undefine transfer.op;
  undefine transfer.line;
  undefine transfer.delta;
end;

procedure idle_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.data;
end;

-- ============================================================================
-- One core_clk edge
-- ============================================================================

procedure cycle(send : transfer_t; start : boolean);
var
  pick      : fill_t;
  head      : fill_t;
  port_uses : 0 .. 3;
  fetched   : count_t;
  idle_now  : boolean;
  returned  : boolean;
  busy_seen : boolean;
  arrival   : transfer_t;
  retired   : stage_t;
  next_read : stage_t;
  next_write: stage_t;
begin
  if SPINE_REGISTER then
    arrival := spine;
  else
    arrival := lane;
  endif;
  pick := select();
  head := oldest_waiting();
  idle_now := fill = 0 & beats = 0 & !clearing & !arrival.valid;
  returned := crd_return;
  busy_seen := clr_busy;
  retired := write_stage;

  -- port schedule
  port_uses := 0;
  if write_stage.valid then
    port_uses := port_uses + 1;
  endif;
  if clearing then
    port_uses := port_uses + 1;
  endif;
  if pick != DEPTH then
    port_uses := port_uses + 1;
    fetched := sram[queue[pick].line];
  endif;
  assert port_uses <= 1 "single port used twice in one cycle";

  -- readback beats
  if beats > 0 then
    assert read_register = read_expect "read register changed under readback beats";
    beats := beats - 1;
    if beats = 0 then
      read_open := false;
    endif;
  endif;
  if write_stage.valid then
    if stage_op(write_stage) != UPDATE then
      assert beats = 0 "second readback while beats are leaving";
      assert read_register = read_expect "readback misses an earlier update or sees a later one";
      beats := 3;
    endif;
  endif;

  -- SRAM write and lock release, deltas still taken from the queue entry
  if write_stage.valid then
    switch stage_op(write_stage)
      case UPDATE:
        sram[stage_line(write_stage)] := (read_register + queue[write_stage.slot].delta) % MODULUS;
      case READ_CLEAR:
        sram[stage_line(write_stage)] := 0;
      case READ:
    endswitch;
    lock[stage_line(write_stage)] := false;
  endif;

  -- clear sequencer
  if clearing then
    sram[clear_line] := 0;
    if clear_line = LINES - 1 then
      clearing := false;
      undefine clear_line;
    else
      clear_line := clear_line + 1;
    endif;
  endif;

  -- read register
  if read_stage.valid then
    read_register := read_stage.data;
    next_write.valid := true;
    next_write.slot := read_stage.slot;
    undefine next_write.data;
  else
    idle_stage(next_write);
  endif;

  -- issue and SRAM read
  if pick != DEPTH then
    next_read.valid := true;
    next_read.slot := pick;
    next_read.data := fetched;
    queue[pick].issued := true;
    lock[queue[pick].line] := true;
  else
    idle_stage(next_read);
  endif;

  -- oldest waiting entry
  if head != DEPTH & pick != head then
    if head_wait = HEAD_LIMIT then
      error "oldest waiting entry held past its limit";
    endif;
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  endif;

  -- retire at the write edge
  if retired.valid then
    for i : slot_t do
      if i >= retired.slot & i + 1 < fill then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    fill := fill - 1;
    undefine queue[fill];
    if next_read.valid then
      if next_read.slot > retired.slot then
        next_read.slot := next_read.slot - 1;
      endif;
    endif;
    if next_write.valid then
      if next_write.slot > retired.slot then
        next_write.slot := next_write.slot - 1;
      endif;
    endif;
  endif;
  read_stage := next_read;
  write_stage := next_write;

  -- queue capture
  if SPINE_REGISTER then
    spine := lane;
  endif;
  if arrival.valid then
    if fill = DEPTH then
      error "transfer arrived at a full queue";
    endif;
    if clearing | clr_start then
      error "transfer arrived during a clear";
    endif;
    queue[fill].op := arrival.op;
    queue[fill].line := arrival.line;
    queue[fill].issued := false;
    if arrival.op = UPDATE then
      queue[fill].delta := arrival.delta;
    else
      undefine queue[fill].delta;
    endif;
    fill := fill + 1;
    switch arrival.op
      case UPDATE:
        arrived[arrival.line] := (arrived[arrival.line] + arrival.delta) % MODULUS;
      case READ:
        read_expect := arrived[arrival.line];
      case READ_CLEAR:
        read_expect := arrived[arrival.line];
        arrived[arrival.line] := 0;
    endswitch;
  endif;

  -- clear start
  if clr_start then
    if !idle_now then
      error "clr_start while the bank is busy";
    endif;
    clearing := true;
    clear_line := 0;
    for l : line_t do
      arrived[l] := 0;
    endfor;
  endif;

  -- bank output flops
  crd_return := retired.valid;
  bank_idle := idle_now;
  clr_busy := clearing;
  if !write_stage.valid & beats = 0 then
    undefine read_register;
  endif;

  -- top: credits
  if returned then
    if credits = DEPTH then
      error "credit returned with every credit at home";
    endif;
    credits := credits + 1;
  endif;

  -- top: clear handshake
  clr_start := false;
  switch top_clear
    case CLEAR_IDLE:
      if start then
        clr_start := true;
        top_clear := CLEAR_SENT;
      endif;
    case CLEAR_SENT:
      if busy_seen then
        top_clear := CLEAR_WAIT;
      endif;
    case CLEAR_WAIT:
      if !busy_seen then
        top_clear := CLEAR_IDLE;
      endif;
  endswitch;

  -- top: lane register
  if send.valid then
    credits := credits - 1;
    if send.op != UPDATE then
      read_open := true;
    endif;
  endif;
  lane := send;
end;

-- ============================================================================
-- Start after reset
-- ============================================================================

-- The bank clears its array after reset, so the SRAM starts unknown.
startstate "reset"
begin
  idle_transfer(lane);
  idle_transfer(spine);
  credits := DEPTH;
  read_open := false;
  top_clear := CLEAR_WAIT;
  clr_start := false;
  crd_return := false;
  clr_busy := true;
  bank_idle := false;
  undefine queue;
  fill := 0;
  for l : line_t do
    lock[l] := false;
    arrived[l] := 0;
  endfor;
  idle_stage(read_stage);
  idle_stage(write_stage);
  undefine read_register;
  beats := 0;
  clearing := true;
  clear_line := 0;
  undefine sram;
  undefine read_expect;
  head_wait := 0;
end;

-- ============================================================================
-- Inputs of one cycle
-- ============================================================================

function top_may_send() : boolean;
begin
  return credits > 0 & top_clear = CLEAR_IDLE & !clr_busy;
end;

ruleset line : line_t; delta : delta_t do
  rule "send UPDATE"
    top_may_send()
  ==>
  var
    transfer : transfer_t;
  begin
    transfer.valid := true;
    transfer.op := UPDATE;
    transfer.line := line;
    transfer.delta := delta;
    cycle(transfer, false);
  end;
end;

-- one readback is outstanding in the unit at a time
ruleset line : line_t; erase : boolean do
  rule "send READ"
    top_may_send() & !read_open
  ==>
  var
    transfer : transfer_t;
  begin
    transfer.valid := true;
    transfer.op := (erase ? READ_CLEAR : READ);
    transfer.line := line;
    undefine transfer.delta;
    cycle(transfer, false);
  end;
end;

rule "no send"
  true
==>
var
  transfer : transfer_t;
begin
  idle_transfer(transfer);
  cycle(transfer, false);
end;

rule "clear all lines"
  top_clear = CLEAR_IDLE & !clr_busy & credits = DEPTH & bank_idle
  & !read_open
==>
var
  transfer : transfer_t;
begin
  idle_transfer(transfer);
  cycle(transfer, true);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "lock held by exactly the line in flight"
  forall l : line_t do
    lock[l] = ((read_stage.valid & stage_line(read_stage) = l)
             | (write_stage.valid & stage_line(write_stage) = l))
  endforall;

invariant "one operation per line in flight"
  (read_stage.valid & write_stage.valid)
  -> stage_line(read_stage) != stage_line(write_stage);

invariant "issued entries are exactly those in flight"
  forall i : slot_t do
    i < fill
    -> (queue[i].issued = ((read_stage.valid & read_stage.slot = i)
                         | (write_stage.valid & write_stage.slot = i)))
  endforall;

invariant "credits conserved"
  credits + fill + (lane.valid ? 1 : 0) + (spine.valid ? 1 : 0)
  + (crd_return ? 1 : 0) = DEPTH;

invariant "no delta lost or counted twice"
  (fill = 0 & !lane.valid & !spine.valid & !clearing)
  ->
  forall l : line_t do
    sram[l] = arrived[l]
  endforall;

liveness "bank drains"
  fill = 0 & !lane.valid & !spine.valid & beats = 0 & !clearing & !clr_busy
  & top_clear = CLEAR_IDLE;
