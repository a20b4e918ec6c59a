Partition: an electrical ECO with an incremental route, stopped in the detailed router
=====================================================================================

The partition's sign-off leaves 58 pins over the 320 ps slew limit at SS, all on one net of 125 loads driven by
a BUFx5 (run 09). A threshold swap of the driver is not enough, so the fix needs a buffer, and so a new cell and
new wires on the routed database. A stage was written for it (commit 4f4a0c7, flow/eco_drv.tcl): one session
extracted the routed wires of 5_route.odb, a second read them for both corners, ran repair_design on them with
the global router's incremental mode open, legalized the new cells with every other cell LOCKED, cleared the wires
of the nets whose pins came or moved, routed them again by global_route -end_incremental, and ran detailed_route
on the routed database (four threads).

What it found and did::

    [INFO FLW-0112] electrical limits on the routed wires: 85 misses
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO FLW-0114] 6 nets changed by the repair, 3 of them with wires cleared

The 85 misses are the pins in the checker's report over both corners of the session (worst 376.3 ps against
320 ps, on ``_5758_/A1`` of the 125-load net); the resizer counts them as three nets.
The probe before it showed that the resizer's estimate from global routes can't be built on the routed database
(RSZ-0074, "found route to 1 pins, expected 2"), so the changed nets were estimated from placement.

The detailed router then took the whole design as its first iteration, not only the six nets: 10% every 5 to 10
minutes at four threads, as long as the first full route's first iteration at twelve threads, with markers growing
to 711 at 70%. It stopped there::

    [ERROR DRT-1231] Pin u_tracker/g_set\[58\].g_way\[1\].writeback_index\[5\]_reg/SE does not have access point
    Error: eco_drv.tcl, 126 DRT-1231

The pin is a scan enable of a flop that did not move, on one of the nets that the repair split; the router found
no access point for it on the routed database. The stage was taken out of the flow again before landing (it
would stop every rebuild), and the slew item stays open in signoff/pending. The next partition route repairs the
slew before detailed routing (global route's repair_design), where a buffer costs nothing extra.

Not run: the stage on the top; any second attempt with other router settings.
