Partition global route and first detailed routing pass
======================================================

``make slice-route`` on the clock-tree database of run 04 (commit 4bdd00b flow), four threads.

Global routing to M6 finished with no overflow; the busiest layer is M3 at 35.6% of its resources::

    [INFO FLW-0075] global route overflow: 0
    [INFO GRT-0018] Total wirelength: 337922 um

Timing with global-route parasitics first read -46.7 ps at SS (TNS -3,176 ps, 122 endpoints) and -2.9 ps of hold
at FF. Repair at both corners then closed both::

    [INFO FLW-0064] 5_global_route_repaired: SS setup 0.4/0.0 ps, hold 16.1/0.0 ps; FF setup 306.9/0.0 ps,
                    hold 7.9/0.0 ps; 32509 cells, 4634 um2, utilization 58.9%

The clock tree read 263 to 325 ps of insertion at SS (skew 65.3 ps) and 155 to 199 ps at FF (skew 44.1 ps).

Detailed routing was slow: its first pass took about 80 minutes and left 14,242 markers
(``DRT-0199 Number of violations = 14242``). The run was still in its later passes when this record was written, so
there is no routed database, DRC count or GDS yet, and the cause of the slow first pass has not been looked at (the
congestion map and the marker types are the next things to read). Not run: extraction, sign-off timing.
