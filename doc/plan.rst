Ningaui-CMP plan
================

Ningaui-CMP is the Deflate match engine of the offload processor. It takes
tagged byte streams on a 64-bit ingress port, finds LZ77 matches in each
stream's last 4 KB, and sends literals and length/distance pairs on a 128-bit
egress port to the Huffman encoder. Lengths run from 3 to 32 and distances from
1 to 4,096. The chip has four engines, and each engine has four lanes that each
take one byte per cycle at 1.1 GHz, so the chip compresses
4 x 4 x 8.8 Gb/s = 140.8 Gb/s.

A lane holds one stream at a time. Between streams it checkpoints its window
into the context store and restores the next stream's tail, so eight streams
share the four lanes, and streams beyond eight live in chip memory behind the
spill and fill ports. What is seen at the ports is specified in the Ningaui-CMP
interface document. This plan gives the structure, the budgets and the reasons
for the sizes.

Levels and units
----------------

The design has two levels. ``match_lane`` is a hardened partition, placed four
times. ``match_engine`` is the top, with the ingress parser, the context store,
the spill and fill interface and the token merge.

================== ====================================================================
Lane unit          Function
================== ====================================================================
lane_input         feed handshake, 40-byte lookahead, position entry timer, token FIFO credit
hash_unit          9-bit hash of bytes p, p+1 and p+2 (2 bank bits, 7 row bits)
head_banks         four 128x64 1R1W banks, 512 buckets of four 16-bit stamps, read-modify-write with bypass
history_window     one copy per way, each two 256x64 macros (even and odd 64-bit words), write buffer
candidate_compare  one per way: align 16 bytes to the candidate, compare 8 bytes a cycle
match_select       longest match, then nearest; continuation; literal or match decision
token_fifo         64 tokens of 32 bits
rehash_unit        four hashes a cycle from restored data, a 16-entry queue per bank
lane_control       stream position, history length, checkpoint and restore sequencing
================== ====================================================================

================== ====================================================================
Top unit           Function
================== ====================================================================
ingress_parser     beat decode, configuration registers, stream-to-lane table, per-lane byte feed
context_store      four 256x256 macros, eight slots of 4 KB, slot table and stream directory
spill_fill         command and data framing to chip memory, asynchronous FIFOs between the clocks
token_merge        one egress beat per cycle from the four lanes' tokens, skid buffer
================== ====================================================================

The lane pipeline is described stage by stage in the Lane pipeline document,
and the top's units in the Top-level design document.

Sizes
-----

The memories follow from the window and bucket sizes.

================== ================== ========================================== ==========
Wrapper            Macro              Use                                        Count
================== ================== ========================================== ==========
sram_128x64_1r1w   fakeregfile_128x64 head banks: 4 x 128 rows of one bucket     4 per lane
sram_256x64        fakeram_256x64     window copies: 2 x 256 x 8 bytes = 4 KB    8 per lane
sram_256x256       fakeram7_256x256   store: 4 x 256 x 32 bytes = 8 slots x 4 KB 4
================== ================== ========================================== ==========

That is 52 macros. A bucket of four 16-bit stamps is exactly one 64-bit row, so
a bucket read-modify-write is one read and one write of one bank. The window is
kept once per way because each way reads a different candidate in the same
cycle, and each macro has one port. WAYS (2 to 4) sets the number of copies and
compare units together, and is 4.

The register files and buffers are sized as follows.

* The lookahead needs about 40 bytes: a position waits 23 cycles after its byte
  arrives, and its compares reach 31 bytes ahead, up to 11 cycles after entry.
  The lane keeps the lookahead and the window's write buffer in one 64-byte
  ring, of which 26 bytes are the write buffer, so ``feed_ready`` falls when 38
  bytes wait. A busy lane holds about 24 bytes ahead of entry, so the margin
  only matters while entry is held.
* The token FIFO holds 64 tokens. The credit must cover the 15 stages and the 2
  cycles of token path, and the rest rides out egress stalls without holding
  entry.
* Each rehash queue holds 16 inserts, which keeps drops under 0.3% at 80% bank
  load (see restore below).
* The parser keeps two beats per lane, so the port can serve the other lanes
  while one lane's lookahead is full.

The first estimate was 22,000 cells per lane and 16,000 of the top's own. The
planned sizes are now the counts of the synthesized netlists: about 25,900
cells per lane and 34,600 of the top's own (25,905 and 34,592 in make_signoff_2),
about 138,000 cells in all before scan and placement repair. The
specification's limits keep 44,000 cells for the lane and 32,000 for the top,
and sign-off's size check allows 1.5 times each. The lane is well inside its
figure, and the top is 8% over its figure and inside the check. Neither level
is padded or cut to meet the first estimate.

The top is over its estimate because two of its arrays are flops. The store's
directory keeps the place, slot, position and history length of all 64 streams
(2,240 flops), and the spill and fill FIFOs keep their words (2,056 flops),
each array with its read and write multiplexers.

The first lane netlist came to about 26,000 cells, 7,300 of them flops, and
about 5,000 um2 once scan and placement repair were in, against the 2,900 um2
that the first outline assumed. The lane is 153.36 by 119.88 um. Its height
gives the band between its two macro rows enough horizontal tracks for the
wires from the west of the lane to its inner strip, and its width keeps its
partition utilization at 52%. Two lanes and their channel take 251.76 um of
the top's 257.85 um core height, so the top keeps its die of 520.02 by
260.01 um. WAYS
stays at 4: the lane is within its cell limit, the token FIFO, the rehash
queues and the restore buffers (about 4,000 flops) do not scale with the ways,
so two ways would save only about a third of the lane, and each way removed
loses a candidate for every position.

Throughput and latency
----------------------

A lane has no data-dependent stall. Position p enters stage H exactly 23 cycles
after its byte arrives at the lane, and its token leaves at a fixed offset. The
egress port carries one slot per lane, so merge never waits on a lane. The
ingress port carries 8 bytes a beat against 4 bytes a cycle of lane demand, so
it has twice the bandwidth that the lanes need.

The latency is counted from the cycle a byte is due at the port (defined in the
interface document) to the cycle its token leaves.

====================================================== ======
Step                                                   Cycles
====================================================== ======
in\_ register, parser decode and stream-to-lane lookup  3
feed register at the store column, lane pin register   2
lane input register and entry timer                    24
stages H to T                                          14
token FIFO, token register at the column               2
merge and egress register                              3
total from due to ``out_valid``                        48
====================================================== ======

The limit is 64 cycles, so the design keeps 16 cycles of margin. The figure is
measured by the testbench in every run.

Checkpoint and restore
----------------------

A segment ends with ``in_last``, or with an internal flush from the parser. The
lane drains its pipeline and then swaps streams in place: the store reads the
next stream's slot one 256-bit word at a time onto the restore bus, and writes
the same word position with the old stream's checkpoint, so a switch needs no
free slot and no spill. For each word the lane first reads that word of window
copy 0 for the checkpoint (128 bits a beat, two beats a word), then writes the
restored word into all four copies, and hashes its 32 positions four a cycle
into the rehash queues.

The lane paces the restore at one word per 10 cycles. Four banks take one
insert a cycle each, and 32 inserts every 10 cycles load them to 80%. At full
load (one word per 8 cycles) the queues random-walk and drop about 4.5% of the
inserts. At 80% fewer than 0.3% are expected to drop. A dropped insert costs
compression only, and the count goes out in the segment's end token.

=================================================== =============
Restore step                                         Cycles
=================================================== =============
store read latency and restore bus registers         6
128 words at 10 cycles                               1,280
queue drain and bank write                           20
pipeline refill to the first accepted byte           20
total                                                about 1,330
=================================================== =============

The limit is 1,500 cycles for a stream that is in the store. The time runs
from the offer of the segment's first data beat, or its OPEN_SEGMENT write, to
the acceptance of that beat, with no other placement in progress. A stream in
chip memory first needs a fill of 257 beats on the fabric clock, and a spill of
the least recently written idle slot when the store is full, so its bound is
longer and is not a target.

Clocks and modes
----------------

=========== ======== ======================= ================================================
Clock       Period   Uncertainty             Domain
=========== ======== ======================= ================================================
core_clk    909 ps   27 ps setup, 8 ps hold  lanes, parser, store, merge, core side of the FIFOs
fabric_clk  1,250 ps 38 ps setup, 8 ps hold  fabric side of the spill and fill FIFOs
=========== ======== ======================= ================================================

The clocks are asynchronous. Only the Gray-coded FIFO pointers and the reset
release cross between them, each through a ``sync_cell``.

The modes are ``func`` and ``scan_shift``. In scan_shift both clock pins run at
100 MHz and ``scan_en`` is 1. Full scan uses chains of at most 400 flops, 20 in
each lane and 24 at the top (20 on ``core_clk`` and 4 on ``fabric_clk``). The
plan had 16 chains in a lane and 16 on the top's core clock, but the first
netlists have about 7,300 flops in a lane and 7,300 on the top's core clock,
which 16 chains of 400 cannot hold.
Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``. No chain ends on a synchronizer's first stage.

``core_clk`` enters on M7 at the middle of the south edge. The die centre lies
between the store macros, so the top's H-tree splits at the column's south end,
runs north along both sides of the column on M6 and M7, and branches level
with the centre to the four lane clock pins, each at the middle of a lane's
inner edge. The four arms are equal because the lanes are mirrored about the
column. The top's own registers hang on one tap for each region of the die and
one beside each clock gate. Every branch is balanced to one target with delay
buffers, and a lane counts as its pin arrival plus the mean of the clock tree
paths in its timing view. Inside a lane the trunk runs on M4 and M5. The
budget is 200 ps from the port to a lane pin and 320 ps inside a lane, with
the top's own registers within 30 ps of the lanes' mean arrival, so the
insertion delay stays under 595 ps and the skew under 100 ps across the
hierarchy. Each lane macro gets a clock buffer of its own on the tree net whose
arrival clocks it about 60 ps before the registers, which clears most of its
50 ps hold requirement at no setup cost. ``fabric_clk`` enters on M7 at the
middle of the north edge, above the spill and fill FIFOs that it clocks.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` assert asynchronously and release through a
two-stage synchronizer in their own domain. All other flops reset
synchronously, because ASAP7 scan flops have no asynchronous reset. Every ready
and valid output is ANDed with its domain's synchronized reset, which asserts
asynchronously, so no port accepts or offers a transfer from the moment the
reset asserts. A synchronously reset flop alone would still be high at the
next edge.

A core reset alone clears every stream context, empties the lanes and clears
their head banks in the first 128 cycles after release. The fabric side is not
reset: it finishes the command in flight, padding a cut spill to its 256 beats
and taking and discarding the rest of a fill up to ``fill_last``, and only then
hands the FIFO halves back to the core. Chip memory therefore never sees a short
command, and the first fill after the reset gets its own data.

A fabric reset alone resets the chip-memory side of the link and empties both
halves of the FIFOs. The core keeps every slot and directory entry, holds the
slot of a cut spill or fill reserved, and sends the command again from its
header once the fabric reset has ended. A spill is confirmed only when the
first beat of the next answer from chip memory has crossed the link to the core
side, and until then a fabric reset makes the store send it again.

Layers, power and manufacturability rules
-----------------------------------------

Lanes route signals and supplies on M1 to M5 and leave M6 and above to the top.
The top routes signals on M1 to M7 and carries power on M8 and M9. The static
drop limit of 3% per rail is shared: 2% for the top, fed at bump sites on a
50 um pitch, and 1% for the lane, fed where the top's via stacks land on the
lane's M5 straps. Macro power for the drop is 3.0 mW per 256x64, 2.5 mW per
128x64 and 7 mW per 256x256 macro.

The manufacturability rules come from the yield team's defect data. A script
reads the installed kit at build time and writes the tightened settings. It
only tightens the kit.

* Clock trunk nets (clock nets that drive no flop or clock gate) are given the
  layer range M4 to M5 in the lanes and M6 to M7 at the top. Via stacks and the
  pin stub inside a cell are not trunk wire.
* Every cell with six or more signal pins (supplies not counted) gets one site
  of padding on each side before every legalization.
* The M7 tracks of index 3 modulo 4, counted from the die's west edge, become
  routing blockages at the top, and the power via stacks through M7 keep off
  them.
* Lanes leave M6 to the top.

A rule check reads each level and reports three counts: trunk wire off its
layers, padded cells with a neighbour within one site, and shapes on reserved
tracks. Each must be zero on the routed levels.

The floorplan, the pin sides and the power grid are described in the Floorplan
document.
