Lane placement at the wider outline
===================================

The lane netlist holds about 5,000 um2 of cells once the scan flops are in and
placement repair has run, and that filled the first 155.52 by 97.2 um outline
to 79% partition utilization against the target of 52%. We kept the height of
360 rows and widened the die. The first try used 3,600 sites (194.4 um), our
estimate for 52%. Both runs are at the slow corner and 909 ps, with scan
flops, the instantiated clock gates, 5% OCV, the specification's uncertainty
and ideal clocks.

At 3,600 sites the placed lane read 49.6%, under the 50 to 54% band, so the
width was cut by the missing 466 um2 over the 96.12 um core height, 90 sites,
to 3,510 sites (189.54 um). That run reads 51.7% after global placement and
51.9% after placement repair. The floorplan check lines of the two placed
stages:

.. code-block:: text

    die_um                                  194.40 x 97.20  figure
    cell_area_um2                                     5006  figure
    partition_utilization_pct                         49.6  FAIL    50 to 54

    die_um                                  189.54 x 97.20  figure
    cell_area_um2                                     4998  figure
    partition_utilization_pct                         51.9  pass    50 to 54

The narrower die also timed better at global placement. At 3,600 sites the
worst path ran from ``d_stamps[35]`` across the lane to way 2's ``w_valid``
through a 10-stage ripple comparison (-85.0 ps). At 3,510 sites the worst was
``restore_data[43]`` into the write data of way 2's even window macro
(-35.3 ps), a port that feeds a macro with no register in between, across the
whole lane. Placement repair met both (+45.5 and +38.4 ps).

============================== ================ ================
Figure                         3,600 sites      3,510 sites
============================== ================ ================
Die (um)                       194.40 x 97.20   189.54 x 97.20
Core (um)                      193.32 x 96.12   188.46 x 96.12
Partition utilization, global  not measured     51.7%
Partition utilization, placed  49.6%            51.9%
utilisation_pct, placed        63.8%            65.4%
WNS / TNS, global (ps)         -85.0 / -282.9   -35.3 / -88.0
WNS / TNS, placed (ps)         +45.5 / 0        +38.4 / 0
Hold WNS / TNS, placed (ps)    not reported     -6.8 / -36.2
SLVT share, placed             11.06%           9.74%
Cells, global / placed         29,131 / 29,178  28,969 / 29,078
Rule check counts              0, 0, 0          0, 0, 0
Chains, longest                16, 456          16, 456
============================== ================ ================

``utilisation_pct`` is sign-off's definition (cells, taps and macros over the
core) as the floorplan check computes it. Sign-off's own placement check did
not run on these stages.

Not checked or still failing: the 16 chains of 456 flops are over the limit
of 400, and the floorplan check fails on them until the lane has 20 chains.
Hold is with ideal clocks, before the clock tree and its hold repair. The
window and bank macros have a typical view only, so every path into them is
an estimate.
