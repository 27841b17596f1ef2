-- Slot table pipeline of the context store, cycle by cycle

const
  LANES: 2;
  SLOTS: 2;
  STREAMS: 4;

type
  Lane: 0..LANES-1;
  Slot: 0..SLOTS-1;
  Stream: scalarset(STREAMS);
  WriteIndex: 0..2;

  Place: enum { NONE, IN_LANE, MOVING, IN_SLOT, SPILLING, IN_MEMORY, FILLING };

  Entry: record
    place: Place;
    lane: Lane;
    slot: Slot;
    checkpointed: boolean;
    marked: boolean;
  end;

  SlotState: enum { FREE, IDLE, BUSY };
  Job: enum { READING, SWAPPING, WRITING, SPILL_OUT, FILL_IN, HELD_FOR_MOVE };

  SlotEntry: record
    state: SlotState;
    job: Job;
    owner: Stream;
  end;

  Tables: record
    dir: array [Stream] of Entry;
    slots: array [Slot] of SlotEntry;
    newest: Slot;
  end;

  OpKind: enum { NO_OP, START, REOPEN, MARK, SPILL_CONFIRMED, FILL_DONE, TRANSFER_DONE, MOVE_END };
  Choice: enum { NO_CHOICE, FREE_SLOT, VICTIM_SLOT };

  DirectoryWrite: record
    valid: boolean;
    stream: Stream;
    entry: Entry;
  end;

  SlotWrite: record
    valid: boolean;
    slot: Slot;
    entry: SlotEntry;
  end;

  -- An operation and the whole entries it will write back. Everything below
  -- kind, lane, stream, old and slot is decided in stage R.
  Op: record
    kind: OpKind;
    lane: Lane;
    stream: Stream;
    has_old: boolean;
    old: Stream;
    slot: Slot;
    wait: boolean;
    checkpoint: boolean;
    fill: boolean;
    restore: boolean;
    choice: Choice;
    victim: Stream;
    reset_seen: boolean;
    dir_write: array [WriteIndex] of DirectoryWrite;
    slot_write: SlotWrite;
    newest_write: boolean;
  end;

  Stage: enum { STAGE_R, STAGE_M, STAGE_W };

  Step: enum { CHANGE_IDLE, START_WAITING, OP_IN_PIPE, SPILL_RUNNING, FILL_RUNNING, TRANSFER_RUNNING };

  Change: record
    step: Step;
    lane: Lane;
    stream: Stream;
    has_old: boolean;
    old: Stream;
    checkpoint: boolean;
    fill: boolean;
    restore: boolean;
    slot: Slot;
  end;

  MoveState: enum { NOT_MOVING, CHECKPOINT_PENDING, TOKEN_PENDING, MOVE_END_IN_PIPE };

var
  tables: Tables;
  pipe: array [Stage] of Op;
  change: Change;
  holds: array [Lane] of boolean;
  held: array [Lane] of Stream;
  moving: array [Stream] of MoveState;
  reset_pending: array [Stream] of boolean;
  retry_ready: boolean;

-- Helpers

procedure clear_op(var op: Op);
begin
  undefine op;
  op.kind := NO_OP;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.place := NONE;
  e.marked := false;
end;

procedure clear_slot(var e: SlotEntry);
begin
  undefine e;
  e.state := FREE;
end;

procedure clear_change();
begin
  undefine change;
  change.step := CHANGE_IDLE;
end;

function new_op(kind: OpKind): Op;
var op: Op;
begin
  undefine op;
  op.kind := kind;
  op.wait := false;
  for x: WriteIndex do
    op.dir_write[x].valid := false;
  end;
  op.slot_write.valid := false;
  op.newest_write := false;
  return op;
end;

function held_by_lane(s: Stream): boolean;
begin
  return exists i: Lane do holds[i] & held[i] = s end;
end;

function in_pipe(kind: OpKind; s: Stream): boolean;
begin
  return exists g: Stage do pipe[g].kind = kind & pipe[g].stream = s end;
end;

procedure write_entry(var op: Op; x: WriteIndex; s: Stream; e: Entry);
begin
  op.dir_write[x].valid := true;
  op.dir_write[x].stream := s;
  op.dir_write[x].entry := e;
end;

procedure write_slot(var op: Op; k: Slot; e: SlotEntry);
begin
  op.slot_write.valid := true;
  op.slot_write.slot := k;
  op.slot_write.entry := e;
end;

-- Write-back

procedure apply(op: Op; var t: Tables);
begin
  if op.kind != NO_OP then
    for x: WriteIndex do
      if op.dir_write[x].valid then
        t.dir[op.dir_write[x].stream] := op.dir_write[x].entry;
      end;
    end;
    if op.slot_write.valid then
      t.slots[op.slot_write.slot] := op.slot_write.entry;
    end;
    if op.newest_write then
      t.newest := op.slot;
    end;
  end;
end;

-- Slot choice: a free slot, else the idle slot written longest ago. A busy
-- slot is never taken.
procedure choose_slot(var op: Op; t: Tables);
var found: boolean;
begin
  found := false;
  for k: Slot do
    if !found & t.slots[k].state = FREE then
      op.choice := FREE_SLOT;
      op.slot := k;
      found := true;
    end;
  end;
  if !found then
    for k: Slot do
      if t.slots[k].state = IDLE & (!found | isundefined(t.newest) | k != t.newest) then
        op.choice := VICTIM_SLOT;
        op.slot := k;
        op.victim := t.slots[k].owner;
        found := true;
      end;
    end;
  end;
  if !found then
    op.wait := true;
  end;
end;

-- Stage R

procedure decide_start(var op: Op; t: Tables);
var found: Place;
var e: Entry;
var k: SlotEntry;
begin
  found := t.dir[op.stream].place;
  if found = MOVING | found = SPILLING | found = FILLING | found = IN_LANE then
    op.wait := true;
    return;
  end;
  op.checkpoint := op.has_old & !t.dir[op.old].marked;
  op.restore := found = IN_SLOT | found = IN_MEMORY;
  op.fill := found = IN_MEMORY;
  op.choice := NO_CHOICE;
  if op.fill | (op.checkpoint & found != IN_SLOT) then
    choose_slot(op, t);
    if op.wait then
      undefine op.checkpoint;
      undefine op.restore;
      undefine op.fill;
      undefine op.choice;
      undefine op.slot;
      return;
    end;
  end;

  -- old stream starts its move
  if op.has_old then
    e := t.dir[op.old];
    e.place := MOVING;
    e.lane := op.lane;
    undefine e.slot;
    e.checkpointed := op.checkpoint;
    e.marked := false;
    write_entry(op, 0, op.old, e);
  end;

  -- new stream
  if op.fill then
    if op.choice = FREE_SLOT then
      e := t.dir[op.stream];
      e.place := FILLING;
      e.slot := op.slot;
      write_entry(op, 1, op.stream, e);
    end;
  else
    clear_entry(e);
    e.place := IN_LANE;
    e.lane := op.lane;
    write_entry(op, 1, op.stream, e);
  end;

  -- slot
  if found = IN_SLOT then
    op.slot := t.dir[op.stream].slot;
    k.state := BUSY;
    k.job := op.checkpoint ? SWAPPING : READING;
    undefine k.owner;
    write_slot(op, op.slot, k);
  elsif op.choice = VICTIM_SLOT then
    e := t.dir[op.victim];
    e.place := SPILLING;
    write_entry(op, 2, op.victim, e);
    k.state := BUSY;
    k.job := SPILL_OUT;
    k.owner := op.victim;
    write_slot(op, op.slot, k);
  elsif op.choice = FREE_SLOT then
    k.state := BUSY;
    if op.fill then
      k.job := FILL_IN;
      k.owner := op.stream;
    else
      k.job := WRITING;
      undefine k.owner;
    end;
    write_slot(op, op.slot, k);
  end;
end;

procedure decide(var op: Op; t: Tables);
var e: Entry;
var k: SlotEntry;
begin
  switch op.kind
  case START:
    decide_start(op, t);

  case REOPEN:
    e := t.dir[op.stream];
    op.restore := !e.marked;
    e.marked := false;
    write_entry(op, 0, op.stream, e);

  case MARK:
    e := t.dir[op.stream];
    switch e.place
    case NONE:
    case IN_LANE, MOVING:
      e.marked := true;
      write_entry(op, 0, op.stream, e);
    case IN_SLOT:
      op.slot := e.slot;
      clear_slot(k);
      write_slot(op, op.slot, k);
      clear_entry(e);
      write_entry(op, 0, op.stream, e);
    case IN_MEMORY:
      clear_entry(e);
      write_entry(op, 0, op.stream, e);
    else
      error "STREAM_RESET of a stream in transfer";
    end;

  case SPILL_CONFIRMED:
    op.victim := t.slots[op.slot].owner;
    e := t.dir[op.victim];
    e.place := IN_MEMORY;
    undefine e.slot;
    write_entry(op, 0, op.victim, e);
    k := t.slots[op.slot];
    if op.fill then
      k.job := FILL_IN;
      k.owner := op.stream;
      e := t.dir[op.stream];
      e.place := FILLING;
      e.slot := op.slot;
      write_entry(op, 1, op.stream, e);
    else
      k.job := WRITING;
      undefine k.owner;
    end;
    write_slot(op, op.slot, k);

  case FILL_DONE:
    clear_entry(e);
    e.place := IN_LANE;
    e.lane := op.lane;
    write_entry(op, 0, op.stream, e);
    k := t.slots[op.slot];
    k.job := op.checkpoint ? SWAPPING : READING;
    undefine k.owner;
    write_slot(op, op.slot, k);
    op.newest_write := true;

  case TRANSFER_DONE:
    if op.checkpoint then
      e := t.dir[op.old];
      e.slot := op.slot;
      write_entry(op, 0, op.old, e);
      k.state := BUSY;
      k.job := HELD_FOR_MOVE;
      k.owner := op.old;
      write_slot(op, op.slot, k);
      op.newest_write := true;
    else
      clear_slot(k);
      write_slot(op, op.slot, k);
    end;

  case MOVE_END:
    e := t.dir[op.stream];
    if e.place != MOVING then
      error "move end of a stream that is not moving";
    end;
    if e.checkpointed then
      op.slot := e.slot;
    end;
    if e.checkpointed & !e.marked then
      k.state := IDLE;
      undefine k.job;
      k.owner := op.stream;
      write_slot(op, op.slot, k);
      undefine e.lane;
      undefine e.checkpointed;
      e.place := IN_SLOT;
    else
      if e.checkpointed then
        clear_slot(k);
        write_slot(op, op.slot, k);
      end;
      clear_entry(e);
    end;
    write_entry(op, 0, op.stream, e);
  else
  end;
end;

-- Stage W checks, against the tables as they are when the write lands

procedure check_write(op: Op);
begin
  if op.kind = START & !op.wait & op.choice != NO_CHOICE then
    assert tables.slots[op.slot].state != BUSY "busy slot chosen";
    if op.choice = FREE_SLOT then
      assert tables.slots[op.slot].state = FREE "slot chosen twice";
    else
      assert tables.slots[op.slot].state = IDLE & tables.slots[op.slot].owner = op.victim
        "slot chosen twice";
    end;
  end;
  if op.kind = START & !op.wait & op.reset_seen then
    assert !op.restore "stream restored after STREAM_RESET";
  end;
  if op.kind = REOPEN & op.reset_seen then
    assert !op.restore "stream kept its history after STREAM_RESET";
  end;
end;

-- Results back to the change and the moves

procedure retire(op: Op);
begin
  switch op.kind
  case START:
    if op.wait then
      change.step := START_WAITING;
      retry_ready := false;
      return;
    end;
    holds[op.lane] := true;
    held[op.lane] := op.stream;
    change.checkpoint := op.checkpoint;
    change.fill := op.fill;
    change.restore := op.restore;
    if op.has_old then
      moving[op.old] := op.checkpoint ? CHECKPOINT_PENDING : TOKEN_PENDING;
    end;
    if op.choice = VICTIM_SLOT then
      change.slot := op.slot;
      change.step := SPILL_RUNNING;
    elsif op.fill then
      change.slot := op.slot;
      change.step := FILL_RUNNING;
    elsif op.checkpoint | op.restore then
      change.slot := op.slot;
      change.step := TRANSFER_RUNNING;
    else
      clear_change();
    end;

  case SPILL_CONFIRMED:
    change.step := change.fill ? FILL_RUNNING : TRANSFER_RUNNING;

  case FILL_DONE:
    change.step := TRANSFER_RUNNING;

  case TRANSFER_DONE:
    clear_change();

  case MOVE_END:
    moving[op.stream] := NOT_MOVING;
  else
  end;
end;

-- One clock: stage W writes, the stages advance, and a new operation enters
-- stage R. Stage R reads the tables as written so far with the operations
-- still in stages M and W applied on top, which is the bypass.
procedure clock(entering: Op);
var view: Tables;
var op: Op;
begin
  check_write(pipe[STAGE_W]);
  apply(pipe[STAGE_W], tables);
  if change.step = START_WAITING & pipe[STAGE_W].kind != NO_OP then
    retry_ready := true;
  end;
  retire(pipe[STAGE_W]);
  pipe[STAGE_W] := pipe[STAGE_M];
  pipe[STAGE_M] := pipe[STAGE_R];

  view := tables;
  apply(pipe[STAGE_W], view);
  apply(pipe[STAGE_M], view);
  op := entering;
  decide(op, view);
  pipe[STAGE_R] := op;
end;

function nothing(): Op;
var op: Op;
begin
  undefine op;
  op.kind := NO_OP;
  return op;
end;

function port_free(): boolean;
begin
  return change.step = CHANGE_IDLE;
end;

-- Start

startstate "reset"
  for s: Stream do
    clear_entry(tables.dir[s]);
    moving[s] := NOT_MOVING;
    reset_pending[s] := false;
  end;
  for k: Slot do
    clear_slot(tables.slots[k]);
  end;
  undefine tables.newest;
  for g: Stage do
    clear_op(pipe[g]);
  end;
  clear_change();
  undefine retry_ready;
  for i: Lane do
    holds[i] := false;
    undefine held[i];
  end;
end;

-- Clock with no new operation

rule "idle cycle"
  exists g: Stage do pipe[g].kind != NO_OP end
==>
begin
  clock(nothing());
end;

-- Port: segment start that needs a lane change. Only one change is in
-- progress because the waiting beat holds the port.

ruleset s: Stream; i: Lane do
  rule "segment start enters"
    port_free() & !held_by_lane(s)
  ==>
  var op: Op;
  begin
    op := new_op(START);
    op.stream := s;
    op.lane := i;
    op.has_old := holds[i];
    if holds[i] then
      op.old := held[i];
    end;
    op.reset_seen := reset_pending[s];
    reset_pending[s] := false;
    change.step := OP_IN_PIPE;
    change.lane := i;
    change.stream := s;
    change.has_old := op.has_old;
    if op.has_old then
      change.old := op.old;
    end;
    clock(op);
  end;
end;

-- A waiting start enters again once a write has landed. Entering it every
-- cycle would read the same tables, and the loop would hide a deadlock.
rule "segment start enters again"
  change.step = START_WAITING & retry_ready
==>
var op: Op;
begin
  op := new_op(START);
  op.stream := change.stream;
  op.lane := change.lane;
  op.has_old := change.has_old;
  if change.has_old then
    op.old := change.old;
  end;
  op.reset_seen := false;
  undefine retry_ready;
  change.step := OP_IN_PIPE;
  clock(op);
end;

-- Port: segment start in the lane that still holds the stream

ruleset i: Lane do
  rule "reopen enters"
    port_free() & holds[i]
  ==>
  var op: Op;
  begin
    op := new_op(REOPEN);
    op.stream := held[i];
    op.lane := i;
    op.reset_seen := reset_pending[held[i]];
    reset_pending[held[i]] := false;
    clock(op);
  end;
end;

-- Port: STREAM_RESET write

ruleset s: Stream do
  rule "STREAM_RESET enters"
    port_free()
  ==>
  var op: Op;
  begin
    op := new_op(MARK);
    op.stream := s;
    reset_pending[s] := true;
    clock(op);
  end;
end;

-- Change steps, each one after the previous result. A spill is confirmed by
-- the first beat of the answer to the fill or sync that follows it.

rule "spill confirmed enters"
  change.step = SPILL_RUNNING
==>
var op: Op;
begin
  op := new_op(SPILL_CONFIRMED);
  op.stream := change.stream;
  op.slot := change.slot;
  op.fill := change.fill;
  change.step := OP_IN_PIPE;
  clock(op);
end;

rule "fill done enters"
  change.step = FILL_RUNNING
==>
var op: Op;
begin
  op := new_op(FILL_DONE);
  op.stream := change.stream;
  op.lane := change.lane;
  op.slot := change.slot;
  op.checkpoint := change.checkpoint;
  change.step := OP_IN_PIPE;
  clock(op);
end;

rule "transfer done enters"
  change.step = TRANSFER_RUNNING
==>
var op: Op;
begin
  op := new_op(TRANSFER_DONE);
  op.stream := change.stream;
  op.slot := change.slot;
  op.checkpoint := change.checkpoint;
  op.has_old := change.has_old;
  if change.has_old then
    op.old := change.old;
    if change.checkpoint then
      moving[change.old] := TOKEN_PENDING;
    end;
  end;
  change.step := OP_IN_PIPE;
  clock(op);
end;

-- Move ends once the checkpoint is written and the end token has left

ruleset s: Stream do
  rule "move end enters"
    moving[s] = TOKEN_PENDING
  ==>
  var op: Op;
  begin
    op := new_op(MOVE_END);
    op.stream := s;
    moving[s] := MOVE_END_IN_PIPE;
    clock(op);
  end;
end;

-- Table consistency

invariant "stored stream owns its slot"
  forall s: Stream do
    (tables.dir[s].place = IN_SLOT ->
       (tables.slots[tables.dir[s].slot].state = IDLE & tables.slots[tables.dir[s].slot].owner = s))
    & (tables.dir[s].place = SPILLING ->
       (tables.slots[tables.dir[s].slot].state = BUSY & tables.slots[tables.dir[s].slot].job = SPILL_OUT
        & tables.slots[tables.dir[s].slot].owner = s))
    & (tables.dir[s].place = FILLING ->
       (tables.slots[tables.dir[s].slot].state = BUSY & tables.slots[tables.dir[s].slot].job = FILL_IN
        & tables.slots[tables.dir[s].slot].owner = s))
    & ((tables.dir[s].place = MOVING & !isundefined(tables.dir[s].slot)) ->
       (tables.slots[tables.dir[s].slot].state = BUSY & tables.slots[tables.dir[s].slot].job = HELD_FOR_MOVE
        & tables.slots[tables.dir[s].slot].owner = s))
  end;

invariant "slot owner points back"
  forall k: Slot do
    (tables.slots[k].state = IDLE ->
       (tables.dir[tables.slots[k].owner].place = IN_SLOT & tables.dir[tables.slots[k].owner].slot = k))
    & ((tables.slots[k].state = BUSY & tables.slots[k].job = HELD_FOR_MOVE) ->
       (tables.dir[tables.slots[k].owner].place = MOVING & tables.dir[tables.slots[k].owner].slot = k))
    & ((tables.slots[k].state = BUSY & tables.slots[k].job = SPILL_OUT) ->
       (tables.dir[tables.slots[k].owner].place = SPILLING & tables.dir[tables.slots[k].owner].slot = k))
  end;

invariant "stream in a lane is held there"
  forall s: Stream do
    tables.dir[s].place = IN_LANE ->
      (holds[tables.dir[s].lane] & held[tables.dir[s].lane] = s)
  end;

invariant "busy slot belongs to the change or a move"
  forall k: Slot do
    (tables.slots[k].state = BUSY & tables.slots[k].job != HELD_FOR_MOVE) ->
      (change.step != CHANGE_IDLE & change.step != START_WAITING)
  end;

invariant "STREAM_RESET discards the context"
  forall s: Stream do
    (reset_pending[s] & !in_pipe(MARK, s)) ->
      (tables.dir[s].place = NONE
       | ((tables.dir[s].place = IN_LANE | tables.dir[s].place = MOVING) & tables.dir[s].marked)
       | (tables.dir[s].place = MOVING & !tables.dir[s].checkpointed))
  end;
