Two RTL faults of release 1.1 and the runs that show them
=========================================================

Release 1.1 (commit bcfd9d5, RTL unchanged up to a9bd319) had two faults that
reach the ports, and a third that simulation cannot show.

An ``in_last`` beat without bytes ends its segment with a flush item, and the
parser's byte register loaded that item's data from byte lane 0 of the beat,
which lies above ``in_bytes``. The lane reads bit 0 of a flush item as an
internal flush, so with ``in_data[0]`` set the end token carried bit 23. The
parser now gives that item the data 0.

A fabric reset seen in the cycle after the fabric half of the link went up,
before it raised the acknowledge, cleared the fabric half's record that the
request had been low. The core half then waited with its request high and the
fabric half waited for the request to fall, and the link stayed down until a
core reset. A second reset 16 or 17 fabric edges after a 1-cycle fabric reset
meets that cycle. The record now survives a reset while the acknowledge has
not risen.

The fill FIFO's write enable and the spill FIFO's read enable included the
synchronized fabric reset, which asserts between edges, so a reset inside a
flop's capture window could leave a fill word half written behind a valid
pointer. Both enables now come from the link state. Simulation has no capture
window, so no run shows this one.

Runs
----

Two phases were added to the testbench (testbench notes, Runs): ragged beats,
with random bytes above ``in_bytes``, at the start of ``backlog``, and 93
pairs of resets across the link's restart at the end of ``resets``. They
first ran as two runs of their own, but sign-off allows twelve runs. Both runs
were played in Verilator at 909 ps on the RTL of release 1.1 (commit a9bd319,
with the testbench of commit 3914571) and on the mended RTL of commit 3914571:

=============== ================================================ ==========================
Run             Release 1.1                                      Commit 3914571
=============== ================================================ ==========================
backlog         BENCH FAIL 1739 errors (bench 4, tokens 1735)    BENCH PASS
resets          BENCH FAIL 4 errors (bench 4)                    BENCH PASS
=============== ================================================ ==========================

The first errors on release 1.1::

    ERROR cycle 208: flush end token of stream 1 at position 8, but 8 bytes and 1 segment ends already accepted
    ERROR 18319000: end token of stream 1 after its empty in_last beat with in_data 1 is c1800000, expected c1000000
    ERROR 113655000: 1-cycle fabric reset, second reset 17 edges after its release: first beat of stream 29 not accepted within 5000 cycles, and the spill port carried nothing since the pair
    ERROR 182970000: 11-cycle fabric reset, second reset 10 edges after its release: first beat of stream 22 not accepted within 5000 cycles, and the spill port carried nothing since the pair
    ERROR 373018000: core reset, fabric reset 16 edges after its release: first beat of stream 12 not accepted within 5000 cycles, and the spill port carried nothing since the pair
    ERROR 490455000: 39 restarts after a chain of fabric resets were measured, the run needs exactly 41

On the mended RTL ``resets`` prints ``93 reset pairs, 0 with a switch that
did not complete, 41 restarts measured in a chain`` and runs about 510,000
cycles, and all twelve runs pass. The restart checker applies the interface
specification's rule for a fabric reset that falls before the latest edge of
an earlier one. Before that rule it flagged 28 of the pairs with a header at
edge 23 after the second fall, which is 25 to 44 edges after the first. Flips
``ragged_count``, ``pair_sync`` and ``restart_chain`` each failed their run.

Not covered: a second reset that cuts a command, a core reset as the second
reset, second resets of other lengths, other phases of the two clocks, and a
reset edge inside a flop's capture window.
