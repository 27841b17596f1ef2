Ningaui-CMP interface
=====================

The match engine turns tagged byte streams into LZ77 tokens for the Huffman
encoder. Bytes come in on the west ingress port, tokens leave on the east egress
port, and the north spill and fill ports connect the context store to chip
memory. Everything here is seen at the ports of ``match_engine``, or at the ports
of ``match_lane`` where the section says so, and is enough to build a testbench
or a model from.

Ports of match_engine
---------------------

All core ports are timed to ``core_clk`` and the spill and fill ports to
``fabric_clk``. A transfer takes place at a rising edge where valid and ready
are both high. Once valid is high, valid and the beat stay unchanged until the
transfer, on every port and from either side. The exceptions are the resets
(see Resets). While a domain is in reset, the engine drops a beat that it offers
on the domain's ports and that has not been taken, and a source may withdraw its
own. A core reset also makes the spill port drop a beat that chip memory has not
taken, and offer a zero beat in place of a spill's data beat.

============== ===== ======= =========================================================
Port           Dir   Width   Meaning
============== ===== ======= =========================================================
core_clk       in    1       core clock, 909 ps
core_rst_n     in    1       core reset, low active, asynchronous assert
fabric_clk     in    1       fabric clock, 1,250 ps, asynchronous to core_clk
fabric_rst_n   in    1       fabric reset, low active, asynchronous assert
in_valid       in    1       ingress beat offered
in_ready       out   1       ingress beat taken
in_data        in    64      bytes of a data beat, or address and value of a configuration write
in_tag         in    6       stream tag, 0 to 63
in_bytes       in    4       valid bytes of a data beat, 0 to 8, from byte 0 up
in_last        in    1       the segment of the stream ends with this beat
in_config      in    1       the beat is a configuration write
out_valid      out   1       egress beat offered
out_ready      in    1       egress beat taken
out_data       out   128     four 32-bit tokens, lane i in bits 32i+31 to 32i
spill_valid    out   1       spill beat offered
spill_ready    in    1       spill beat taken
spill_data     out   128     command header or spill data
spill_header   out   1       the beat is a command header
fill_valid     in    1       fill beat offered
fill_ready     out   1       fill beat taken
fill_data      in    128     fill data
fill_last      in    1       last beat of a fill
scan_en        in    1       scan shift enable; 0 in functional mode
scan_in        in    104     scan chain inputs
scan_out       out   104     scan chain outputs
============== ===== ======= =========================================================

The scan chains are numbered as follows: chains 20i to 20i+19 belong to lane i,
chains 80 to 99 to the top's ``core_clk`` registers, and chains 100 to 103 to
its ``fabric_clk`` registers.

Ingress beats
-------------

A beat with ``in_config`` low is a data beat of stream ``in_tag``. Its
``in_bytes`` bytes are, in stream order, ``in_data[7:0]``, ``in_data[15:8]``
and so on. Bytes above ``in_bytes`` are ignored. ``in_last`` ends the segment
after the beat's bytes. A beat with no bytes and ``in_last`` high ends a segment
without adding data, and a beat with no bytes and ``in_last`` low has no effect.

A segment is the run of a stream's bytes from its first beat after the previous
segment end (or from its OPEN_SEGMENT write) up to the next ``in_last``. A stream keeps its history across
segments: a match may reach back into earlier segments of the same stream, but
never forward past the end of the segment that is being compressed.

A beat with ``in_config`` high is a configuration write. ``in_data[7:0]`` is the
register address and ``in_data[63:32]`` the value. ``in_tag`` names the stream
for per-stream registers. ``in_data[31:8]``, ``in_bytes`` and ``in_last`` are
ignored.

Configuration registers
-----------------------

======= ================ ======= ==================================================
Address Name             Reset   Meaning
======= ================ ======= ==================================================
0x00    MAX_LENGTH       32      longest match emitted; written values are clamped to 3 to 32
0x01    MAX_DISTANCE     4096    farthest distance used; clamped to 1 to 4096
0x02    STREAM_RESET     none    the stream ``in_tag`` starts its next segment with no history
0x03    OPEN_SEGMENT     none    the stream ``in_tag`` opens its next segment now, ahead of its data
======= ================ ======= ==================================================

Writes to other addresses have no effect. A segment opens with its OPEN_SEGMENT
write, or with its first data beat when no OPEN_SEGMENT came before it. Settings
are taken in port order: a segment uses the MAX_LENGTH and MAX_DISTANCE written
by the last configuration beat accepted before the segment opened, and keeps
them to its end. A write in the middle of a segment therefore takes effect at
the next segment of each stream.

OPEN_SEGMENT lets the source hide a lane switch. The write is taken like any
configuration beat, and the placement of the stream (see Stream placement) then
runs behind the port, while the port goes on taking beats of the other streams.
The stream's own data beats wait at the port, with ``in_ready`` low, until its
lane can take bytes. A source that sends the stream's first data beat at least
1,500 cycles after the write finds the lane ready, so no lane but the switching
one loses input. OPEN_SEGMENT for a stream that has an open segment has no effect.

After STREAM_RESET, the stream's next segment that starts after the write (in
port order) starts at position 0 with a history length of 0, whether the stream
was in a lane, in the store or in chip memory. A context in a store slot or in
chip memory is discarded at once and its slot becomes free. A stream in a lane
or moving out of one is marked instead, and the mark is acted on at its next
segment start, when it loses its lane (it is then not checkpointed), or when
its move ends (its slot then becomes free). An open segment of the marked
stream runs on unchanged.

Tokens
------

Every token is 32 bits. Bits 31:30 give the kind and bits 29:24 the stream tag.

======= ============ ======================================================
Kind    Name         Fields
======= ============ ======================================================
0       none         the slot is empty; all other bits are 0
1       literal      bits 7:0 the byte; bits 23:8 are 0
2       match        bits 17:12 the length, 3 to 32; bits 11:0 the distance minus 1; bits 23:18 are 0
3       end          bit 23 set for an internal flush; bits 11:0 the inserts dropped by the restore that started the segment, saturating at 4095; other bits 0
======= ============ ======================================================

A match of length L at distance D at position p repeats the L bytes that start
at position p - D. The bytes may overlap the match itself (D smaller than L), as
in Deflate.

For each segment, the lane gives one literal or match token for every position
that no earlier match of the segment covers, in position order, and then one end
token. All tokens of a stream come out in stream order, also when the stream
moves between lanes.

Egress beats
------------

Each beat carries one slot for each lane. Lane i always uses slot i, so a lane
adds at most one token a beat. ``out_valid`` is high when at least one slot
holds a token. Empty slots carry kind 0.

Token rules
-----------

The model and the RTL give exactly the same tokens from the rules below. A
lane compresses one segment at a time. ``P`` is the stream's position, its byte
count modulo 65,536, and ``hist(p)`` is the number of stream bytes before
position ``p`` that the lane holds, at most 4,096. A fresh stream starts at
``P = 0`` with ``hist = 0``. The history length grows by one with every byte and
saturates at 4,096.

Hash and buckets
~~~~~~~~~~~~~~~~

The hash of position p is::

  h = ((b[p] << 6) ^ (b[p+1] << 3) ^ b[p+2]) & 0x1ff

with the bank in ``h[1:0]`` and the row in ``h[8:2]``. Each of the 512 buckets
holds four 16-bit position stamps, slot 0 the newest. Inserting p shifts the
bucket: slot 3 is lost, slots 0 to 2 move down, and p goes into slot 0. Banks
are cleared to stamp 0 by the lane after a core reset, before its first segment,
and are never cleared again: a new stream finds the stamps of the streams that
used the lane before it. A stamp is only a hint, so old content costs
compression and never correctness.

Position p is inserted when bytes p+1 and p+2 are present when p enters stage H
(see byte presence below). Its candidates are the four stamps that the bucket
held just before p's insertion, way w taking slot w.

Candidates
~~~~~~~~~~

Way w's candidate at position p has the distance ``d = (p - stamp) mod 65536``.
It is used only if ``1 <= d <= min(MAX_DISTANCE, hist(p))`` and it is not lost
to a window write. Position p loses way ``(p mod 8) / 2`` when p is even
(positions 0, 2, 4 and 6 modulo 8 lose ways 0, 1, 2 and 3), because that copy of
the window is written in p's read slot. An odd position loses none.

Each used candidate is compared byte by byte from its start. ``n_w`` is the
number of leading equal bytes of way w among bytes p to p+7, where a byte that
is not present at its compare stage counts as unequal. The best way has the
largest ``n_w``, and among equal ones the smallest distance, and among equal
distances the lowest way. When the best ``n_w`` is 8, the lane continues with
that way alone for bytes p+8 to p+31, and the length is 8 plus the leading equal
bytes found there. Otherwise the length is ``n_w``. The length is then capped at
MAX_LENGTH.

Decision
~~~~~~~~

Positions are decided in order. A position covered by an earlier match of the
segment gives no token. Otherwise a length of 3 or more gives a match token with
that length and distance, covering the next length - 1 positions, and a shorter
one gives a literal. Every position is hashed and inserted under the rule above,
covered or not.

Byte presence
~~~~~~~~~~~~~

Byte ``q`` of a segment is due at the lane in the cycle given by the ingress
port (see latency below). Position p enters stage H exactly 23 cycles after its
byte is due, and byte p+j takes part in p's comparison only if it belongs to the
same segment and::

  due(p+j) <= due(p) + 23 + c(j)

with ``c(j)`` = 5 for j from 0 to 7, 9 for j from 8 to 15, 10 for j from 16 to 23
and 11 for j from 24 to 31. Bytes p+1 and p+2 count as present for the insert
when ``due(p+2) <= due(p) + 23``. With a source that keeps a lane busy every byte
up to p+31 is present, and only the segment end limits a match.

These rules hold until ``out_ready`` holds back an egress beat. From that edge
until the lane has caught up (see Back-pressure), a byte due after that edge takes
part only if it has arrived by its compare stage.

Restore and rehash
~~~~~~~~~~~~~~~~~~

A restored stream's window is loaded from its slot, and its tail is inserted
again into the lane's banks before its first byte enters. The banks keep the
stamps of earlier streams that the inserts do not push out. The rehashed
positions are those from ``max(P - hist, 32 * floor(P / 32) - 4064)`` to
``P - 3``, in increasing order, where P and hist are the restored values. They
go in groups of four consecutive positions, one group a cycle, starting with the
group whose first position is ``32 * floor(P / 32) - 4064``, and eight groups
every ten cycles. Positions of a group outside the range are not inserted.

Each bank has a queue of 16 inserts. In each cycle each bank first writes the
entry at the head of its queue into its bucket, and the group's inserts are then
appended. Inserts of one group into the same bucket form one entry, which shifts
them in oldest first. When a queue then holds more than 16 entries, the oldest
are dropped and counted. The count goes out in the segment's end token.

Latency
-------

The cycle in which a byte is due is counted from the ingress port. A beat is
accepted at edge ``a`` (``in_valid`` and ``in_ready`` high). Byte i of the beat
is due at ``max(a + i, due(q - 1) + 1)``, where q - 1 is the stream's previous
byte of the same segment; the first byte of a segment is due at ``a + i``. A
token leaves at a fixed offset from the due cycle of its first byte, 48 cycles
by design, and the same for every token of every lane while the lane has no
backlog and ``out_ready`` is high. The end token leaves at the same offset after
the cycle in which the last byte of its segment was due plus one. An ``in_last``
beat without bytes accepted at edge ``a`` counts as a byte due at
``max(a, due(q - 1) + 1)``, or at ``a`` for an empty segment, and the end token
leaves 48 cycles after that.

The end token of an internal flush leaves 48 cycles after the later of the cycle
in which the placement decides the flush and the last byte's due cycle plus one.
The placement decides at the edge at which the new segment's opener is first
offered, for a data beat, or accepted, for an OPEN_SEGMENT write (see Stream
placement). When the opener has to wait at that edge, because its stream is
moving out of a lane (rule 1), another placement is in progress, or the beat
accepted before it still waits in the parser for room in its lane, the decision
waits too and comes at the edge at which that wait ends.

The first beat of a segment is accepted only once its lane can take its bytes at
once, so the wait for a lane switch, a restore or the end of the previous
segment shows as ``in_ready`` held low at the port and not as latency. This also
holds for the first data beat after an OPEN_SEGMENT write.

Back-pressure
-------------

Each lane's token FIFO holds 64 tokens. A position enters stage H only while the
FIFO's free entries exceed the positions in the stages and on the token path, so
no token is ever lost. Once ``out_ready`` has held a lane's token back, entry
stays held until that lane's FIFO is empty. Bytes behind a held entry wait in the
lane's lookahead and in the parser, and ``in_ready`` goes low for a beat whose
lane has no room.

The lane has a backlog from the first cycle in which its entry is held until it
has caught up: the parser holds none of its bytes, and no position of the lane
waits past the cycle in which it would have entered without the hold. While the
lane has a backlog, ``in_ready`` is low for its data beats, so the backlog drains
at the lane's byte rate instead of moving to the input. The bytes of a beat
accepted after the backlog has ended are due by the rule above and leave with the
fixed latency of 48 cycles again.

For example, lane 0 runs on literals with input every cycle, and ``out_ready``
goes low for 100 cycles. Entry stops once the FIFO is full, the lookahead fills
to 38 bytes and the parser's staging to two beats. After ``out_ready`` returns
and the FIFO has emptied, entry resumes, the waiting bytes enter one a cycle, and
the port takes no beat of stream 0 until they have all entered. The next beat of
stream 0 is then accepted, and its tokens leave 48 cycles after their bytes are
due.

Stream placement
----------------

The parser sends the beats of a stream's open segment to the lane that holds
the segment. For the OPEN_SEGMENT write or the first data beat that opens a
segment it decides as follows, in order:

1. A stream that is moving out of a lane (see directory) waits, holding the port,
   until its move has ended.
2. A stream that is still held by a free lane goes back to that lane, without a
   restore.
3. Otherwise the lowest-numbered free lane takes it. A lane is free once its
   segment has ended (the ``in_last`` beat, or an internal flush, has been
   accepted), and every lane is free after reset.
4. When no lane is free, the parser ends the segment of the lane whose last beat
   was accepted longest ago (an internal flush), and that lane takes the stream.

A lane that takes a new stream first checkpoints the stream it held, unless that
stream was marked by STREAM_RESET, and then restores the new stream's context
from the store, filling it from chip memory first when it is there. While a
first data beat waits for its lane, ``in_ready`` is low and no other beat is
accepted. An OPEN_SEGMENT write holds the port only while rule 1 makes it wait,
or while the placement of another segment is still in progress. A placement is
in progress from the write or beat that opened the segment until the lane can
take the segment's bytes. Only one placement, and so one lane switch, is in
progress at a time.

Directory
---------

Every stream tag has one directory state.

=============== ===================================================================
State           Meaning
=============== ===================================================================
none            no context; the next segment starts fresh
lane i          lane i holds the context, with the segment open or ended
moving i        lane i is writing the checkpoint, or the stream's end token has not left the egress port yet
slot k          store slot k holds the context
spilling k      slot k is being written out to chip memory
memory          chip memory holds the context
filling k       slot k is being loaded from chip memory
=============== ===================================================================

A stream that loses lane i goes to ``moving i``, also when it is not
checkpointed because of a STREAM_RESET mark. It takes no lane until lane i has
written its last checkpoint word and the stream's end token has left the egress
port, which keeps its bytes and tokens in order. It then goes to ``slot k``, or
to ``none`` when it was not checkpointed. ``moving i`` also names the slot that
takes the checkpoint, and that slot stays busy until the move ends, so it is
never chosen for a spill while the end token waits at the egress port.

The new stream of a switch goes to ``lane i`` when the switch starts, or, when
it comes from chip memory, once its fill has written the last word. A switch
that only checkpoints (the new stream is fresh) takes a free slot, or else
spills the idle slot written longest ago and writes the checkpoint once the
spill is confirmed (see Spill and fill). A switch that only restores frees the slot after its last
word has been read.

Store slots
-----------

The store has eight slots of 4 KB, two in each 256x256 macro (slot k in macro
k / 2, words ``128 * (k mod 2)`` onward). Slot word e holds the stream bytes at
positions b with ``(b / 32) mod 128 = e``, byte ``b mod 32`` in bits
``8 * (b mod 32) + 7`` down. The slot also records the stream's tag, position and
history length.

A slot is free, idle (holding a stream at rest), or busy (being restored,
checkpointed, filled or spilled). When a new slot is needed, the store takes a
free slot, or else spills the idle slot that was written longest ago. A busy
slot is never chosen, and a spilled slot stays busy until its spill is
confirmed. A lane that takes a stream new to the store still checkpoints the
stream it held, so this also happens when the first new stream arrives after
eight others have filled the store.

A switch that restores a stored stream into a lane that checkpoints another
needs no free slot: the store reads the new stream's slot one word at a time and
writes the old stream's checkpoint word of the same index right after it. The
slot then holds the old stream.

Spill and fill
--------------

All transfers to chip memory go out on the spill port. A command starts with a
header beat (``spill_header`` high) in which ``spill_data[1:0]`` is the command
(1 spill, 2 fill, 3 sync) and ``spill_data[13:8]`` the stream tag (0 for a
sync). Other header bits are 0.

A spill is the header and 256 data beats. Data beat j carries half ``j mod 2``
of slot word ``j / 2`` (the lower half first), for words 0 to 127. A fill is a
header alone. Chip memory answers it on the fill port with 256 beats in the same
order, ``fill_last`` on the last one. A sync is a header alone, and chip memory
answers it with one fill beat with ``fill_last`` high, whose data is ignored.

Chip memory completes the commands in the order given, so a fill that follows a
spill of the same stream returns the spilled data. It sends the first beat of a
fill's or a sync's answer only once every earlier command has completed, and a
completed spill survives a fabric reset. A spill is therefore confirmed when the
first beat of the next answer has crossed the link to the core side. A fabric
reset that falls after the beat is taken at the fill port but before it crosses
makes the store send the spill again, and chip memory then writes the same data
twice. Until the spill is confirmed the store
keeps the spilled slot's content and keeps the slot busy. A spill that makes room
for a fill is confirmed by that fill's first beat. A spill that makes room for a
checkpoint (a switch that only checkpoints, with no free slot) is followed by a
sync, and the checkpoint is written once the sync's answer has arrived. The
stream's position and history length stay in the directory while it is in chip
memory.

For example, the store spills stream A from slot 3 and fills stream B into it.
A's last beat leaves the spill port and B's fill header follows. The first fill
beat of B confirms A, and only then is slot 3 written with B's data.

Where requests meet
-------------------

The outcome where two requests can meet on one resource is as follows.

=================== ===============================================================
Resource            Outcome
=================== ===============================================================
ingress port        Beats, configuration writes and STREAM_RESET writes act in port
                    order. A write that is accepted before a segment's first beat
                    applies to that segment, and one accepted after it applies from
                    the stream's next segment.
bucket              Positions are inserted in position order. A position that hashes
                    to the bucket that the previous position wrote sees that insert,
                    so its candidates are the bucket after every earlier insert. The
                    rehash inserts of one cycle into one bucket shift in together,
                    oldest first. Rehash and new positions never meet, because a
                    restored stream's first byte enters only after the queues are
                    empty.
window word         A position sees exactly bytes p - 4,096 to p - 1 of its stream,
                    whatever the order of the copy's writes and reads: bytes not yet
                    written to a copy come from the write buffer, and bytes at or
                    after p from the lookahead. A write that meets a continuation
                    read of the same copy waits for the next free slot, which belongs
                    to a covered position.
store macro         The store serves one lane switch at a time. Within a switch the
                    spill of the victim slot comes first, then the fill, then the
                    restore and checkpoint. Within a swap in place, slot word e is
                    read for the restore before the checkpoint word e is written.
slot                A slot that is being restored, checkpointed, filled or spilled,
                    or that holds the checkpoint of a stream still moving out of a
                    lane, is busy and is never chosen. A spilled slot stays busy until
                    its spill is confirmed.
stream              A stream is in one place at a time (see Directory). A beat of a
                    stream that is moving out of a lane waits at the port until the
                    move ends. A data beat of a stream that is being filled or
                    spilled waits at the port, because it needs a placement while
                    one is in progress, or its lane cannot take bytes yet. A
                    STREAM_RESET of such a stream is taken, and its next segment
                    starts fresh. A context that the switch leaves in chip memory
                    is then never read again.
egress slot         Each lane owns its slot of the egress beat, so tokens of
                    different lanes never compete. Their order across lanes is free,
                    and a stream's order is kept by the moving state.
spill port          Commands go out in the order the store issues them, and chip
                    memory completes them in that order. A spilled slot is written
                    again only after its spill is confirmed.
=================== ===============================================================

Resets
------

``core_rst_n`` and ``fabric_rst_n`` assert asynchronously and are released
through a synchronizer in their own domain. The ready and valid outputs of a
domain (``in_ready`` and ``out_valid`` for the core, ``spill_valid`` and
``fill_ready`` for the fabric) are low from the moment its reset asserts until
the synchronized release, so no port accepts or offers a transfer while the
logic behind it is in reset.

A core reset alone clears every stream context: all streams return to ``none``,
all slots are free and all lanes are empty. The fabric side first closes the
command in flight, that is every command whose header it has taken. It pads a
cut spill with zero beats up to its 256 data beats, and takes the remaining
beats of a fill's or a sync's answer up to ``fill_last`` and discards them. Only
then does the core side see the link again.

A fabric reset alone resets the chip-memory side of the link, which may lose
spill beats that chip memory has taken but not completed, and empties both
halves of the spill and fill FIFOs, so no beat of a cut fill is later taken as
data of the repeated one. The core keeps every slot and directory entry. Once
the fabric reset has ended, the store sends again, each from its header, first
the spill that is not confirmed, if there is one, and then the fill or sync
whose answer had not arrived in full. A beat that chip memory still offers on
the fill port at the edge that first sees the fabric reset can enter the engine
there, although ``fill_ready`` is low. An answer that this beat ends can then
count as arrived, and a spill that it would confirm as an answer's first beat
can count as confirmed. Such a command is not sent again. A slot that a cut
fill had partly written is written again from its first word.

After a reset, a transfer can take place at the third rising edge of the
domain's clock after the reset pin rises. At that edge ``in_ready`` is high for a
configuration beat, and ``fill_ready`` and the spill port's handshake work. A
data beat that opens a segment is accepted no earlier than edge 137 after
``core_rst_n`` rises, and at that edge when it has been offered since edge 123
or earlier.

Restart of the spill port
~~~~~~~~~~~~~~~~~~~~~~~~~

The two halves of the link come back together through a request and
acknowledge, each passed through a two-stage synchronizer, so the spill port
offers no header for a set number of ``fabric_clk`` edges after a reset. The
core side waits 16 core cycles with its request low before it asks again, and
the fabric side answers only after 8 of its cycles out of reset with the request
seen low. Edges are counted from the pin change or event named, edge 1 being the
first rising edge of ``fabric_clk`` after it. The header counts at the first
edge at which ``spill_valid`` and ``spill_header`` are both high. A command that
is waiting for the link is offered no earlier and no later than the table gives.

============ ============================================= =============================================
Reset        Earliest edge of the first header             Latest edge, for a command that waits
============ ============================================= =============================================
fabric alone the later of edge 17 after ``fabric_rst_n``   the later of edge 17 after ``fabric_rst_n``
             rises and edge 24 after it falls              rises and edge 25 after it falls
core alone   the later of edge 23 after ``core_rst_n``     the later of edge 24 after ``core_rst_n``
             rises and edge 16 after the close             rises and edge 16 after the close
both         the later of edge 17 after ``fabric_rst_n``   the later of edge 17 after ``fabric_rst_n``
             rises and edge 23 after ``core_rst_n`` rises  rises and edge 24 after ``core_rst_n`` rises
============ ============================================= =============================================

The close is the edge at which the fabric side takes the last zero beat of a
cut spill or the last ``fill_last`` it still owed, after a core reset that fell
with a command in flight. Without one that term drops out. Where the two columns
differ by an edge, the phase of the two clocks decides which one it is. The
figures hold at the clock periods of the ports table, with each synchronizer
passing a change at the second edge of its own clock. When a fabric reset falls
before the latest edge of an earlier one, the earliest edge counts its 24 edges
from the earlier fall and the latest its 25 edges from the last fall, and both
count their 17 edges from the last rise.

Only a fabric reset alone leaves the store a command to send: the unconfirmed
spill, or the fill or sync whose answer was cut. After a short reset the core
side sets the time, and after a long one the fabric side. For example, a fabric reset held
low across 2 edges in the middle of a spill gives the repeated spill header at
edge 24 or 25 after the pin falls, and one held low across 8 edges or more gives
it at exactly edge 17 after the pin rises. After a core reset, alone or with a
fabric reset, the store holds no context, so its first command comes only when
a placement needs a spill or a fill, well after the earliest edge.

Ports of match_lane
-------------------

The lane is timed to ``core_clk`` alone.

================== ===== ===== ==================================================
Port               Dir   Width Meaning
================== ===== ===== ==================================================
core_clk           in    1     core clock
core_rst_n         in    1     synchronized core reset from the top, low active
feed_valid         in    1     feed item offered
feed_ready         out   1     feed item taken
feed_kind          in    2     0 byte, 1 last byte of the segment, 2 flush, 3 start
feed_data          in    28    byte in bits 7:0, or the start fields
token_valid        out   1     token offered
token_ready        in    1     token taken
token_data         out   32    token
restore_valid      in    1     restore word offered
restore_ready      out   1     restore word taken
restore_data       in    256   restore header, then window words
checkpoint_valid   out   1     checkpoint beat offered
checkpoint_ready   in    1     checkpoint beat taken
checkpoint_data    out   128   checkpoint header, then half words
scan_en            in    1     scan shift enable
scan_in            in    20    scan chain inputs
scan_out           out   20    scan chain outputs
================== ===== ===== ==================================================

A start item (``feed_kind`` 3) opens a segment. Its fields are the tag in bits
5:0, checkpoint the held stream in bit 6, restore the new stream in bit 7, keep
the held stream's position and history in bit 8, MAX_LENGTH in bits 14:9 and
MAX_DISTANCE in bits 27:15. With neither restore nor keep the segment starts at
position 0 with no history. A flush item ends the open segment without a byte.
Its ``feed_data[0]`` is 1 when the parser ends the segment on its own (an
internal flush) and 0 for an ``in_last`` beat without bytes, and goes to bit 23
of the end token. A byte item of kind 1 ends the segment after the byte.

The lane takes a start item only once its previous segment has drained, and
completes the checkpoint and restore before it takes the first byte. For a
checkpoint it first sends a header beat (position in bits 15:0, history length
in bits 28:16, tag in bits 34:29), then two beats for each window word, the
lower half first. A restore starts with a header word (position in bits 15:0,
history length in bits 28:16), then 128 window words. When both are done, the
words go in ring order starting at entry ``(P / 32 + 1) mod 128`` of the
restored stream, and the lane sends checkpoint word e before it takes restore
word e. A checkpoint alone starts at entry 0. The lane takes one restore word
every 10 cycles.

The lane's ``token_data`` follows the token format above. Its
``feed_ready``, ``token_valid``, ``restore_ready`` and ``checkpoint_valid`` are
low while ``core_rst_n`` is low.
