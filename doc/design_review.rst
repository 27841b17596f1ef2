Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was changed as stated. Rows R1 to R14 are the review's findings,
and rows R15 to R18 came from a second review of the plan after the first
netlists, worked the same way on paper and then run as tests on the design.
Rows D1 onward were found while the specification, the reference model and the
RTL were written, and follow the same form. Rows F1 to F5 came from a review of
the changes that the plan made at RTL freeze, after the first full pass had
routed both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lanes 0 to 3 hold open segments of streams A to D. The port carries E0 and then A1 with ``in_last``. E0 waits for a free lane, which only A1 can free, and A1 is behind E0.
     - high
     - When no lane is free, the parser ends the segment of the lane fed least recently (internal flush). That stream resumes later by restore.
     - bench: five and eight interleaved streams
   * - R2
     - Entry waiting for byte p+31: a source sending one beat every 16 cycles gives a latency spread of 8, and a 10,000-cycle pause holds 31 tokens.
     - high
     - Position p enters exactly 23 cycles after its byte is due. A byte that has not arrived compares unequal, and a position without bytes p+1 and p+2 is not inserted.
     - bench: paced, bubbled and paused sources
   * - R3
     - The window macros have no write mask. A segment ending at byte count 10,003 would overwrite bytes still at distances 4,092 to 4,096, and a later match at distance 4,096 would be wrong.
     - high
     - The window is written only in whole words. At checkpoint the write buffer is merged into its ring word, and at restore the buffer's lower bytes are reloaded from it.
     - bench: segment end at 8n+3, then a match at distance 4,096
   * - R4
     - Credit applied at the feed: with 48 of 64 FIFO entries full and ``in_last`` arriving, up to 46 literal tokens meet 16 free entries, and 30 are lost.
     - high
     - The credit is applied where positions enter stage H. The lookahead holds instead.
     - bench: ``out_ready`` low across a segment end of literal data
   * - R5
     - After 20 cycles of ``out_ready`` low on literal data, each lane's slot carries one token a cycle, so the backlog never drains.
     - medium
     - After back-pressure, entry stays held until the token FIFO is empty.
     - bench: back-pressure burst on random data
   * - R6
     - Store full of idle streams: restoring the least recently used one would first need a spill, and the switch would take 1,460 to 2,120 cycles.
     - high
     - Swap in place: the store writes the old stream's checkpoint word k into the slot right after reading word k. Busy slots are never chosen.
     - bench: store full, restore of the least recently used stream
   * - R7
     - A ends in lane 0 and its next beat arrives during the checkpoint. Either lane 0, which now holds E, gets A's bytes, or lane 2 restores A from words not yet written. Under back-pressure A's new tokens could pass its old ones.
     - high
     - A "moving out of lane i" state: the stream takes no lane until its last checkpoint word is written and its end token has left the egress port.
     - protocol model; bench: stream moved between lanes under back-pressure
   * - R8
     - ``in_ready`` as a synchronously reset flop accepts a beat at the first edge of the reset. A core reset 100 beats into a fill leaves chip memory owing 156 beats, which the next fill would take as its own.
     - high
     - Ready and valid outputs are gated by the asynchronously asserting synchronized reset. On a core reset alone the fabric side pads a cut spill and discards the rest of a fill. On a fabric reset alone the core repeats the cut command.
     - bench: each reset alone mid-ingress, mid-spill and mid-fill, with a transfer in the first cycle after it ends
   * - R9
     - Sign-off's utilisation_pct counts macros, and reads about 74% where the plan claims 52%.
     - high as reported
     - Partition utilization is defined as standard-cell area over the core less the macros and their halos. Both figures are recorded.
     - utilization script on every placed lane, runs/
   * - R10
     - 50 ps of hold on about 4,700 macro inputs would need 9,400 to 23,600 buffers, missing from the budgets.
     - medium
     - The macros' clock pins hang one tree level above their drivers, about 60 ps early. The remaining buffers are budgeted in the lane area.
     - hold buffer count after clock tree synthesis and routing (not yet run)
   * - R11
     - Rehash at one word per 8 cycles loads the banks fully and drops about 4.5% of the inserts.
     - medium
     - One word per 10 cycles (80% load), 16-entry queues, and the drop count reported.
     - bench: restores run, figures rehash_drops and restore_cycles
   * - R12
     - The latency count left out the top's and the column's registers, so byte 7 of a beat would leave 63 cycles after its beat.
     - medium
     - A table per stage from the cycle a byte is due, 48 cycles in all.
     - bench: latency_cycles in every run
   * - R13
     - M7 is vertical, so partition crossings can only use M6, and all eight feed and token buses cross a partition, not four.
     - low
     - The crossings run on M6, each bus registered once at the store column. M7 carries the clock arms, the spill and fill runs and power.
     - global route congestion on M6 at the first top placement (not yet run)
   * - R14
     - Lane 0 switches to E. E's beats fill lane 0's staging, the next beat for E holds ``in_ready`` low, and lanes 1 to 3 starve for the whole switch.
     - medium
     - Two staged beats per lane at first, which left the lanes starved during a switch (see R17). OPEN_SEGMENT now starts the switch behind the port.
     - bench: workload run, lane_bytes_per_cycle
   * - R15
     - The store spills stream A for a fill of stream B into the same slot. A's last beat leaves the spill port and B's fill header follows. A fabric reset now also resets chip memory's side of the link, which still holds A's beats uncompleted, so they are lost. Only B's fill is repeated, it overwrites A's last copy, and A's next fill returns old bytes, whose matches do not decode.
     - high
     - A spill is confirmed only by the first beat of the next answer from chip memory, a fill's or that of a new sync command. Until then the slot keeps its content and stays busy, and after a fabric reset the unconfirmed spill is sent again before the cut fill or sync. The directory model found the fault with the old rule and passes with the new one.
     - directory model; bench: store_spill run (fails on the old store: the fill of stream 0 gets an older copy)
   * - R16
     - Streams 0 to 11 each send a segment, so four sit in lanes and eight fill the store. Stream 12, never seen before, takes lane 0, whose old tail must be checkpointed, but every slot is occupied and no stream is in chip memory yet, so no rule causes a spill.
     - high
     - Already handled: a switch that only checkpoints spills the idle slot written longest ago and then writes the checkpoint. With R15 it also sends a sync and waits for its answer first.
     - bench: store_spill run, which also checks the spill and sync on the spill port and chip memory's copy
   * - R17
     - With 16 KB segments, each lane switch holds the only ingress port for about 1,330 cycles while the other three lanes run dry: 4 x 1,330 cycles lost per 16,384, about 75% of the rate. A throughput figure that leaves out every restore interval hides this.
     - high
     - The configuration write OPEN_SEGMENT starts a stream's placement behind the port, which goes on taking the other streams' beats. The throughput figure now counts every cycle except the lane's own switch.
     - bench: workload run, lane_bytes_per_cycle 1.0000 (0.6876 on the old parser)
   * - R18
     - A lane on literals with continuous input sees ``out_ready`` low for 100 cycles. Once the FIFO empties, entry resumes at one position a cycle and the feed also brings one byte a cycle, so the 54 bytes waiting in the lookahead and the parser never drain, and latency stays up to 81 cycles after the contention is over.
     - medium
     - The lane reports a backlog through ``feed_ready``, and the parser takes none of the lane's beats until the backlog has drained, so latency returns to 48 cycles.
     - bench: backlog run (latency stayed at 68 cycles on the old design)
   * - D1
     - The head banks power up with any content. Stale stamps are harmless to correctness, but they make the tokens depend on power-up state, so no model can predict them and a four-state simulation carries unknowns into the distances.
     - medium
     - Each lane clears its banks to stamp 0 in the 128 cycles after a core reset, and takes no start item before that.
     - every vector run of the bench
   * - D2
     - "Due at the beat's acceptance plus its place in the beat" makes the latency depend on how far the port runs ahead. With two beats staged, a beat accepted behind another one has its bytes due 8 cycles before the lane can take them.
     - medium
     - A byte is due at the later of its beat's acceptance plus its place and the previous byte's due cycle plus one. The first beat of a segment is accepted only when its lane can take it at once.
     - bench: latency_spread_cycles in every run
   * - D3
     - The oldest partial ring entry of a restored window holds both the newest bytes and the oldest ones, and hashing the oldest needs bytes from the next entry, which arrives 127 words later.
     - low
     - The rehash skips the positions of that entry's old part, up to 31 positions at distances 4,065 to 4,096. This costs compression only.
     - reference model and bench vector runs with restores
   * - D4
     - The drop count of the rehash was meant for a status register, but the ports have no read path, so a user could not see it.
     - low
     - The count goes out in the end token of the segment that the restore started.
     - bench: workload figure rehash_drops
   * - D5
     - After a back-pressure burst, a source that keeps the lane busy leaves the lookahead backlog in place, so the bytes it sends afterwards stay late by the burst's length. Holding entry until the FIFO is empty does not drain it.
     - medium
     - At first none, on the grounds that those bytes wait behind contention. R18 showed that the latency then stays up after the contention is over, and the lane's backlog now drains before the port takes its beats again.
     - bench: backlog run
   * - D6
     - Protocol model: a STREAM_RESET for stream A enters the store's table pipeline, and in the next cycle a segment start that takes A's lane reads A's entry before the mark is written. A is checkpointed and keeps its history through the reset.
     - high
     - The table pipeline's read stage takes every entry that a later stage will write from that stage (bypass).
     - store pipeline model; bench: backpressure run, STREAM_RESET followed at once by a start that takes the stream's lane
   * - D7
     - Protocol model: a stream marked by STREAM_RESET loses its lane and goes straight to none. Its next segment opens in another lane while its end token still waits at the egress port, so its tokens leave out of order.
     - high
     - A stream that loses its lane always passes through "moving i", checkpointed or not, until its end token has left.
     - directory model; bench: backpressure run, the same sequence with ``out_ready`` low
   * - D8
     - Protocol model: a spill counted complete when its last beat enters the FIFO is lost by a fabric reset that empties the FIFO, and a later fill returns words that chip memory never received.
     - high
     - A spill is complete only when the fabric side reports that its last beat has left the port. Until then the slot stays busy, and a fabric reset repeats it. R15 later moved that point to chip memory's next answer.
     - directory model; bench: resets run, fabric reset near the end of a spill, then a restore of the spilled stream
   * - D9
     - Testbench: a registered ``in_ready`` that looks at each beat for a cycle takes at most one beat every two cycles, exactly the four lanes' demand, and takes a paced beat one cycle after it is offered, so its bytes fall due a cycle late and the matches of paced sources come out shorter than the model's.
     - high
     - ``in_ready`` compares ``in_tag`` with the four lane tags and the waiting start's tag, each qualified by a registered ready bit, which fits the 162 ps between the two port budgets (142 ps at synthesis).
     - bench: paced run, and the port's rate in the workload run
   * - F1
     - A skid register at the west port takes a stream's first data beat two cycles after its OPEN_SEGMENT write, while its lane opens about 1,360 cycles later, so its tokens leave about 1,410 cycles after the beat was taken (limit 64, spread 0). A beat in the first cycle after a core reset is taken the same way, with a latency of at least 177.
     - high
     - ``in_ready`` keeps its compare with ``in_tag``, with no register at the port. The 66 ps by which the path missed in flat timing came from the flat check's reading of the port budgets, which now follows sign-off's. The last 11 ps came from the layout tool rebuilding the compare's gates, which the acceptance logic shares, into a slower form; the top's repairs now keep the logic as synthesis built it. The integration notes give the path and its budget.
     - flat timing of ``in_tag`` to ``in_ready`` in both modes at the slow and fast corners (run records flat_inready_1 and top_ports_1: +6.7 ps flat, +7.2 ps at sign-off); bench: switch and resets runs, latency 48 with spread 0
   * - F2
     - With a skid register, lane 0 on literals and ``out_ready`` low for 100 cycles, stream 0's beats keep flowing into staging, the caught-up condition never holds, and latency stays at 69 cycles for the rest of the segment.
     - high
     - As F1: no register at the port.
     - bench: backlog run, latency back to 48 after the stall
   * - F3
     - Sizing the lane from routed cell area (5,290 um2 at 52%) gives a room of 10,180 um2, in which the placed lane's 4,960 um2 read 48.7%, under the floorplan check's 50%.
     - medium
     - The room for cells is set between the placed and routed areas: 2,885 sites wide, a room of 9,893 um2, 50.9% placed and 53.2% routed.
     - floorplan check at placement and the utilization check of the routed lane (run record lane_outline_1)
   * - F4
     - The lane's abstract blocks M1 to M5, so the top's last clock net must run on M4 across the lane edge to reach an M4 clock pin. That piece is trunk wire off M6 and M7 at every lane, so the top reads at least 4.
     - medium
     - The lane's ``core_clk`` is an M5 bar inside its inner edge, reached from M6 through one via, with nothing of the abstract above it.
     - rule check of the routed top (run record rule_check_1)
   * - F5
     - The earliest lane macro arrives at 336.0 ps and the latest sink at 495.9 ps. With a 60 ps offset the skew reads 99.9 ps, with the store macros' 35 ps it reads 124.9 ps. The lanes' and the store's macros are clocked early by different amounts, and a figure fixed at the slow corner is about twice a tree level at the fast one.
     - medium
     - Each macro group has its own offset for each corner, stated in the floorplan document before measurement, every macro must lie within 20 ps of it, and the raw spread is reported beside. The lane macros have a tree of their own, set to their offset, so none lies far from it.
     - flat skew check at the slow and fast corners (run record clock_skew_1)
