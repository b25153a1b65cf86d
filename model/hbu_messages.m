-- ============================================================================
-- hbu_messages.m  Window exits, dispatch, credits, readback and clear
-- ============================================================================

-- Lines 0 and 2 share bank 0 and line 1 has bank 1 to itself. A window delta
-- of FULL stands for the 192 threshold and a fold past it for a carry past
-- 255. FULL is 1 to keep the run short, so every second atomic of a line
-- takes the carry exit. The counters are not held. The model keeps, per line,
-- the sum accepted but not yet applied, wrapping at MODULUS so that a lost or
-- repeated delta shows, and a readback keeps the part of that sum it must see.
-- A credit comes home in the step in which its entry leaves the bank queue.
const
  LINES   : 3;
  BANKS   : 2;
  EXITS   : 3;
  DEPTH   : 2;
  FULL    : 1;
  MODULUS : 3;

type
  line_t    : 0 .. LINES - 1;
  bank_t    : 0 .. BANKS - 1;
  exit_t    : 0 .. EXITS - 1;
  exits_t   : 0 .. EXITS;
  slot_t    : 0 .. DEPTH - 1;
  fill_t    : 0 .. DEPTH;
  delta_t   : 0 .. FULL;
  count_t   : 0 .. MODULUS - 1;
  op_t      : enum { UPDATE, READ, READ_CLEAR };
  command_t : enum { NO_COMMAND, FLUSH_DRAIN, CLEAR_DRAIN, CLEAR_BANKS };

  transfer_t : record
    op    : op_t;
    line  : line_t;
    delta : delta_t;
  end;

  item_t : record
    valid  : boolean;
    marker : boolean;
    line   : line_t;
    erase  : boolean;
  end;

  beat_t : record
    valid : boolean;
    line  : line_t;
  end;

var
  -- ingress and window
  stage      : item_t;
  window     : array [line_t] of delta_t;

  -- exit buffer and credits
  exits      : array [exit_t] of transfer_t;
  exit_fill  : exits_t;
  credits    : array [bank_t] of fill_t;

  -- banks
  queue      : array [bank_t] of array [slot_t] of transfer_t;
  queue_fill : array [bank_t] of fill_t;
  clearing   : array [bank_t] of boolean;

  -- readback and commands
  rb_busy    : boolean;
  rb_line    : line_t;
  rb_erase   : boolean;
  rdb        : beat_t;
  command    : command_t;

  -- reference
  pending    : array [line_t] of count_t;
  rb_gap     : count_t;
  closed     : boolean;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function bank_of(line : line_t) : bank_t;
begin
  return line % BANKS;
end;

procedure push_exit(op : op_t; line : line_t; delta : delta_t);
begin
  if exit_fill = EXITS then
    error "window exit into a full exit buffer";
  endif;
  exits[exit_fill].op := op;
  exits[exit_fill].line := line;
  if op = UPDATE then
    exits[exit_fill].delta := delta;
  else
    undefine exits[exit_fill].delta;
  endif;
  exit_fill := exit_fill + 1;
end;

procedure drop_exit(slot : exit_t);
begin
  for i : exit_t do
    if i >= slot & i + 1 < exit_fill then
      exits[i] := exits[i + 1];
    endif;
  endfor;
  exit_fill := exit_fill - 1;
  undefine exits[exit_fill];
end;

-- Both lanes and the spine register have the same latency for every bank,
-- so a lane transfer is taken into the bank queue in the dispatch step.
procedure deliver(transfer : transfer_t);
var
  bank : bank_t;
begin
  bank := bank_of(transfer.line);
  if credits[bank] = 0 then
    error "transfer sent without a credit";
  endif;
  credits[bank] := credits[bank] - 1;
  if queue_fill[bank] = DEPTH then
    error "transfer arrived at a full bank queue";
  endif;
  if clearing[bank] then
    error "transfer arrived during a bank clear";
  endif;
  queue[bank][queue_fill[bank]] := transfer;
  queue_fill[bank] := queue_fill[bank] + 1;
end;

function exit_eligible(slot : exit_t; taken : boolean; taken_bank : bank_t) : boolean;
var
  bank : bank_t;
begin
  if slot >= exit_fill then
    return false;
  endif;
  bank := bank_of(exits[slot].line);
  if credits[bank] = 0 then
    return false;
  endif;
  if taken & bank = taken_bank then
    return false;
  endif;
  for i : exit_t do
    if i < slot & exits[i].line = exits[slot].line then
      return false;
    endif;
  endfor;
  return true;
end;

function exits_needed() : 0 .. 2;
begin
  if stage.marker then
    return (window[stage.line] > 0 ? 2 : 1);
  endif;
  return (window[stage.line] = FULL ? 1 : 0);
end;

function window_stall(needed : 0 .. 2) : boolean;
begin
  return needed > EXITS - exit_fill;
end;

function reads_in_flight() : 0 .. 8;
var
  count : 0 .. 8;
begin
  count := 0;
  if stage.valid then
    if stage.marker then
      count := count + 1;
    endif;
  endif;
  for i : exit_t do
    if i < exit_fill then
      if exits[i].op != UPDATE then
        count := count + 1;
      endif;
    endif;
  endfor;
  for b : bank_t do
    for s : slot_t do
      if s < queue_fill[b] then
        if queue[b][s].op != UPDATE then
          count := count + 1;
        endif;
      endif;
    endfor;
  endfor;
  if rdb.valid then
    count := count + 1;
  endif;
  return count;
end;

function window_empty() : boolean;
begin
  return forall l : line_t do window[l] = 0 endforall;
end;

function drained() : boolean;
begin
  return !stage.valid & window_empty() & exit_fill = 0
       & (forall b : bank_t do
            queue_fill[b] = 0 & !clearing[b]
          endforall)
       & !rb_busy & !rdb.valid;
end;

procedure idle_item();
begin
  stage.valid := false;
  undefine stage.marker;
  undefine stage.line;
  undefine stage.erase;
end;

-- ============================================================================
-- Start after reset and the array clear
-- ============================================================================

startstate "reset"
begin
  idle_item();
  for l : line_t do
    window[l] := 0;
    pending[l] := 0;
  endfor;
  undefine exits;
  exit_fill := 0;
  undefine queue;
  for b : bank_t do
    credits[b] := DEPTH;
    queue_fill[b] := 0;
    clearing[b] := false;
  endfor;
  rb_busy := false;
  undefine rb_line;
  undefine rb_erase;
  undefine rb_gap;
  rdb.valid := false;
  undefine rdb.line;
  command := NO_COMMAND;
  closed := false;
end;

-- ============================================================================
-- Ingress
-- ============================================================================

ruleset line : line_t do
  rule "accept atomic"
    !closed & command = NO_COMMAND & !stage.valid
  ==>
  begin
    stage.valid := true;
    stage.marker := false;
    stage.line := line;
    undefine stage.erase;
    pending[line] := (pending[line] + 1) % MODULUS;
  end;
end;

ruleset line : line_t; erase : boolean do
  rule "accept readback"
    !closed & command = NO_COMMAND & !stage.valid & !rb_busy
  ==>
  begin
    stage.valid := true;
    stage.marker := true;
    stage.line := line;
    stage.erase := erase;
    rb_busy := true;
    rb_line := line;
    rb_erase := erase;
    rb_gap := pending[line];
    if erase then
      pending[line] := 0;
    endif;
  end;
end;

-- ============================================================================
-- Window
-- ============================================================================

rule "fold atomic"
  stage.valid & !stage.marker & !window_stall(exits_needed())
==>
begin
  if window[stage.line] = FULL then
    push_exit(UPDATE, stage.line, FULL);
    window[stage.line] := 1;
  else
    window[stage.line] := window[stage.line] + 1;
  endif;
  idle_item();
end;

rule "readback marker"
  stage.valid & stage.marker & !window_stall(exits_needed())
==>
begin
  if window[stage.line] > 0 then
    push_exit(UPDATE, stage.line, window[stage.line]);
    window[stage.line] := 0;
  endif;
  push_exit((stage.erase ? READ_CLEAR : READ), stage.line, 0);
  idle_item();
end;

-- age limit, near saturation, slot taken for a new line, FLUSH or CLEAR
ruleset line : line_t do
  rule "entry leaves"
    window[line] > 0 & !window_stall(1)
  ==>
  begin
    push_exit(UPDATE, line, window[line]);
    window[line] := 0;
  end;
end;

-- ============================================================================
-- Dispatch: one cycle of both lanes
-- ============================================================================

rule "dispatch"
  exists i : exit_t do exit_eligible(i, false, 0) endexists
==>
var
  first      : exits_t;
  second     : exits_t;
  first_bank : bank_t;
  bank       : bank_t;
begin
  -- two oldest for different banks with credits
  first := EXITS;
  second := EXITS;
  for i : exit_t do
    if first = EXITS & exit_eligible(i, false, 0) then
      first := i;
    endif;
  endfor;
  first_bank := bank_of(exits[first].line);
  for i : exit_t do
    if second = EXITS & i > first & exit_eligible(i, true, first_bank) then
      second := i;
    endif;
  endfor;

  -- lane 1 first, so that the index of the older entry stays valid
  if second != EXITS then
    bank := bank_of(exits[second].line);
    if bank = first_bank then
      error "two transfers to one bank in one cycle";
    endif;
    deliver(exits[second]);
    drop_exit(second);
  endif;
  deliver(exits[first]);
  drop_exit(first);
end;

-- ============================================================================
-- Banks
-- ============================================================================

-- The lock and port schedule are in the bank pipeline model. Here any entry
-- with no older entry of its line may go next.
ruleset bank : bank_t; slot : slot_t do
  rule "bank update"
    slot < queue_fill[bank]
    & !(exists s : slot_t do
          s < slot & queue[bank][s].line = queue[bank][slot].line
        endexists)
  ==>
  var
    entry : transfer_t;
  begin
    entry := queue[bank][slot];
    switch entry.op
      case UPDATE:
        -- An update applied while a readback of its line waits must be one
        -- that the readback returns. Ahead of a READ_CLEAR it is cleared too.
        if rb_busy & !rdb.valid & entry.line = rb_line then
          rb_gap := (rb_gap + MODULUS - entry.delta) % MODULUS;
          if !rb_erase then
            pending[entry.line] := (pending[entry.line] + MODULUS - entry.delta) % MODULUS;
          endif;
        else
          pending[entry.line] := (pending[entry.line] + MODULUS - entry.delta) % MODULUS;
        endif;
      case READ, READ_CLEAR:
        if rdb.valid then
          error "readback beats overlap";
        endif;
        assert rb_gap = 0 "readback misses an earlier atomic or sees a later one";
        rdb.valid := true;
        rdb.line := entry.line;
    endswitch;
    for s : slot_t do
      if s >= slot & s + 1 < queue_fill[bank] then
        queue[bank][s] := queue[bank][s + 1];
      endif;
    endfor;
    queue_fill[bank] := queue_fill[bank] - 1;
    undefine queue[bank][queue_fill[bank]];
    if credits[bank] = DEPTH then
      error "credit returned with every credit at home";
    endif;
    credits[bank] := credits[bank] + 1;
  end;
end;

ruleset bank : bank_t do
  rule "bank clear"
    clearing[bank]
  ==>
  begin
    for l : line_t do
      if bank_of(l) = bank then
        pending[l] := 0;
      endif;
    endfor;
    clearing[bank] := false;
  end;
end;

-- ============================================================================
-- Readback response
-- ============================================================================

rule "readback beats"
  rdb.valid
==>
begin
  if !rb_busy then
    error "readback data with no readback outstanding";
  endif;
  if rdb.line != rb_line then
    error "readback data for another line";
  endif;
  rdb.valid := false;
  undefine rdb.line;
  rb_busy := false;
  undefine rb_line;
  undefine rb_erase;
  undefine rb_gap;
end;

-- ============================================================================
-- Commands
-- ============================================================================

rule "sample FLUSH"
  !closed & command = NO_COMMAND
==>
begin
  command := FLUSH_DRAIN;
end;

rule "sample CLEAR"
  !closed & command = NO_COMMAND
==>
begin
  command := CLEAR_DRAIN;
end;

rule "drained"
  (command = FLUSH_DRAIN | command = CLEAR_DRAIN) & drained()
==>
begin
  if command = FLUSH_DRAIN then
    command := NO_COMMAND;
  else
    for b : bank_t do
      if queue_fill[b] != 0 then
        error "clr_start while a bank is busy";
      endif;
      clearing[b] := true;
    endfor;
    command := CLEAR_BANKS;
  endif;
end;

rule "clear done"
  command = CLEAR_BANKS & (forall b : bank_t do !clearing[b] endforall)
==>
begin
  command := NO_COMMAND;
  closed := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits conserved"
  forall b : bank_t do
    credits[b] + queue_fill[b] = DEPTH
  endforall;

invariant "one readback in flight"
  rb_busy ? reads_in_flight() = 1 : reads_in_flight() = 0;

invariant "no delta lost or counted twice"
  (drained() & command = NO_COMMAND)
  ->
  forall l : line_t do
    pending[l] = 0
  endforall;

-- Deadlock check: once the ports stop offering work, every state must reach
-- the drained state. Only the internal steps can fire then, and none of them
-- moves work backwards, so a state without an enabled step is a deadlock.
rule "ports stop"
  !closed & !drained()
==>
begin
  closed := true;
end;

rule "ports resume"
  closed & drained() & command = NO_COMMAND
==>
begin
  closed := false;
end;
