Lane pipeline
=============

A lane takes one byte a cycle from its feed port and gives one token for every
position that no earlier match covers. Each position p passes through a fixed
pipeline of 15 stages that never stalls. The only place where anything waits is
position entry, in front of stage H, where the token credit can hold positions
back. This page explains how the pipeline keeps the token rules of the interface
specification (section Token rules) exactly, and what we had to decide where the
specification leaves a choice.

All cycle numbers below count from the cycle E in which p is in stage H. A byte
taken at the feed port in cycle f sits in the input register in cycle f + 1, is
in the byte ring from cycle f + 2, and its position enters at E = f + 25 unless
the credit holds it. The input register delays every byte by the same cycle, so
the byte presence rule of the interface specification, which only compares feed
cycles of one segment, holds unchanged.

Stages
------

========= ======== ===================================================================
Stage     Cycle    Work
========= ======== ===================================================================
H         E        bytes p to p+2 from the ring, hash, bank read address
B         E+1      bucket from the bank or the bypass, p shifted in and written back
D         E+2      four distances, range check, lost way, window word addresses
W         E+3      two words from each used copy, or a copy's write
A         E+4      words taken from the copy or the ring, aligned to the candidate
C         E+5      eight bytes compared with bytes p to p+7 that are present
S         E+6      best way, greedy decision, start of a continuation
7 to 12   E+7...   token stages, which carry the continuation (below)
T         E+13     token written into the token FIFO
========= ======== ===================================================================

With the FIFO empty, the token is offered at the token port in cycle E+14, which
is f + 39. The end token of a segment is an item of its own. For a last byte it
enters one cycle after that byte's position, and for a flush item 25 cycles after
the item was taken, but never before the positions of its segment.

A continuation takes the read slots of the three cycles after S and uses the best
way's compare unit:

=== ========= ========== =========== ============
k   Read (W)  Align (A)  Compare (C) Bytes
=== ========= ========== =========== ============
1   E+7       E+8        E+9         p+8 to p+15
2   E+8       E+9        E+10        p+16 to p+23
3   E+9       E+10       E+11        p+24 to p+31
=== ========= ========== =========== ============

The positions whose slots these are entered at E+4 to E+6 and are at most p+6,
so a match of eight or more covers them and their own compare results are never
used. The final length is known in cycle E+12 and patches the token as it moves
into stage T. A position p+8 reaches S at E+14 at the earliest, so the greedy
decision always sees the final length. We start a continuation only when
MAX_LENGTH is above 8, since the result would be capped anyway.

Byte ring, lookahead and write buffer
-------------------------------------

The lane keeps the newest bytes of the stream in a 64-byte ring, written at
position modulo 64 from the input register. The same ring serves as the
lookahead for positions still to enter and as the write buffer for words that
not every window copy has taken yet. Reads are by word: stage H reads two words
around p, stage A gets three consecutive words, stage C eight bytes from any
position, and the window writes one even and one odd word.

The ring has to hold every byte from the oldest one still needed up to the
newest one taken. The oldest needed byte is the start of the lowest word that a
copy has not been written with. In normal flow a copy is at most one word behind
the word of the position at W, and for the three cycles of a continuation at
most two, because its write slot may have gone to the continuation. The position
at W is at most three behind the next position to enter (p_H), so the lowest
unwritten byte is at least p_H - 26, and the bytes of the oldest compare are all
newer. That leaves 64 - 26 = 38 bytes of lookahead, and feed_ready is low while
38 bytes wait to enter. Steady flow uses 24 of them (the entry timer), and the
remaining 14 absorb the feed while entry is held. The write buffer is the part
of the ring behind p_H, at most 26 bytes.

A byte written in the cycle before stage A would miss the ring words that A
takes a cycle early, so that byte is kept aside and patched into them. It can
matter: a candidate byte at or after p has to be present at A whenever byte p+j
is present at C.

Head banks
----------

Every bank does its own read-modify-write. The read address is set in the
request cycle, and in the next cycle the bucket is shifted and written back. The
macro returns the old row when a read meets a write of the same row, so a request
that follows one to the same row in the next cycle takes the registered write
data instead (the bypass). The stamps to shift in are formed from registers
while the macro is read, so the loop from the macro's read data to its write data
is only the bypass multiplexer and one 4:1 multiplexer per slot. Stage H and the
rehash unit share the banks and are never active at once. During the first 128
cycles after reset all rows are written with stamp 0.

Window copies
-------------

Copy w holds window word m (bytes 8m to 8m+7) in row m[8:1] of its even or odd
macro, by m[0]. A first compare reads words a and a+1 of the candidate start,
one from each macro. Each copy keeps a count of the words it holds. A word that
the copy does not hold yet is taken from the ring in stage A, and so are bytes at
or after p.

The copies are written only in whole words. Word m may be written once every
position up to 8m+7 has passed W, so the target of every copy is the word of the
position at W. A copy behind its target writes in any slot in which it has no
read:

* the W slot of a position p with p mod 8 = 2w, which does not use way w (the
  lost candidate of the interface specification),
* a bubble at W,
* a W slot whose candidate for way w is out of range.

A copy two words behind writes both words in one cycle, one on each macro, with
the even and odd write data from the ring. When a continuation reads copy w in
the slot where it would write, the write yields: the copy takes the first slot
after the continuation's reads (E+10), whatever that slot holds. That slot
belongs to a position at most p+7, which the match covers, so overriding its read
changes no token. At the end of a segment the copies catch up in the bubbles,
so the lane only reports itself drained once every copy holds every complete
word.

Example: at p = 8n+4, copies 0 and 1 already hold word n-1 (written at 8n and
8n+2), copy 2 writes it now, and copy 3 writes it at 8n+6 at the latest. A
candidate of copy 3 in word n-1 read at 8n+4 or 8n+5 is taken from the ring.

Token FIFO and credit
---------------------

The FIFO holds 64 tokens. The oldest one sits in the output register at the
pin and the others in 63 entries of storage behind it. A token from stage T goes
straight into the output register when the storage is empty, so the port sees
exactly what a plain 64-entry FIFO would give. Let in-flight be the number of
items (positions and end items, covered or not) in stages B to T, that is, the
items that entered in the previous 13 cycles. A position may enter in a cycle
only if the free entries exceed in-flight, so every token finds room. A cycle in
which token_valid is high and token_ready low sets the hold, and while the hold
is set a position enters only in a cycle in which the FIFO is empty. The FIFO
being empty clears the hold.

Backlog report
--------------

A position whose timer has run out while entry is held waits in the eligible
count, and it enters one a cycle once entry resumes. While the count is
not zero the lane is behind its due cycles, and the interface specification asks
the port to take no more of the stream's beats until it has caught up. The lane
tells the parser through feed_ready, which has no other meaning while no item is
offered:

* In the first cycle in which the eligible count is not zero, feed_ready is low,
  whether or not an item is offered. The column register then shows the lane
  blocked even when bytes arrive every cycle.
* In every later cycle with a non-zero count, feed_ready is low if no item was
  offered in the cycle before, and otherwise follows the lookahead as usual.

So the lane keeps taking the bytes that the parser already holds, and the
lookahead fills to 38 bytes while entry is held, but an empty feed bus with
feed_ready high for two cycles in a row means that nothing is overdue. The parser
reopens the stream's beats only then, and only once it holds none of the lane's
bytes (see the top level design). A byte taken after that is due by the port's
rule and enters exactly 23 cycles after it was due, because every position ahead
of it enters at its own timer.

For example, lane 0 runs on literals with a byte every cycle and out_ready goes
low for 100 cycles. In the engine's testbench the eligible count becomes non-zero
5 cycles after out_ready falls, and feed_ready drops for that one cycle. The
lookahead fills to 38 bytes and the parser's staging to two beats. When the FIFO
has emptied, the eligible positions enter one a cycle while the parser's bytes
flow in behind them, and the count reaches zero when the last of them has
entered, 159 cycles after out_ready fell.

Checkpoint and restore
----------------------

A start item is taken only once the previous segment has drained (no item
waiting or in the stages and every copy written). The sequence below assumes
that the store and the checkpoint port are always ready. It was worked out
before the pin registers, which add three cycles to it in all (below).

========== ===================================================================
Cycle      Action
========== ===================================================================
0          start item taken
1          checkpoint header taken (position, history length, tag)
2          restore header taken, rehash unit started
3          copy 0 rows 2e read, for the first entry e = (P / 32 + 1) mod 128
4          read data merged and registered
5          checkpoint beat 0 taken (words 4e and 4e+1)
6 to 8     the same for rows 2e+1, beat 1 (words 4e+2 and 4e+3)
9          restore word e taken, rows 2e written in every copy
10         rows 2e+1 written from the held upper half
11 to 16   the next entry's checkpoint beats, then a wait for the pace
9 + 10i    restore word i taken, i from 0 to 127 (the last in cycle 1279)
1290       last word hashed in steps 1290 to 1299, then the queues drain
1301       rehash finished
1304       first byte taken
========== ===================================================================

Restore words are registered at the pin, so restore_ready opens one pace step
early and each word is handled in the cycle where the pace allows it, which
keeps one word every 10 cycles. From the start item at the port to the first
byte taken, the lane's part of a switch measures 1,307 cycles in the lane's own
testbench, against the specification's restore bound of 1,500 for the whole
switch.

The merge in cycle 4 replaces the bytes below the held position's offset in its
partial word (window word P_held[11:3]) with the ring's bytes. The upper bytes of
that word are still the bytes 4,096 back. When the restored stream's last entry
(P / 32) is taken, its partial word is loaded into the ring, so the lower bytes
of word P[15:3] come back as the newest bytes of the stream. Every copy then
holds every word below P[15:3]. A checkpoint alone reads entries 0 to 127 at six
cycles an entry and takes 772 cycles. With neither restore nor keep the segment
starts at position 0 with no history.

Restore word k is hashed once word k+1 has arrived, because its last group needs
two bytes of the next word. Each word gives ten steps: groups 0 to 7 of the word
in the first eight, none in the last two. In every step each bank first takes the
entry at the head of its queue, and then the group's inserts are appended, one
entry per bucket in the order of each bucket's first insert. A queue is a ring of
16 entries, so when more than 16 are held the appended entries overwrite the
oldest, and the inserts of those entries are counted as dropped. The steps stall
(pops included) while the next word is late, so the tokens never depend on when
the words arrive. The group, bank and row of the next step are formed a cycle
ahead.

Pin registers
-------------

The port budgets of the lane assume a register at every pin, so each output is
driven by a flop with nothing after it. The ready and valid flops are cleared
by the lane's synchronous reset, which the top releases from its own reset
synchronizer, so no input pin of the lane reaches an output pin without a
register.
feed_ready and restore_ready are loaded from the next state of the logic behind
them. The token port behaves exactly as before the registers were added, cycle
for cycle. The feed, checkpoint and restore handshakes of a switch move by the
cycles given above and below.

====================================== ======================================================
Pin                                    Register
====================================== ======================================================
feed_ready                             ready flop, from the next segment state, lookahead and
                                       eligible count
feed_valid, feed_kind, feed_data       input register, 31 flops loaded on a take
token_valid, token_data                output register of the token FIFO
token_ready                            load enable of the output register and the storage pop
restore_ready                          flop, from the next control state and pace
restore_valid, restore_data            restore word register, 257 flops loaded on a take
checkpoint_valid, checkpoint_data      offer flop and beat register (as before)
checkpoint_ready                       next control state
====================================== ======================================================

The two ready inputs cannot be taken into a flop first, because the lane has to
move its output register in the same edge as the transfer. Each drives only the
load enables of the registers behind its port and the next state, a few gates
inside the 632 ps that the 250 ps budget leaves.

An item taken at the feed port is handled a cycle later, so feed_ready counts a
byte in the input register towards the lookahead limit, and drops for one cycle
after any other kind of item. In steady flow this never holds a byte back. The
extra cycle at the input is won back by the token stages, which end one cycle
earlier because the continuation patch already lands in the last of them. The
lane's feed-to-token offset is therefore still 39 cycles, and the engine's
latency stays at 48.

Rules the specification leaves open
-----------------------------------

* A flush item ends the segment with bit 23 of the end token equal to bit 0 of
  its feed_data. A last byte never sets bit 23.
* A byte or flush item while no segment is open, or a start item while one is,
  is taken and ignored.
* With both restore and keep set, restore wins.
* MAX_LENGTH and MAX_DISTANCE of a start item are used as given. The parser
  clamps them.
* The drop count of an end token counts inserts, not queue entries. It is 0 for
  a segment that did not start with a restore.
* Rehash group g runs in step 10 * (g / 8) + g mod 8 of the restore.
* The lookahead holds at most 38 bytes (above), counting a byte in the input
  register.
* Entry after back-pressure resumes in the first cycle in which the FIFO is
  empty.
* A position is overdue while it is counted as eligible, that is, due at stage H
  and held. Positions still in the entry timer count as on time, even when their
  bytes were taken late, because they enter at their own timer once nothing is
  eligible.
* Under held entry the tokens follow the physical rule of the interface
  specification (section Byte presence). The reference model covers only
  unheld entry, so its tokens differ there.

Sizes
-----

The figures come from a trial synthesis of match_lane alone at the slow corner,
with the macros' typical Liberty, so they are estimates. That synthesis came
before the pin registers, which add about 170 flops: 32 at the feed port, 130
net at the restore port (the registered word replaces the held upper half), and 7
at the token port, where the output register replaces one storage entry.

================= ======== ==================================================
Unit              Flops    Main content
================= ======== ==================================================
lane_input        827      ring 512, align words 192, timer 48, counters
candidate_compare 764      four ways of 191, mostly the aligned bytes
match_select      213      token stages, continuation state
token_fifo        1,748    64 entries of 27 bits (constant bits removed)
rehash_unit       2,283    queues 1,600, two restore words 512
head_banks        374      bypass copies 256, pending requests
lane_control      374      checkpoint beat 128, restore upper half 128
history_window    56       word counts of the copies
stages H to S     233
total             6,872    26,384 cells, about 20% over the plan's 22,000
================= ======== ==================================================

Most of the excess over the plan is the token FIFO and the rehash queues, which
are flops, and the align and compare multiplexers. The FIFO and ring entries, the
rehash queue entries and the held words are clocked through 195 clock gates.

Timing
------

The trial synthesis meets 909 ps with the layout estimate and still meets 820 ps,
so about 90 ps remain for the layout. The loops and stages with the least slack
are these:

* Bank read address: the rehash queue head or stage H's ring read and hash,
  about 57 ps ahead of the macro's address setup before repair.
* Bucket read-modify-write: from the bank's read data (218 ps typical, 240 ps
  derated) through the bypass and the shift to the write data, 310 ps of slack
  before repair. It is shallow because the bypass select and the new stamps come
  from registers.
* Window write schedule: the W position's target word against each copy's count,
  then the macro address. This is the tightest path into a macro.
* Stage S: the best way by comparing every pair at once, the length and the
  covered count, which feeds back every cycle.
* Stage A: read data, the choice between copy and ring, the 8:1 align.

The ring bases of stages A and C are registered a stage early, and the
candidate's start stamp is carried to S, so neither stage has an adder in front
of its multiplexers.

Instances
---------

The macros are placed by these instance paths, which stay as they are:

================================================== =====================
Path                                               Macro
================================================== =====================
u_head_banks/gen_bank[b].u_bank/u_macro, b 0 to 3  fakeregfile_128x64
u_history_window/gen_way[w].u_even/u_macro         fakeram_256x64
u_history_window/gen_way[w].u_odd/u_macro          fakeram_256x64
================================================== =====================

The bank of bucket h is h[1:0]. The even macro of copy w holds the words with
an even index and the odd macro the others, so the two face each other across
way w's align and compare logic.
