Lane scan chain order
=====================

At the first placement at 3,510 sites the lane met timing on its own, but its
slow timing view gave the clock-to-output of ``scan_out`` from 109 to 365 ps.
The chains were vertical strips stitched south to north, so most chains ended
far from the inner edge where their pins are, and the last flop drove a wire
across the lane. At the top, ``scan_out`` has a functional budget of 360 ps
outside, and three lane chains missed it there (``scan_out[48]`` by 8.9 ps).

The first fix ran each chain in a horizontal band toward the inner edge. That
brought ``scan_out`` down to 101 to 238 ps, but it moved the long wire to the
chain's start. The kit's scan flops time SI whatever ``scan_en`` is, so that
wire is a functional path too. At the top it became the worst path:

.. code-block:: text

    360.0  360.0 ^ input external delay
     12.6  372.6 ^ scan_in[73] (in)
     ...   (14 buffers up the column)
      7.6  887.8 ^ u_store.dir_position[249]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                 -48.9   slack (VIOLATED)

The fix that stayed turns each chain back on itself: a chain runs out along
one half of its band and back along the other, so both ends lie at the edge.
The lane's scan pins are now placed in pairs at the middle of each band, and
the bands go to the chains in the order of their ``scan_out`` pins. The same
stitching serves the top, whose own chains run north from pin pairs under
the column and back. In the lane view ``scan_out`` now takes 102 to 123 ps.

================================= ============== ============== ==============
Figure                            south to north toward edge    out and back
================================= ============== ============== ==============
``scan_out`` clock-to-output (ps) 109 to 365     101 to 238     102 to 123
WNS / TNS, global (ps)            -35.3 / -88.0  -54.8 / -314.5 -27.7 / -155.8
WNS / TNS, placed (ps)            +38.4 / 0      +49.9 / 0      +49.0 / 0
Hold WNS / TNS, placed (ps)       -6.8 / -36.2   -1.3 / -2.0    -10.4 / -142.7
Partition utilization, placed     51.9%          not measured   52.0%
SLVT share, placed                9.74%          8.97%          9.45%
Cells, placed                     29,078         29,143         29,105
================================= ============== ============== ==============

The lane of this run, 3,510 sites by 360 rows, reads as follows. The die is
189.54 by 97.20 um and the core 188.46 by 96.12 um. Partition utilization is
51.7% after global placement and 52.0% placed (``utilisation_pct`` 65.3% and
65.4%). There are 28,987 cells after global placement and 29,105 placed, of
which 9.45% are SLVT. The rule check counts 0, 0 and 0 at both stages. There
are 16 chains, the longest 456 flops. The abstract, and the Liberty views at
the slow, fast and typical corners, were written from the placed lane, each
corner in a session of its own. The early sign-off run on the globally placed
lane passed all five of its groups (lock, placement, exceptions, constrained
and sdc).

The worst paths of this lane are RTL paths that placement repair meets.
At global placement they run from the token FIFO's ``count`` into the
position entry and on to the head banks' ``pending_valid`` and read enables
in the west corners (-54.8 ps in the second run), and through the rehash
unit's drop counter into ``drop_last`` (-27.7 ps in the last). We leave both
to the RTL. The hold figure is worse in the last run because the adjacent
flops of a band now sit closer together, and the QN to SI wires are shorter
than SI's hold requirement. The clock tree stage repairs hold, and it should
be watched for the number of buffers it adds on chain links.

Not checked: the chains in scan shift mode (no shift simulation has run on
this order), and the 456-flop chains, which stay over the limit of 400 until
the lane has 20 chains.
