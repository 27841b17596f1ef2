-- Stream directory and store slot protocol of the context store

const
  LANES: 2;
  SLOTS: 1;
  STREAMS: 3;
  WORDS: 2;
  DEPTH: 2;
  -- false gives the earlier rule, a spill confirmed once its last beat has
  -- left the spill port
  CONFIRM_BY_ANSWER: true;

type
  Lane: 0..LANES-1;
  Slot: 0..SLOTS-1;
  Stream: scalarset(STREAMS);
  Word: 0..WORDS-1;
  WordCount: 0..WORDS;
  BeatCount: 0..WORDS+1;
  FifoIndex: 0..DEPTH-1;
  FifoCount: 0..DEPTH;

  -- A window, slot or link word. Latest is cleared in every copy when the
  -- stream takes new bytes, so a stale or misplaced word shows on restore.
  Data: record
    good: boolean;
    stream: Stream;
    word: Word;
    latest: boolean;
  end;

  Place: enum { NONE, IN_LANE, MOVING, IN_SLOT, SPILLING, IN_MEMORY, FILLING };

  Entry: record
    place: Place;
    lane: Lane;
    slot: Slot;
    checkpointed: boolean;
    marked: boolean;
  end;

  SlotState: enum { FREE, IDLE, BUSY };
  Job: enum { READING, SWAPPING, WRITING, SPILL_OUT, RESERVED, FILL_IN, HELD_FOR_MOVE };

  SlotEntry: record
    state: SlotState;
    job: Job;
    owner: Stream;
    words: array [Word] of Data;
  end;

  LaneEntry: record
    holds: boolean;
    stream: Stream;
    open: boolean;
    window: array [Word] of Data;
    fifo: array [FifoIndex] of Stream;
    count: FifoCount;
    checkpointing: boolean;
    sent: WordCount;
    restoring: boolean;
    taken: WordCount;
  end;

  Phase: enum { WAIT_SLOT, SPILL_PHASE, FILL_PHASE, TRANSFER_PHASE };

  Change: record
    active: boolean;
    phase: Phase;
    lane: Lane;
    new: Stream;
    has_old: boolean;
    old: Stream;
    checkpoint: boolean;
    restore: boolean;
    fill: boolean;
    slot: Slot;
    victim: Stream;
    sent: BeatCount;
    header: boolean;
    received: WordCount;
    read: WordCount;
    written: WordCount;
  end;

  BeatKind: enum { DATA, LAST, MARK };

  PortBeat: record
    full: boolean;
    kind: BeatKind;
    stream: Stream;
  end;

  Bus: record
    full: boolean;
    data: Data;
  end;

  LinkKind: enum { EMPTY, SPILL_HEADER, FILL_HEADER, SYNC_HEADER, SPILL_DATA };

  SpillBeat: record
    kind: LinkKind;
    stream: Stream;
    data: Data;
  end;

  FillBeat: record
    full: boolean;
    last: boolean;
    data: Data;
  end;

  MemoryOp: enum { MEMORY_IDLE, MEMORY_SPILL, MEMORY_FILL, MEMORY_SYNC };

var
  dir: array [Stream] of Entry;
  slots: array [Slot] of SlotEntry;
  lanes: array [Lane] of LaneEntry;
  change: Change;
  port: PortBeat;
  restore_bus: Bus;
  checkpoint_bus: Bus;
  spill_link: SpillBeat;
  fill_link: FillBeat;
  spill_done: boolean;
  closing: boolean;
  memory: array [Stream] of array [Word] of Data;
  memory_op: MemoryOp;
  memory_stream: Stream;
  memory_word: WordCount;
  staged: array [Word] of Data;
  pending: boolean;
  pending_stream: Stream;
  pending_words: array [Word] of Data;
  last_fed: Lane;
  newest_slot: Slot;
  resets_left: 0..1;

-- Helpers

function segment_open(s: Stream): boolean;
begin
  return exists i: Lane do lanes[i].holds & lanes[i].open & lanes[i].stream = s end;
end;

function lane_free(i: Lane): boolean;
begin
  return !lanes[i].open;
end;

function room(i: Lane; tokens: FifoCount): boolean;
begin
  return lanes[i].count + tokens <= DEPTH;
end;

function start_tokens(kind: BeatKind): FifoCount;
begin
  return kind = LAST ? 1 : 0;
end;

function least_recently_fed(): Lane;
begin
  return last_fed = 0 ? 1 : 0;
end;

-- A beat is taken from the port if it waits there, or else straight from the
-- source when the port is empty.
function offered(s: Stream; kind: BeatKind): boolean;
begin
  return !port.full | (port.stream = s & port.kind = kind & !change.active);
end;

function segment_start(s: Stream; kind: BeatKind): boolean;
begin
  return kind != MARK & !segment_open(s);
end;

function needs_change(s: Stream): boolean;
begin
  return dir[s].place != MOVING & dir[s].place != IN_LANE;
end;

-- True when some rule below would take the beat at once
function taken_at_once(s: Stream; kind: BeatKind): boolean;
begin
  if kind = MARK then
    return true;
  end;
  for i: Lane do
    if lanes[i].open & lanes[i].stream = s then
      return kind = DATA | room(i, 1);
    end;
  end;
  if dir[s].place = IN_LANE then
    return room(dir[s].lane, start_tokens(kind));
  end;
  if dir[s].place = MOVING then
    return false;
  end;
  return (exists i: Lane do lane_free(i) end) | room(least_recently_fed(), 1);
end;

procedure hold_in_port(s: Stream; kind: BeatKind);
begin
  port.full := true;
  port.stream := s;
  port.kind := kind;
end;

function current(s: Stream; w: Word): Data;
var d: Data;
begin
  d.good := true;
  d.stream := s;
  d.word := w;
  d.latest := true;
  return d;
end;

function holds_current(d: Data; s: Stream; w: Word): boolean;
begin
  return d.good & d.stream = s & d.latest & d.word = w;
end;

function token_pending(i: Lane; s: Stream): boolean;
begin
  return exists j: FifoIndex do j < lanes[i].count & lanes[i].fifo[j] = s end;
end;

-- Only end tokens are kept. A segment's first token enters behind them, so
-- order across lanes holds exactly when no older token of the stream waits in
-- another lane when the segment opens.
procedure end_segment(i: Lane);
begin
  assert lanes[i].count < DEPTH "token FIFO overflow";
  lanes[i].fifo[lanes[i].count] := lanes[i].stream;
  lanes[i].count := lanes[i].count + 1;
  lanes[i].open := false;
end;

procedure outdate(var d: Data; s: Stream);
begin
  if !isundefined(d.good) then
    if d.good & d.stream = s then
      d.latest := false;
    end;
  end;
end;

-- Every segment adds bytes, so every stored copy of the stream is outdated
-- and the lane's whole window holds the latest data.
procedure open_segment(i: Lane; s: Stream; kind: BeatKind);
begin
  for j: Lane do
    assert j = i | !token_pending(j, s) "segment opens while a token of its stream waits in another lane";
  end;
  for w: Word do
    for j: Lane do
      outdate(lanes[j].window[w], s);
    end;
    for k: Slot do
      outdate(slots[k].words[w], s);
    end;
    for m: Stream do
      outdate(memory[m][w], s);
    end;
  end;
  outdate(restore_bus.data, s);
  outdate(checkpoint_bus.data, s);
  if spill_link.kind = SPILL_DATA then
    outdate(spill_link.data, s);
  end;
  if fill_link.full then
    outdate(fill_link.data, s);
  end;
  for w: Word do
    lanes[i].window[w] := current(s, w);
  end;
  lanes[i].holds := true;
  lanes[i].stream := s;
  lanes[i].open := true;
  if kind = LAST then
    end_segment(i);
  end;
  last_fed := i;
end;

procedure clear_entry(s: Stream);
begin
  undefine dir[s];
  dir[s].place := NONE;
  dir[s].marked := false;
end;

procedure free_slot(k: Slot);
begin
  undefine slots[k];
  slots[k].state := FREE;
end;

procedure clear_port();
begin
  undefine port;
  port.full := false;
end;

procedure clear_change();
begin
  undefine change;
  change.active := false;
end;

procedure clear_lane(i: Lane);
begin
  undefine lanes[i];
  lanes[i].holds := false;
  lanes[i].open := false;
  lanes[i].count := 0;
  lanes[i].checkpointing := false;
  lanes[i].restoring := false;
end;

procedure clear_spill_link();
begin
  undefine spill_link;
  spill_link.kind := EMPTY;
end;

procedure clear_fill_link();
begin
  undefine fill_link;
  fill_link.full := false;
end;

procedure clear_bus(var bus: Bus);
begin
  undefine bus;
  bus.full := false;
end;

procedure memory_done();
begin
  undefine memory_stream;
  undefine memory_word;
  undefine staged;
  memory_op := MEMORY_IDLE;
end;

procedure clear_pending();
begin
  undefine pending_stream;
  undefine pending_words;
  pending := false;
end;

-- Chip memory has taken every beat of a spill. It completes the spill later,
-- and a fabric reset before then loses it. Once no reset can come, the spill
-- completes at once, because the wait could only delay the next answer.
procedure spill_taken();
begin
  assert !pending "second spill taken before the first completed";
  if resets_left > 0 then
    pending := true;
    pending_stream := memory_stream;
    pending_words := staged;
  else
    memory[memory_stream] := staged;
  end;
  memory_done();
end;

-- Slot reserved for the change: fill the new stream, or take the checkpoint.
-- The fill header is already out when a spill was confirmed by the fill.
procedure slot_reserved(header_sent: boolean);
begin
  if change.fill then
    slots[change.slot].job := FILL_IN;
    undefine slots[change.slot].owner;
    dir[change.new].place := FILLING;
    dir[change.new].slot := change.slot;
    change.phase := FILL_PHASE;
    change.header := header_sent;
    change.received := 0;
  else
    slots[change.slot].job := WRITING;
    undefine slots[change.slot].owner;
    change.phase := TRANSFER_PHASE;
    change.read := 0;
    change.written := 0;
  end;
end;

procedure reset_all();
begin
  for s: Stream do
    clear_entry(s);
  end;
  for k: Slot do
    free_slot(k);
  end;
  for i: Lane do
    clear_lane(i);
  end;
  clear_change();
  clear_bus(restore_bus);
  clear_bus(checkpoint_bus);
  spill_done := false;
  undefine last_fed;
  undefine newest_slot;
end;

-- Start

ruleset budget: 0..1 do
  startstate "reset"
    reset_all();
    clear_port();
    clear_spill_link();
    clear_fill_link();
    closing := false;
    undefine memory;
    memory_done();
    clear_pending();
    resets_left := budget;
  end;
end;

-- A beat that cannot be taken at once waits in the port and holds it

ruleset s: Stream; kind: BeatKind do
  rule "beat waits in port"
    !port.full & !taken_at_once(s, kind)
  ==>
  begin
    hold_in_port(s, kind);
  end;
end;

-- Configuration write

ruleset s: Stream do
  rule "STREAM_RESET write"
    offered(s, MARK)
  ==>
  begin
    alias e: dir[s] do
      switch e.place
      case NONE:
      case IN_LANE, MOVING:
        e.marked := true;
      case IN_SLOT:
        assert slots[e.slot].state = IDLE & slots[e.slot].owner = s "slot owner";
        free_slot(e.slot);
        clear_entry(s);
      case IN_MEMORY:
        undefine memory[s];
        clear_entry(s);
      else
        error "STREAM_RESET write while the stream is spilling or filling";
      end;
    end;
    clear_port();
  end;
end;

-- Beats of an open segment

ruleset s: Stream; kind: BeatKind; i: Lane do
  rule "beat of open segment"
    kind != MARK & offered(s, kind)
    & lanes[i].open & lanes[i].stream = s
    & (kind = DATA | room(i, 1))
  ==>
  begin
    if kind = LAST then
      end_segment(i);
    end;
    last_fed := i;
    clear_port();
  end;
end;

-- Segment start in the lane that still holds the stream

ruleset s: Stream; kind: BeatKind do
  rule "segment start in own lane"
    offered(s, kind) & segment_start(s, kind) & dir[s].place = IN_LANE
    & room(dir[s].lane, start_tokens(kind))
  ==>
  var i: Lane;
  begin
    i := dir[s].lane;
    assert lane_free(i) "own lane is not free";
    if dir[s].marked then
      dir[s].marked := false;
    else
      for w: Word do
        assert holds_current(lanes[i].window[w], s, w) "kept window holds stale data";
      end;
    end;
    open_segment(i, s, kind);
    clear_port();
  end;
end;

-- Internal flush when every lane has an open segment

ruleset s: Stream; kind: BeatKind do
  rule "internal flush"
    offered(s, kind) & segment_start(s, kind) & needs_change(s)
    & (forall i: Lane do !lane_free(i) end)
    & room(least_recently_fed(), 1)
  ==>
  begin
    end_segment(least_recently_fed());
    hold_in_port(s, kind);
  end;
end;

-- Segment start that needs a lane change

ruleset s: Stream; kind: BeatKind do
  rule "lane change starts"
    offered(s, kind) & segment_start(s, kind) & needs_change(s)
    & (exists i: Lane do lane_free(i) end)
  ==>
  var i: Lane;
  var found: boolean;
  var slot_needed: boolean;
  begin
    hold_in_port(s, kind);
    found := false;
    for j: Lane do
      if !found & lane_free(j) then
        i := j;
        found := true;
      end;
    end;

    change.active := true;
    change.lane := i;
    change.new := s;
    change.has_old := lanes[i].holds;
    change.checkpoint := false;
    change.restore := false;
    change.fill := false;

    -- old stream moves out
    if lanes[i].holds then
      change.old := lanes[i].stream;
      alias o: dir[lanes[i].stream] do
        assert o.place = IN_LANE & o.lane = i "held stream not in its lane";
        o.place := MOVING;
        undefine o.slot;
        if o.marked then
          o.checkpointed := false;
          o.marked := false;
        else
          o.checkpointed := true;
          change.checkpoint := true;
        end;
      end;
    end;

    -- new stream
    switch dir[s].place
    case NONE:
    case IN_SLOT:
      change.restore := true;
      change.slot := dir[s].slot;
      assert slots[change.slot].state = IDLE & slots[change.slot].owner = s "slot owner";
      slots[change.slot].state := BUSY;
      slots[change.slot].job := change.checkpoint ? SWAPPING : READING;
    case IN_MEMORY:
      change.restore := true;
      change.fill := true;
    else
      error "segment start of a stream that is spilling or filling";
    end;

    lanes[i].checkpointing := change.checkpoint;
    lanes[i].sent := 0;
    lanes[i].restoring := change.restore;
    lanes[i].taken := 0;
    if !change.checkpoint then
      undefine lanes[i].sent;
    end;
    if !change.restore then
      undefine lanes[i].taken;
    end;
    lanes[i].holds := true;
    lanes[i].stream := s;

    if !change.fill then
      undefine dir[s];
      dir[s].place := IN_LANE;
      dir[s].lane := i;
      dir[s].marked := false;
    end;

    slot_needed := change.fill | (change.checkpoint & !change.restore);
    if slot_needed then
      change.phase := WAIT_SLOT;
    else
      change.phase := TRANSFER_PHASE;
      change.read := 0;
      change.written := 0;
    end;
  end;
end;

-- Slot choice: a free slot, else the idle slot written longest ago

rule "store chooses slot"
  change.active & change.phase = WAIT_SLOT
  & (exists k: Slot do slots[k].state != BUSY end)
==>
var k: Slot;
var found: boolean;
begin
  found := false;
  for j: Slot do
    if !found & slots[j].state = FREE then
      k := j;
      found := true;
    end;
  end;
  if !found then
    for j: Slot do
      if slots[j].state = IDLE & (!found | j != newest_slot) then
        k := j;
        found := true;
      end;
    end;
  end;
  assert found "no slot";
  change.slot := k;

  if slots[k].state = FREE then
    slots[k].state := BUSY;
    slot_reserved(false);
  else
    change.victim := slots[k].owner;
    assert dir[change.victim].place = IN_SLOT & dir[change.victim].slot = k "victim not in slot";
    dir[change.victim].place := SPILLING;
    slots[k].state := BUSY;
    slots[k].job := SPILL_OUT;
    change.phase := SPILL_PHASE;
    change.sent := 0;
    change.header := false;
  end;
end;

-- Spill

rule "spill beat enters link"
  change.active & change.phase = SPILL_PHASE & change.sent <= WORDS
  & spill_link.kind = EMPTY & !closing
==>
begin
  if change.sent = 0 then
    spill_link.kind := SPILL_HEADER;
    spill_link.stream := change.victim;
  else
    spill_link.kind := SPILL_DATA;
    spill_link.data := slots[change.slot].words[change.sent - 1];
  end;
  change.sent := change.sent + 1;
end;

-- The fill, or a sync when the change only checkpoints, follows the spill at
-- once. Its answer confirms the spill.
rule "command after spill enters link"
  CONFIRM_BY_ANSWER
  & change.active & change.phase = SPILL_PHASE & change.sent = WORDS + 1 & !change.header
  & spill_link.kind = EMPTY & !closing
==>
begin
  if change.fill then
    spill_link.kind := FILL_HEADER;
    spill_link.stream := change.new;
  else
    spill_link.kind := SYNC_HEADER;
  end;
  change.header := true;
end;

-- Chip memory takes a spill only after the one before it has completed.
rule "memory takes spill port beat"
  spill_link.kind = SPILL_DATA
  | (spill_link.kind = SPILL_HEADER & memory_op = MEMORY_IDLE & !pending)
  | ((spill_link.kind = FILL_HEADER | spill_link.kind = SYNC_HEADER) & memory_op = MEMORY_IDLE)
==>
begin
  switch spill_link.kind
  case SPILL_HEADER:
    memory_op := MEMORY_SPILL;
    memory_stream := spill_link.stream;
    memory_word := 0;
  case FILL_HEADER:
    memory_op := MEMORY_FILL;
    memory_stream := spill_link.stream;
    memory_word := 0;
  case SYNC_HEADER:
    memory_op := MEMORY_SYNC;
  case SPILL_DATA:
    if memory_op != MEMORY_SPILL then
      error "spill data outside a spill";
    end;
    if !closing then
      staged[memory_word] := spill_link.data;
    end;
    if memory_word = WORDS - 1 & closing then
      memory_done();
    elsif memory_word = WORDS - 1 then
      spill_taken();
      if !CONFIRM_BY_ANSWER then
        assert !spill_done "second spill done";
        spill_done := true;
      end;
    else
      memory_word := memory_word + 1;
    end;
  end;
  clear_spill_link();
end;

rule "memory completes spill"
  pending
==>
begin
  memory[pending_stream] := pending_words;
  clear_pending();
end;

-- Earlier rule only: the fabric reports that the last beat has left the port
rule "spill done reaches core"
  spill_done
==>
begin
  if !(change.active & change.phase = SPILL_PHASE & change.sent = WORDS + 1) then
    error "spill done outside a spill";
  end;
  spill_done := false;
  undefine dir[change.victim].slot;
  dir[change.victim].place := IN_MEMORY;
  undefine change.victim;
  undefine change.sent;
  slots[change.slot].job := RESERVED;
  slot_reserved(false);
end;

-- Fill

rule "fill header enters link"
  change.active & change.phase = FILL_PHASE & !change.header
  & spill_link.kind = EMPTY & !closing
==>
begin
  spill_link.kind := FILL_HEADER;
  spill_link.stream := change.new;
  change.header := true;
end;

-- An answer starts only once every earlier command has completed
rule "memory sends fill beat"
  memory_op = MEMORY_FILL & !fill_link.full & (memory_word > 0 | !pending)
==>
begin
  fill_link.full := true;
  if !closing then
    if isundefined(memory[memory_stream][memory_word].good) then
      error "fill of a word that chip memory never completed";
    end;
    fill_link.data := memory[memory_stream][memory_word];
  end;
  fill_link.last := memory_word = WORDS - 1;
  if memory_word = WORDS - 1 then
    memory_done();
  else
    memory_word := memory_word + 1;
  end;
end;

rule "memory answers sync"
  memory_op = MEMORY_SYNC & !fill_link.full & !pending
==>
begin
  fill_link.full := true;
  fill_link.last := true;
  memory_done();
end;

-- The first beat of an answer confirms the spill before it. A sync's answer
-- is that beat alone.
rule "answer beat reaches core"
  fill_link.full & !closing
==>
var k: Slot;
begin
  if change.active & change.phase = SPILL_PHASE then
    if !(change.header & change.sent = WORDS + 1) then
      error "answer beat during a spill";
    end;
    undefine dir[change.victim].slot;
    dir[change.victim].place := IN_MEMORY;
    undefine change.victim;
    undefine change.sent;
    slots[change.slot].job := RESERVED;
    slot_reserved(true);
    if !change.fill then
      if !fill_link.last then
        error "sync answer without fill_last";
      end;
      clear_fill_link();
      return;
    end;
  end;

  if !(change.active & change.phase = FILL_PHASE & change.header & change.received < WORDS) then
    error "fill beat outside a fill";
  end;
  k := change.slot;
  slots[k].words[change.received] := fill_link.data;
  change.received := change.received + 1;
  if fill_link.last != (change.received = WORDS) then
    error "fill_last on the wrong beat";
  end;
  if change.received = WORDS then
    undefine memory[change.new];
    undefine dir[change.new];
    dir[change.new].place := IN_LANE;
    dir[change.new].lane := change.lane;
    dir[change.new].marked := false;
    slots[k].job := change.checkpoint ? SWAPPING : READING;
    newest_slot := k;
    undefine change.header;
    undefine change.received;
    change.phase := TRANSFER_PHASE;
    change.read := 0;
    change.written := 0;
  end;
  clear_fill_link();
end;

-- Word transfer between lane and slot

ruleset i: Lane do
  rule "lane sends checkpoint word"
    lanes[i].checkpointing & lanes[i].sent < WORDS & !checkpoint_bus.full
  ==>
  begin
    checkpoint_bus.full := true;
    checkpoint_bus.data := lanes[i].window[lanes[i].sent];
    lanes[i].sent := lanes[i].sent + 1;
  end;
end;

-- In a swap the store must read word e of the slot before it writes the
-- checkpoint word e over it.
rule "store writes checkpoint word"
  checkpoint_bus.full
  & (!change.active | change.phase = TRANSFER_PHASE)
  & (!change.active | !change.restore | change.written < change.read)
==>
begin
  if !(change.active & change.checkpoint & change.written < WORDS) then
    error "checkpoint word outside a checkpoint";
  end;
  slots[change.slot].words[change.written] := checkpoint_bus.data;
  change.written := change.written + 1;
  clear_bus(checkpoint_bus);
end;

rule "store reads restore word"
  change.active & change.phase = TRANSFER_PHASE & change.restore
  & change.read < WORDS & !restore_bus.full
==>
begin
  restore_bus.full := true;
  restore_bus.data := slots[change.slot].words[change.read];
  change.read := change.read + 1;
end;

-- The lane sends checkpoint word e before it takes restore word e.
rule "lane takes restore word"
  restore_bus.full
  & (!change.active | !lanes[change.lane].checkpointing
     | lanes[change.lane].sent > lanes[change.lane].taken)
==>
var i: Lane;
begin
  if !(change.active & lanes[change.lane].restoring & lanes[change.lane].taken < WORDS) then
    error "restore word outside a restore";
  end;
  i := change.lane;
  lanes[i].window[lanes[i].taken] := restore_bus.data;
  lanes[i].taken := lanes[i].taken + 1;
  clear_bus(restore_bus);
end;

-- Lane change ends and the waiting beat is accepted

rule "lane change ends"
  change.active & change.phase = TRANSFER_PHASE
  & (!change.checkpoint | change.written = WORDS)
  & (!change.restore | lanes[change.lane].taken = WORDS)
  & room(change.lane, start_tokens(port.kind))
==>
var i: Lane;
begin
  i := change.lane;
  if change.restore then
    for w: Word do
      assert holds_current(lanes[i].window[w], change.new, w) "restored window differs from the last checkpoint";
    end;
  end;

  if change.checkpoint then
    slots[change.slot].state := BUSY;
    slots[change.slot].job := HELD_FOR_MOVE;
    slots[change.slot].owner := change.old;
    dir[change.old].slot := change.slot;
    newest_slot := change.slot;
  elsif change.restore then
    free_slot(change.slot);
  end;

  lanes[i].checkpointing := false;
  lanes[i].restoring := false;
  undefine lanes[i].sent;
  undefine lanes[i].taken;
  open_segment(i, change.new, port.kind);
  clear_change();
  clear_port();
end;

-- Move out of a lane ends once the checkpoint is written and the end token left

ruleset s: Stream do
  rule "move ends"
    dir[s].place = MOVING
    & !(change.active & change.has_old & change.old = s)
    & !token_pending(dir[s].lane, s)
  ==>
  begin
    if dir[s].checkpointed & !dir[s].marked then
      slots[dir[s].slot].state := IDLE;
      undefine slots[dir[s].slot].job;
      undefine dir[s].lane;
      undefine dir[s].checkpointed;
      dir[s].place := IN_SLOT;
    else
      if dir[s].checkpointed then
        free_slot(dir[s].slot);
      end;
      clear_entry(s);
    end;
  end;
end;

-- Egress

ruleset i: Lane do
  rule "egress takes token"
    lanes[i].count > 0
  ==>
  begin
    for j: FifoIndex do
      if j + 1 < lanes[i].count then
        lanes[i].fifo[j] := lanes[i].fifo[j + 1];
      end;
    end;
    lanes[i].count := lanes[i].count - 1;
    undefine lanes[i].fifo[lanes[i].count];
  end;
end;

-- Core reset alone

-- A beat in the link may sit in either half of the FIFO, so the reset may or
-- may not remove it. No context refers to chip memory after the reset, so the
-- model forgets its words, a spill that it has not completed, and the beats of
-- the commands that the fabric side closes.
ruleset drop: boolean do
  rule "core reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    reset_all();
    undefine memory;
    undefine staged;
    clear_pending();
    if drop then
      clear_spill_link();
    end;
    closing := spill_link.kind != EMPTY | memory_op != MEMORY_IDLE | fill_link.full;
  end;
end;

rule "fabric pads cut spill"
  closing & memory_op = MEMORY_SPILL & spill_link.kind = EMPTY
==>
begin
  if memory_word = WORDS - 1 then
    memory_done();
  else
    memory_word := memory_word + 1;
  end;
end;

rule "fabric discards cut fill"
  closing & fill_link.full
==>
begin
  clear_fill_link();
end;

rule "link reopens to core"
  closing & spill_link.kind = EMPTY & memory_op = MEMORY_IDLE & !fill_link.full
==>
begin
  closing := false;
end;

-- Fabric reset alone

-- Chip memory loses the spill beats that it has taken and not completed. The
-- core sends the unconfirmed spill again, then the command whose answer was
-- cut.
rule "fabric reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_spill_link();
  clear_fill_link();
  memory_done();
  clear_pending();
  spill_done := false;
  closing := false;
  if change.active & change.phase = SPILL_PHASE then
    change.sent := 0;
    change.header := false;
  end;
  if change.active & change.phase = FILL_PHASE then
    change.header := false;
    change.received := 0;
  end;
end;

-- Ownership

invariant "lane holds only its own stream"
  forall i: Lane do
    lanes[i].holds ->
      ((dir[lanes[i].stream].place = IN_LANE & dir[lanes[i].stream].lane = i)
       | (change.active & change.lane = i & change.new = lanes[i].stream & change.fill
          & (dir[lanes[i].stream].place = IN_MEMORY | dir[lanes[i].stream].place = FILLING)))
  end;

invariant "stream in a lane is held there"
  forall s: Stream do
    dir[s].place = IN_LANE -> (lanes[dir[s].lane].holds & lanes[dir[s].lane].stream = s)
  end;

invariant "moving stream has its lane or its slot"
  forall s: Stream do
    dir[s].place = MOVING ->
      ((change.active & change.has_old & change.old = s & change.lane = dir[s].lane)
       | !dir[s].checkpointed
       | (slots[dir[s].slot].state = BUSY & slots[dir[s].slot].job = HELD_FOR_MOVE
          & slots[dir[s].slot].owner = s))
  end;

invariant "stored stream owns its slot"
  forall s: Stream do
    (dir[s].place = IN_SLOT -> (slots[dir[s].slot].state = IDLE & slots[dir[s].slot].owner = s))
    & (dir[s].place = SPILLING -> (slots[dir[s].slot].state = BUSY & slots[dir[s].slot].job = SPILL_OUT
                                   & change.active & change.victim = s & change.slot = dir[s].slot))
    & (dir[s].place = FILLING -> (slots[dir[s].slot].state = BUSY & slots[dir[s].slot].job = FILL_IN
                                  & change.active & change.new = s & change.slot = dir[s].slot))
  end;

invariant "slot owner points back"
  forall k: Slot do
    (slots[k].state = IDLE -> (dir[slots[k].owner].place = IN_SLOT & dir[slots[k].owner].slot = k))
    & ((slots[k].state = BUSY & slots[k].job = HELD_FOR_MOVE) ->
         (dir[slots[k].owner].place = MOVING & dir[slots[k].owner].slot = k))
    & ((slots[k].state = BUSY & slots[k].job != HELD_FOR_MOVE) -> (change.active & change.slot = k))
  end;

invariant "no stream in two lanes"
  forall i: Lane do forall j: Lane do
    (i != j & lanes[i].holds & lanes[j].holds) -> lanes[i].stream != lanes[j].stream
  end end;

-- Coverage

cover "spill" exists s: Stream do dir[s].place = SPILLING end;
cover "fill" exists s: Stream do dir[s].place = FILLING end;
cover "swap in place" exists k: Slot do slots[k].state = BUSY & slots[k].job = SWAPPING end;
cover "start waits for a move" port.full & !change.active & dir[port.stream].place = MOVING;
cover "core reset pads a spill" closing & memory_op = MEMORY_SPILL;
cover "core reset discards a fill" closing & fill_link.full;
cover "sync after a spill" spill_link.kind = SYNC_HEADER;
cover "spill taken, not completed, next command out"
  pending & resets_left > 0 & change.active & change.phase = SPILL_PHASE & change.header;
