Top level design
================

``match_engine`` holds the ingress parser, the context store, the spill and fill
link, the token merge and the register stages at the store column, around the
four ``match_lane`` partitions. Everything runs on ``core_clk`` except the fabric
half of the spill and fill link. This note describes the top as built and is
meant to be read beside the interface specification, whose terms it uses.

Units
-----

================ =================== ====================================================
Module           Instance            Function
================ =================== ====================================================
ingress_parser   u_parser            port handshake, configuration, placement, byte feed
feed_stage       u_feed_reg0 to 3    feed bus register at the column, lane status
pipe_stage       u_token_reg0 to 3   token bus register at the column
context_store    u_store             four 256x256 macros, slot table, stream directory
restore_stage    u_restore_reg_west  restore bus register for lanes 0 and 1
restore_stage    u_restore_reg_east  restore bus register for lanes 2 and 3
spill_fill       u_spill_fill        spill and fill FIFOs, link handshake, reset closing
token_merge      u_merge             east edge input registers, beat register, egress
reset_sync       u_core_reset_sync   core reset synchronizer
reset_sync       u_fabric_reset_sync fabric reset synchronizer
================ =================== ====================================================

``pipe_stage`` is a two-entry register. Its ready to the near side is a flop
output, and the ready from the far side only moves a read pointer, so a late or
distant ready drives two or three flops and no data enables. The parser's output
registers, the feed and token column stages and the merge's input registers use
it. With data flowing every cycle it holds one entry and adds one cycle.

Ingress parser
--------------

Port handshake
~~~~~~~~~~~~~~

A beat is taken in the cycle it is offered whenever it can go on at once, so the
port carries up to one beat a cycle, which is twice the demand of four lanes. A beat
goes on at once when one of these holds:

* it is a configuration beat, or has no bytes and no ``in_last`` (it has no effect
  and is dropped), and the in\_ register is free,
* its stream has an open segment, the lane can stage it (see below) and the lane
  has no backlog,
* it opens a segment and the start controller has set its stream's ready bit.

We keep the answer for each lane and for the waiting segment start in a register,
so ``in_ready`` is a compare of ``in_tag`` with five registered tags:

``in_ready = ((in_config or noop) and port_open) or OR over lanes i of
(lane_open_ready[i] and lane_tag[i] == in_tag) or (start_ready and port_open and
start_tag == in_tag)``

Here ``noop`` is a beat without bytes or ``in_last``, ``port_open`` is
``config_ready`` ANDed with the synchronized core reset, and ``lane_open_ready`` is
``lane_ready`` ANDed with ``port_open``. The gating sits ahead of the compare, so
the path from the port to the pin holds only the 6-bit compares and the final OR.
A lane's tag does not change while its segment is open, and ``lane_ready`` is low
for a lane without an open segment, so no two terms can match one stream.

============== ===== =================================================================
Register       Width Meaning
============== ===== =================================================================
lane_ready     4     lane i has an open segment, no backlog, and can stage one more
                     beat in the next cycle
start_ready    1     the grant of the segment start waiting at the port
config_ready   1     the in\_ register will be free at the next edge. Reset value 1,
                     so a configuration beat offered during reset is taken in the
                     first cycle after the synchronized release
in_reg_hold    4     the in\_ register holds a beat of lane i whose staging is full
backlog        4     lane i has reported an overdue position and has not caught up
============== ===== =================================================================

The bits for cycle k + 1 are formed in cycle k from the state of the staging and of
the byte path in cycle k + 1, which is known exactly, and from the beat taken at the
coming edge. A beat taken at that edge therefore clears its own stream's bit in time
when it fills the lane's staging, and a beat with ``in_last`` clears it because the
segment ends.

The acceptance inside the parser is formed from the same bits and compares, so it
equals ``in_valid`` and ``in_ready`` without passing through the pin's gate.

Staging and byte feed
~~~~~~~~~~~~~~~~~~~~~

Each lane has two beat registers: the cut register, whose data shifts down one
byte per item so that the byte going out is always bits 7:0, and the next
register behind it. A beat from the in\_ register goes straight into the cut
register when that is empty or gives out its last byte in the same cycle,
otherwise into the next register. ``pending`` counts the staged beats.

A beat taken at edge ``a`` is staged at ``a + 1``, and the last byte of a beat
leaves the cut register at edge ``d + 2``, where ``d`` is that byte's due cycle. A
lane can therefore stage a beat taken at edge ``t`` when fewer than two of its beats
have a last byte due at ``t`` or later. This is the rule of the reference model. For
example, lane 0 holds beat X with bytes due 100 to 107 and beat Y with bytes due 108
to 115. Beat Z of the same stream, offered at edge 104, is taken at edge 108, when
X's last byte has gone, and its bytes are due from 116 on.

The bit is formed two cycles before the beat is staged, but the staging and byte
path are known exactly only one cycle ahead. For the second cycle the parser assumes
that the cut register gives out a byte, which always holds while the lane takes a
byte a cycle. When the lane stops in that cycle, the beat waits in the in\_
register with ``in_reg_hold`` set and ``config_ready`` low, so the port takes
nothing until the beat is staged. Because the port is in order, the beat behind it
would have waited anyway. This happens only under back-pressure.

``config_ready`` is also low in the cycle after an OPEN_SEGMENT or STREAM_RESET
write is taken, and for as long as such a write has to wait in the in\_ register
(see OPEN_SEGMENT below). The address is decoded from ``in_data`` into the
``config_ready`` flop, never on the path to ``in_ready``.

The cut register feeds the byte register, which feeds the output register that
drives the long bus to the column. Start and flush items from the start
controller enter at the byte register, only when nothing taken for that lane is
still being cut, so they never overtake bytes.

With the lane ready, a byte moves one register a cycle. For a beat taken at edge
``a``:

======================= ====================== ==========================
Register                Loaded at edge         Holds
======================= ====================== ==========================
in\_ register           a                      the beat
cut register            a + 1                  the beat
byte register           a + 2 + i              byte i
parser output register  a + 3 + i              byte i
column feed register    a + 4 + i              byte i
lane input register     a + 5 + i              byte i
======================= ====================== ==========================

When the lane is still busy with earlier bytes of the segment, byte i follows the
previous byte one cycle later instead, which is the ``max`` in the definition of
due. Byte q is therefore in the column feed register, on the lane's feed port,
from edge ``due(q) + 4``, and the lane takes it at edge ``due(q) + 5``. Back-pressure
from the lane breaks this only while the lane holds its entry, which the
specification allows.

Feed items
~~~~~~~~~~

The parser sends the item kinds of the specification. A segment end is counted
towards the store's end token count when its ``in_last`` beat leaves the in\_
register or when the flush is issued, not when the item reaches the lane. A lane
is therefore never switched before the store has counted its last segment.

Configuration
~~~~~~~~~~~~~

Configuration beats go through the in\_ register in port order with the data
beats. MAX_LENGTH and MAX_DISTANCE are clamped on write. The start controller
copies them when it decides a placement, and the start item carries that copy. A
data beat is placed only with the in\_ register empty, and an OPEN_SEGMENT write
is placed from the in\_ register itself, so the copy holds every write taken
before the segment opened and none taken after.

STREAM_RESET sets one of 64 mark bits in the parser and is passed on to the store
(``mark_valid``). The parser's bit decides the start items: a marked stream that
comes back to its own free lane starts fresh instead of keeping its context, a
marked stream that loses its lane is not checkpointed, and a marked stream that
needs a switch is sent to the store as fresh. The controller takes the bit into
the placement and clears it at the decision, so a STREAM_RESET taken after the
segment opened stays set for the stream's next segment. The store drops a stored
context at once, as described below.

Placement
---------

The start controller places a stream for one of two requests: a data beat that
waits at the port while its tag has no open segment, seen through a registered
copy of the beat, or an OPEN_SEGMENT write in the in\_ register. It runs these
steps:

================ =================================================================
State            Action
================ =================================================================
START_IDLE       Waits for a request, with the in\_ register empty for a data
                 beat. A stream that is moving out of a lane waits here (rule 1).
                 A free lane that still holds the stream is taken with keep set,
                 or fresh when the stream is marked (rule 2). Otherwise the lowest
                 free lane is taken (rule 3), or the lane fed longest ago is
                 closed at once and flushed (rule 4). The settings and the mark
                 are copied here.
START_FLUSH      Issues the internal flush once the lane's staged bytes are out.
START_SWITCH     Sends the switch request to the store.
START_REPLY      Waits for the store's reply, which says whether to restore.
START_SEND       Issues the start item once the lane's bytes are out, and records
                 the stream as held by the lane.
START_TAKEN      Waits until the column register reports that the lane took it.
START_IDLE_LANE  Waits until the column reports the lane idle and ready with
                 nothing in flight for it, which means the lane can take bytes.
                 An OPEN_SEGMENT placement opens the lane's segment here and
                 returns to START_IDLE.
START_GRANT      Sets the stream's ready bit, so the waiting beat is taken in the
                 next cycle, and opens the lane's segment at that edge unless the
                 beat carries ``in_last``.
================ =================================================================

The lane fed longest ago comes from a 4 by 4 age matrix, updated with every data
beat staged and with every OPEN_SEGMENT placement, which counts as a beat of the
lane it takes. After reset every lane is free and holds nothing, so the first
four streams go to lanes 0 to 3 in order.

Only one placement is in progress at a time. A data beat holds the port while its
placement runs, and an OPEN_SEGMENT write that arrives while another placement
runs waits in the in\_ register. A rule 2 start needs no store request, because
the directory keeps the stream in its lane.

The lane's status reaches the parser through three flops in ``feed_stage``:
``lane_idle`` (the column register is empty and the lane's ``feed_ready`` is high),
``lane_blocked`` (the lane's ``feed_ready`` is low) and ``start_taken`` (the lane
took a start item). The parser looks at ``lane_idle`` only from the cycle after
``start_taken``, so the lane must hold ``feed_ready`` low in the cycle after it
takes a start item that checkpoints or restores, and until it can take the first
byte.

OPEN_SEGMENT
~~~~~~~~~~~~

The write is taken like any configuration beat and closes the port for the next
cycle, in which it sits in the in\_ register and the controller decides on it.
The decision therefore sees every beat taken before the write and none after it.
In particular a rule 4 flush closes the lane (``lane_open`` low) at the decision
edge, so a later beat of the flushed stream opens a new segment. The write leaves
the in\_ register at that edge and the port takes beats again from the next
cycle. The write waits in the in\_ register, with the port closed, while the
stream is moving out of a lane or while another placement is in progress. A write
for a stream whose segment is open, or whose OPEN_SEGMENT placement is running,
has no effect.

From the decision on, the stream's segment is open, but the lane takes none of
its bytes until the switch is done: its data beats match no ready bit and wait at
the port, which holds the beats behind them. In START_IDLE_LANE the controller
sets ``lane_open`` and the lane's ready bit together, and the first data beat is
taken in the next cycle if it is waiting. Its bytes are due from that edge, so
the latency is the same as for a segment opened by its first beat.

For example, streams 0 to 3 hold lanes 0 to 3 and stream 4 is in the store. The
source writes OPEN_SEGMENT for stream 4 at edge 2,072 and goes on sending beats of
streams 1 to 3. Lane 0, fed longest ago, is flushed and swaps stream 0 for stream
4 while lanes 1 to 3 keep taking a byte a cycle. At edge 3,434 the controller
opens lane 0 for stream 4, and a beat of stream 4 offered from then on is taken
at once.

A STREAM_RESET write waits in the in\_ register while the controller is in
START_FLUSH, START_SWITCH or START_REPLY, that is, while a switch is being agreed
with the store. The store therefore sees no mark between a switch request and its
reply, and never reads a directory entry that a mark has just changed. A reset of
the stream that loses the lane then finds it moving, so it is checkpointed and
its slot goes free when the move ends, and a reset of the stream being placed
applies from its next segment. Both waits are short unless a lane is under
back-pressure.

Backlog
~~~~~~~

A lane reports an overdue position (a position due at stage H that its entry hold
keeps back) by driving ``feed_ready`` low in the first cycle it is overdue, and in
every later overdue cycle in which no item is offered (see the lane pipeline). The
column register passes ``feed_ready`` back as ``lane_blocked``, a cycle late, next
to ``lane_idle``. The parser sets the lane's ``backlog`` bit when ``lane_blocked``
is seen while the lane's segment is open, and clears it when none of the lane's
bytes is in the in\_ register, the staging, the byte register or the output
register in this cycle and the previous one, and ``lane_idle`` has been seen in
both. Two cycles are needed because a lane that has just taken the column's last
byte still shows ready for one cycle. While the bit is set, the lane's ready bit
is low, so the lane's data beats wait at the port. Beats already taken still flow
into the lane, whose lookahead fills to 38 bytes as before.

The ready bit drops two cycles after the lane's first overdue cycle, so a beat
taken in those two cycles joins the backlog. Once the bit clears, every byte of
the lane has entered or will enter at its own time, and a beat taken then leaves
with the latency of 48 cycles. In the example of the specification (literals,
``out_ready`` low for 100 cycles from edge 1,200), lane 0 is overdue from 1,205 to
1,359, the bit is set from 1,207 to 1,362, and every beat of stream 0 taken after
that leaves at 48 cycles, where without the bit the latency stayed at 68.

Internal interfaces
-------------------

Parser and store
~~~~~~~~~~~~~~~~

==================== ===== ===== ==========================================================
Signal               Dir   Width Meaning
==================== ===== ===== ==========================================================
switch_valid         out   1     switch request, held until switch_ready
switch_ready         in    1     request taken
switch_lane          out   2     lane that takes the stream
switch_new_tag       out   6     stream that the lane takes
switch_new_fresh     out   1     the new stream is marked, so its stored context is dropped
switch_old_valid     out   1     the lane holds a stream
switch_old_tag       out   6     that stream
switch_old_discard   out   1     that stream is marked, so it is not checkpointed
switch_reply_valid   in    1     one-cycle reply, at least one cycle after switch_ready
switch_reply_restore in    1     the lane restores the new stream
moving_valid         in    4     lane i has a stream moving out
moving_tag           in    4x6   that stream
mark_valid           out   1     a STREAM_RESET write has left the in\_ register
mark_tag             out   6     the stream it names
segment_end          out   4     a segment of lane i ended (one per end token)
==================== ===== ===== ==========================================================

Store and merge
~~~~~~~~~~~~~~~

``end_token_left[i]`` is high in a cycle where the egress port transfers a beat
whose slot i holds an end token. The store counts, per lane, segment ends minus
end tokens that left, and a stream's move out of lane i waits for the count taken
when the switch was accepted to run down to zero.

Store and link
~~~~~~~~~~~~~~

============== ===== ===== ==============================================================
Signal         Dir   Width Meaning
============== ===== ===== ==============================================================
push_valid     out   1     spill port beat for the FIFO
push_ready     in    1     taken (low while the link is down)
push_data      out   128   header or data
push_header    out   1     the beat is a command header
pop_valid      in    1     fill beat from the FIFO (low while the link is down)
pop_ready      out   1     taken
pop_data       in    128   fill data
link_up        in    1     both halves of the link are up
============== ===== ===== ==============================================================

Store column registers
----------------------

Each feed and token bus is registered once at the column, so an east lane and a
west lane see the same latency. The restore bus is registered in the store and
again at each side of the column, so no stage drives more than two lanes. The
floorplan places these by instance name:

========================================= ======= =================================
Instance                                  Width   Placed
========================================= ======= =================================
u_feed_reg0 to u_feed_reg3                30      column, at the lane's inner edge
u_token_reg0 to u_token_reg3              32      column, at the lane's inner edge
u_store (restore output register)         258     column, beside the macros
u_restore_reg_west                        257     column, west side
u_restore_reg_east                        257     column, east side
========================================= ======= =================================

The restore stages take a word only when empty, so they run at one word every two
cycles at most, against one word every ten cycles that a lane takes. Their 256
data flops sit behind a clock gate that opens only when a word is loaded.

Context store
-------------

The store holds eight slots of 4 KB in four ``sram_256x256`` macros
(``u_store.g_macro[m].u_macro``), a slot table, the stream directory and one move
record per lane. The tables are flops. Each is read and written in the same
cycle, and one table operation is done per cycle in this order of priority: a
STREAM_RESET from the parser, a step of the switch engine, and the end of one
move (lowest lane first). A step that reads an entry therefore always sees every
earlier write, so no bypass is needed.

============== ================================ ===================================
Table          Entries                          Fields
============== ================================ ===================================
directory      64 streams                       place, slot, position, history
slot table     8 slots                          free, idle or busy, owner, age
move records   4 lanes                          stream, slot, checkpointed, written,
                                                marked, end tokens to wait for
============== ================================ ===================================

The directory places are those of the specification. A stream in a lane has no
lane number in the directory, because its lane is known to the parser, and a
moving stream's lane is the index of its move record.

Switch engine
~~~~~~~~~~~~~

The engine takes one switch request at a time (``switch_ready`` is high only in
ENGINE_IDLE):

================== ====================================================================
State              Action
================== ====================================================================
ENGINE_DECIDE      Waits one cycle for the new stream's place, which is read a cycle
                   ahead, and until the lane's previous move has ended. Then the old
                   stream goes to ``moving i`` with its end token count, a stored new
                   stream's slot goes busy, and the reply is sent. A fresh new stream
                   frees its slot.
ENGINE_CHOOSE      Needed when the new stream comes from chip memory, or when only a
                   checkpoint is written. Takes the lowest free slot, or else marks the
                   idle slot written longest ago for a spill. The choice is registered,
                   so the state waits a cycle and checks that the slot has not changed.
ENGINE_SPILL       Sends the header, then reads each slot word once and sends its two
                   halves.
ENGINE_CONFIRM     Sends the fill header right behind the spill, or a sync header
                   when the switch only checkpoints, and waits for the first beat of
                   the answer. That beat confirms the spill a cycle after it shows at
                   the FIFO output, and the victim goes to ``memory``. A sync's
                   single beat is taken and dropped here, and a fill's first beat is
                   left for ENGINE_FILL.
ENGINE_FILL        Sends the fill header unless ENGINE_CONFIRM has sent it, and
                   writes each pair of fill beats as a word. After the 256th beat the
                   new stream goes to ``lane i``.
ENGINE_TRANSFER    Sends the restore header and the restore words, and writes the
                   checkpoint words.
ENGINE_FINISH      A checkpointed move is marked written, and a slot that was only
                   restored goes free.
================== ====================================================================

A spill beat that has left the port is not safe yet, because chip memory may
lose the beats that it has taken but not completed when the fabric is reset.
Chip memory sends the first beat of an answer only after every earlier command
has completed, so the store keeps the victim's words and holds the slot busy
until that beat arrives. The sync exists for the switch that has no fill to
wait for. The beat is registered (``answer_seen``) before it confirms, so the
FIFO's pointer compare does not reach the table write enables, and the beat
waits in the FIFO for that cycle.

If ``link_up`` falls in ENGINE_SPILL or ENGINE_CONFIRM, the spill is not
confirmed, so the engine sends it again in full once the link is back, and then
the fill or sync header again. If it falls in ENGINE_FILL, only the fill goes
out again, and its words are written again from word 0. The slot stays busy
throughout. For example, the store spills stream A from slot 3 to fill stream
B, and the fabric is reset after A's last beat has left the port but before
B's first fill beat has arrived. The store then sends A's spill and B's fill
header again, and slot 3 still holds A until B's first beat confirms the spill.

A move ends when its checkpoint has been written and its end token count has run
down to zero. The stream then goes to ``slot k`` and the slot goes idle and
becomes the newest, or, when the stream was marked or not checkpointed, the
stream goes to ``none`` and a checkpointed slot goes free. A STREAM_RESET for a
stream in a slot frees the slot at once, for a stream in chip memory forgets it
at once, and for a moving stream sets the mark of its move record.

Word transfer
~~~~~~~~~~~~~

Restore and checkpoint words go in the lane's ring order, from entry
``(P / 32 + 1) mod 128`` of the restored stream, or from entry 0 for a checkpoint
alone. The engine reads restore word e before it writes checkpoint word e over
it. It takes the upper half of a checkpoint word only in a cycle in which the
write can go to the macro and the restore read of the same word has been issued,
which keeps the single port free of conflicts without a 256-bit write buffer.
Whether the writes are behind the reads is kept in a flop (``checkpoint_behind``)
rather than compared from the two counts, because that compare was the top's
longest path, on its way to a lane's ``checkpoint_ready`` (20.8 ps short at
sign-off). The flop is set by each read issue and cleared by the write that
catches up with the reads, and a read issue never comes with a write issue.

Every macro access is decided in one cycle, registered in an access register
(enable, write, address and data), and done in the next, so the macro pins are
driven from flops. Read data is therefore there two cycles after the decision.
The restore output register loads the header from the directory, or a word from
the macro output, and is cleared when its side register takes it. A restore
word goes out about every four cycles, well ahead of the lane's ten.

Spill beats are sent straight from the macro output, which holds its word until
the next read. Fill beats are paired in a 128-bit register, which the checkpoint
path also uses.

Token merge
-----------

Each lane's token bus from its column register enters a two-entry register at the
east edge. Every cycle the beat register takes the head token of every lane that
has one and puts kind 0 in the other slots, so the merge never waits on a lane.
The egress register drives ``out_data`` straight from flops. It has a skid entry,
and ``out_ready`` (410 ps outside) reaches only the main register's load enable
and the skid flag. The skid register loads with every beat taken, needed or not,
so its enable does not wait for ``out_ready``. Four flops beside the main
register say which slots hold an end token, so ``end_token_left`` does not
decode ``out_data``.
With ``out_ready`` high a token spends four cycles from the lane's token port to
``out_valid``: the column register, the input register, the beat register and the
egress register.

Spill and fill link
-------------------

Two asynchronous FIFOs of eight 129-bit entries carry spill beats with their
header flag to the fabric clock, and fill beats with ``fill_last`` back. Pointers
cross in Gray code through ``sync_cell``. The read data of each FIFO comes
straight from the write side's registers through the read pointer's multiplexer,
so the store's fill data needs a datapath-only maximum delay across the crossing
rather than a false path. The spill FIFO's read data goes into a port register on
the fabric clock, which drives ``spill_valid``, ``spill_header`` and
``spill_data``. The FIFO is read when that register is empty or its beat is taken,
so ``spill_ready`` reaches only the read pointer and the register's load enable.
Without the register the path from a FIFO word, written on the core clock, ran to
the pins and missed the scan shift budget by 2.1 ns in the first flat timing run.
A beat in the register when the link goes down is dropped unsent.

The store takes no status from the spill FIFO. It learns that a spill is safe
from the answer that comes back through the fill FIFO (see Switch engine).

Link handshake
~~~~~~~~~~~~~~

The core side drives ``request`` and the fabric side drives ``acknowledge``. Each
passes through a ``sync_cell``.

================ ================================================================
Core state       Behaviour
================ ================================================================
CORE_DOWN        request low. The core half of each FIFO is cleared from count 8.
                 At count 15, and once acknowledge is seen low, go to CORE_REQUEST.
CORE_REQUEST     request high, waiting for acknowledge.
CORE_UP          link_up. If acknowledge falls, go to CORE_DOWN with count 0.
================ ================================================================

================ ================================================================
Fabric state     Behaviour
================ ================================================================
FABRIC_DOWN      acknowledge low, FIFO halves cleared once request has been seen
                 low, during a fabric reset or after it. After 8 cycles with
                 request seen low, and request high, go to FABRIC_UP.
FABRIC_UP        acknowledge high, ports served from the FIFOs. If request falls,
                 go to FABRIC_CLOSING.
FABRIC_CLOSING   acknowledge high. Zero beats go out until the spill in flight
                 has 256 data beats, and fill beats are taken and dropped until
                 every fill or sync header sent has had its ``fill_last``. Then go
                 to FABRIC_DOWN.
================ ================================================================

The count in CORE_DOWN makes the core wait 8 cycles before clearing its
pointers, so the fabric has stopped reading them, and 7 more before raising the
request, so the fabric sees the cleared pointers before it sees the request.
The fabric clears its pointers only after it has seen the request low, which
happens only once the core has stopped using the FIFOs. Neither side therefore
ever reads a pointer of the other in the middle of a clear.

The fabric watches the request through its own reset as well. A fabric reset
drops the acknowledge, and the core then goes down, counts to 15 and raises its
request again. A reset longer than that (15 fabric cycles or more at the
engine's clocks) would otherwise hide the request's low phase, and the core
would wait in CORE_REQUEST for good. A low request seen before the reset
still counts if the fabric was down when the reset came, or had just gone up
without raising the acknowledge, because the core cannot have seen the link up
then and waits with its request high. In any other state the core may have been
up, so the fabric waits for the request to fall again.

At the ports these counts set the first header after a reset. A short fabric
reset is timed by the core's 16 cycles with the request low, and one of 8 fabric
cycles or more by the fabric's 8 cycles out of reset. The interface document
(Resets, Restart of the spill port) gives the edges.

Resets
------

Each domain has a ``reset_sync`` whose output asserts at once and releases on the
second edge. The ready and valid outputs (``in_ready``, ``out_valid``,
``spill_valid``, ``fill_ready``) are ANDed with their domain's synchronized reset,
so they drop the moment the reset asserts. For ``in_ready`` the parser applies the
gate to the ready bits ahead of its select, and the others are gated at the top. Every other flop resets
synchronously, and the lanes take the synchronized core reset.

Because the port handshakes close before any state register sees the reset, the
parser's transfer condition includes the synchronized reset, and so does the
fabric half's count of commands. Without this, a beat could be taken, or a
command counted, in the cycle the reset asserts without a transfer at the port.

The link FIFOs are different, because their words and pointers keep their values
through a reset and are read by the other clock. A reset that asserts between
edges must not reach their enables, or it could fall inside the capture window
of an edge that writes a word and leave some bits old behind a valid pointer.
Their enables therefore come from the link state alone, which the reset clears
at the next edge. At the edge that first sees a fabric reset, a spill beat can
still leave the FIFO into the port register, where it is dropped with the
register, and the beat on the fill port can enter the fill FIFO although the
port's ready is already low. That beat is the one chip memory holds, so its data
is right. If the store pops it before ``link_up`` falls, it takes the beat as
any other fill beat, and the interface specification (Resets) states which
commands are then not sent again. Otherwise the core's clear drops it.

A core reset alone clears the parser, the merge, the store's directory and slot
table and the core half of the link. The fabric side sees the request fall,
closes the command in flight as above, and only then lowers the acknowledge. The
core raises its request again once it sees that, so the first command after the
reset meets a clean link.

A fabric reset alone puts the fabric half in FABRIC_DOWN at once, with
``spill_valid`` low and ``fill_ready`` high, so fill beats offered in the first
cycle after the release are taken (and dropped, since chip memory owes none after
its own reset). The core sees the acknowledge fall, drops ``link_up``, clears its
FIFO halves and comes back up through the handshake. The store keeps every slot
and directory entry, sends an unconfirmed spill again in full, and then the fill
or sync whose answer was cut, each from its header.

Sizes
-----

A trial synthesis of ``match_engine`` at the slow corner, with the lanes as black
boxes, gives 34,935 cells, 8,412 of them registers, against the estimate of 16,000.
About half is the store: the directory alone has 2,240 flops (64 streams of place,
slot, position and history) with their read and write multiplexers. The two link
FIFOs hold 2,056 flops. The ready bits and their next-state logic cost about 1,250
cells and 69 registers (33,680 cells with the registered ``in_ready`` of the first
version). OPEN_SEGMENT and the backlog bits added about 500 cells and 36 registers
(33,695 to 34,191 cells in one synthesis run before and after).

The path from ``in_tag`` to ``in_ready`` has 162 ps between the two 360 ps port
budgets (909 - 360 - 360 - 27). A first version kept a 64-bit ready vector and
selected it by ``in_tag``, which took 198 ps in seven gates. The compare of
``in_tag`` with the four lane tags and the start tag synthesized at 142 ps in six
gates, with about 1,200 fewer cells, and is the form in the RTL.

================================ ========= =============================================
Item                             Size      Reason
================================ ========= =============================================
staging per lane                 2 beats   two beats per lane, as specified
ready bits                       64        one per stream tag, so ``in_ready`` is a
                                           select of flops
link FIFOs                       8 entries a beat's pointer needs up to 3 fabric cycles to
                                           cross and its return 3 core cycles, about
                                           6.5 ns or 5.2 beats at 800 MHz, so 8 entries
                                           keep the fabric side from waiting
core handshake count             4 bits    8 cycles to clear, 15 to request
fabric dwell in FABRIC_DOWN      8 cycles  the core pointers settle before acknowledge
spill beats left                 9 bits    256 data beats
fills owed                       2 bits    at most one fill or sync is outstanding
end tokens outstanding per lane  8 bits    a lane holds at most the 64 tokens of its FIFO
                                           and the positions in its pipeline
restore word interval            4 cycles  decide, access register, read, output
                                           register, against the lane's 10
================================ ========= =============================================

Checks
------

The top was linted together with the lane RTL as it stands, with no warning in
the top's files. The testbench (``make bench``) passes all eleven runs with
``latency_cycles`` 48 and ``latency_spread_cycles`` 0 in each, and so does the same
list in the four-state simulator.

Before the testbench existed, a smoke bench of the top with a chip-memory model,
first around a behavioural lane that compares every restored window with the one
it checkpointed, and then around the lane RTL with its tokens decoded back to the
input, gave these results. That bench is not part of the repository.

=================================== ========================================================
Case                                Result with the lane RTL
=================================== ========================================================
one stream, three segments, reuse   tokens decode, latency 48 for every byte
four streams interleaved            1.00 byte a cycle per lane in steady state, latency 48
five streams, no segment end        97 internal flushes and swaps, restore request to
                                    grant 1,347 to 1,355 cycles, latency 48
14 streams in bursts of 64 bytes    150 spills, 148 fills, 2,663 matches across restores
14 streams of 4 KB and more         33 spills, 28 fills, fill switch 2,316 to 2,329 cycles
fabric reset in 4 spills and 4      every cut command repeated from its header, restores
fills                               decode
core reset in the middle of a spill spill padded at the fabric side, traffic after the
                                    reset decodes
STREAM_RESET of a stream held by a  no checkpoint, end token leaves before the stream's
free lane, out_ready at 20%         new tokens, new segment starts at position 0
beats without bytes, empty segment  no effect, end token only
=================================== ========================================================

The same cases ran in a four-state simulation around the behavioural lane, with
no unknown ``in_ready``, ``out_valid``, ``spill_valid``, ``fill_ready`` or
``spill_header`` after the core reset. Not yet checked: the scan chains (the top's
own chains are tied off until they are stitched), equivalence, and timing after
placement.
