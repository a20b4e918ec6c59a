Fagnano-LFS bump and grid specification
=======================================

Fagnano-LFS has one supply, VDD at 0.7 V nominal (the kit's typical corner) with VSS as its ground, and no power
switches. The die of 759.56 x 207.90 um is fed from 60 bumps on a 50 um grid over the whole outline, as the
requirements ask (section Targets). Each bump lands on a strap of its own net on M9. From there the current
spreads over the dense M9 and M8 mesh, goes down to the M7 straps that cover the whole core, and leaves M7 in two
ways: into the four partitions at their M6 supply pins, and into the band's own M6, M5 and rail grid. Each
partition carries its own grid from M6 down to its rails and SRAMs, so the two levels meet only where the top's
M7 straps cross the partition's M6 pins.

Bumps
-----

The bumps stand on a 50 um grid in both directions, centred on the die, with VDD and VSS alternating in both
directions, and each VDD bump has VSS neighbours on every side. The bump nearest the die's lower left corner is VDD.
Every bump column has a pair of M9 straps, the VDD one a quarter of the M9 pitch (3.125 um) west of the column's
centre and the VSS one as far east, so both nets have a strap under every pad. A bump's connection to M9 must
therefore land on its own net's strap only, since the other net's strap also passes under its 16 um pad. The flow
draws no pad or bump layer, and the IR analysis feeds each bump's strap at five points along it under the pad.

The tables below and the picture are written by ``make bump-map``, which reads either the bump table that the top's
power grid stage writes when it builds the grid (``bumps.tsv``) or the bump sites that ``make top-sources`` copied
from that table into the top's sign-off configuration. This checkout has no build of the top, so the committed
tables come from the sign-off configuration's sites, which ``make top-sources-check`` compared with the grid
stage's table in run 21 and found unchanged (runs/21).

.. include:: bump_map.rst

.. image:: bump_map.png
   :alt: Bump map of the top: 15 columns and 4 rows of 16 um pads, VDD and VSS alternating, over their M9 straps

Top grid
--------

The top's grid is built by its power grid stage. M8 and M9 carry no signal, so they are dense and close to the
kit's 2 um width limit, and the M9 straps are the top's supply pins. M7 also carries the top's signals, which used
5.6% of it after global route in run 15. The offsets count from the core's lower left corner to the centre of
the first strap, and each net's straps repeat at the pitch given, with the other net's strap at the spacing given
beside it.

====== ========== ============================== ======== ======== ================ ================================
Layer  Direction  Where                          Width    Pitch,   VDD to VSS       Joins
                                                          each net
====== ========== ============================== ======== ======== ================ ================================
M9     vertical   whole core, a pair under each  1.9 um   12.5 um  6.25 um apart,   bumps above, M8 (cut pitch
                  bump column                                      VDD first        0.114 um)
M8     horizontal whole core, with a pair 1.5 um 1.9 um   6.0 um   3.0 um apart,    M9 and M7
                  either side of each bump                         VDD first
                  row's centre
M7     vertical   whole core, over the           0.544 um 5.4 um   2.156 um gap,    M8, the band's M6, and each
                  partitions too                                   offset 1.0 um    partition's M6 pins (cut pitch
                                                                                    0.078 um)
M6     horizontal outside the partitions         0.288 um 5.4 um   0.096 um gap,    M7 and M5
                                                                   offset 0.513 um
M5     vertical   outside the partitions         0.12 um  5.4 um   0.072 um gap,    M6, the rails through M2, and
                                                                   offset 0.300 um  the queue SRAMs' M4 pins
M1, M2 horizontal every row outside the          0.018 um 0.54 um  rails at the     each other and M5
                  partitions                                       row edges
====== ========== ============================== ======== ======== ================ ================================

The M5 straps are needed because the rails, the SRAMs' M4 supply pins and M6 all run horizontally. The queue SRAMs
keep a 0.54 um halo, and their M4 pins join the M5 straps that cross them. The stage stops when a supply pin is on
no net, when a partition has no via of either net from its M6 pins to M7, or when an M9 strap of a bump's net is
missing under its pad.

Partition grid and supply pins
------------------------------

The partition has a grid of its own, finished at its M6 straps, which are its supply pins. It routes its signals
up to M6 and leaves M7 to the top.

====== ========== ============================== ======== ======== ================ ================================
Layer  Direction  Where                          Width    Pitch,   VDD to VSS       Joins
                                                          each net
====== ========== ============================== ======== ======== ================ ================================
M6     horizontal whole partition core, the      0.288 um 5.4 um   0.096 um gap,    the top's M7 above, M5 below
                  supply pins                                      offset 0.513 um
M5     vertical   whole partition core           0.12 um  5.4 um   0.072 um gap,    M6, the rails through M2, and
                                                                   offset 0.300 um  the SRAMs' M4 pins
M1, M2 horizontal every row                      0.018 um 0.54 um  rails at the     each other and M5
                                                                   row edges
====== ========== ============================== ======== ======== ================ ================================

The partition's 89.10 um high core has 17 M6 straps of each net, each across the core's full width, and the
partition's abstract gives them as its VDD and VSS pins. The three SRAMs keep a 2 um halo, and the M5 straps
cross them on their M4 supply pins.

At the top, each partition's M6 pins run east to west under the top's vertical M7 straps, which keep their 5.4 um
pitch over the partitions. The top's power grid stage puts an M6 to M7 via array wherever a strap crosses a pin of
the same net, so each partition is reached at every crossing of its pins with the M7 straps above it, about 33
straps of each net over its 180.25 um width (counted from the pitches, not from the top's database). Because the
current of a partition enters at its M6 pins and runs along them to the nearest M7 strap, the M7 pitch sets most of
the top's drop over the partitions. On run 14's databases, M7 at 5.4 um instead of 10.8 um gained more than any
further change to M8 and M9 (runs/16).

Current
-------

The workload's power is the sign-off command's power check on the final netlist, over a window of the testbench's
workload run. In that run every link completes its lines within 20 to 80 cycles, except link 3, which takes 500 to
1,000 cycles, and the home agent sends a writeback every cycle. After 2,500 cycles link 3 fails with its slow
completions still outstanding. The testbench prints the cycle of the failure as ``failover_start_ns`` and the later
of the end of link 3's drain and its last line's reissue as ``failover_end_ns``, and the top's sign-off
configuration takes that window for the power. In run 21 it ran from 2,648.5 to 2,803.5 ns, 155 cycles in which
three links stream writebacks at full rate while the fourth slice drains and its lines reissue. The power is taken
at the typical corner, so the current is the power over 0.7 V, and each rail carries the same current. Each bump of
a rail is given an equal share of the rail's current.

=============================================== ============ ============ ==========================================
Figure                                          1.0 x        1.25 x       Run
=============================================== ============ ============ ==========================================
top power, the four partitions included         119.30 mW    149.12 mW    run 21, sign-off of the top (runs/21)
top current, each rail                          170.4 mA     213.0 mA     from run 21's power
current per bump (30 on each rail)              5.68 mA      7.10 mA      from run 21's power
partition power                                 21.50 mW     26.87 mW     run 21's rebuild of the partition, the
                                                                          same figure as run 18 (runs/21)
partition current, each rail                    30.7 mA      38.4 mA      from that power
=============================================== ============ ============ ==========================================

The four partitions draw 86.0 mW of the top's 119.30 mW. Every figure in this table is an estimate. The SRAMs'
Liberty views leave out their access power, so the power check adds the requirements' assumed 2.5 mW for each
``fakeram7_64x256`` (three in each partition, 7.5 mW of its 21.50 mW) and 1.8 mW for each ``fakeram_256x64`` (the
two queue SRAMs). An even share per bump is also an estimate, since the current is not drawn evenly over the die and
no check reports the current of each bump. The current in each strap and via was not judged by any check either.

IR drop
-------

The requirements hold the static drop of each rail to 3% at 1.25 times the workload's power. The specification
(section Power grid) shares it between the levels at the workload's power, 1.6% for the top and 0.8% inside a
partition, because their drops add. At 1.25 x those shares are 2.0% and 1.0%. The project's IR check (``make
ir-scaled``) analyses each level at 1.25 x and adds the partition's worst drop to the top's. It takes the kit's
layer resistances (M8 and M9 from its extraction rules), and feeds the partition at its supply pins and the top at
the bump sites, each bump an ideal source, so the package's and the bumps' own drop is not included and comes on top
of these figures.

===================== ===== ================= ================ ====== ==================================================
Where                 Rail  Drop at 1.25 x    Limit at 1.25 x  Used   Run
===================== ===== ================= ================ ====== ==================================================
partition             VDD   0.41% (2.9 mV)    1.0%             41%    run 18's database, check in run 19 (runs/19),
                                                                      the same in run 21 (runs/21)
partition             VSS   0.61% (4.3 mV)    1.0%             61%    as above
top alone             VDD   1.38% (9.7 mV)    2.0%             69%    run 21's routed top (runs/21), the sum less the
                                                                      partition's drop
top alone             VSS   1.65% (11.6 mV)   2.0%             83%    as above
top and partition     VDD   1.79% (12.5 mV)   3%               60%    run 21's routed top with the partition's drop
                                                                      added (runs/21)
top and partition     VSS   2.26% (15.8 mV)   3%               75%    as above
===================== ===== ================= ================ ====== ==================================================

All of these are estimates, since they rest on the assumed SRAM powers, and the top's also on each partition drawn
as one current at its pins (its abstract). Static drop scales with the current, so at the workload's power the top
alone drops about 1.10% on VDD and 1.32% on VSS against its 1.6%, and the partition 0.33% and 0.49% against its
0.8%. The sign-off command's own IR check, at the workload's power against the same shares, passes at both levels
on the routed databases of runs 18 to 21 (runs/21).

The maps of the 1.25 x check are runs/fagnano_ir_vdd.png and runs/fagnano_ir_vss.png for the top (run 21's routed
top, the top's own drop at the rails) and runs/link_slice_ir_vdd.png and runs/link_slice_ir_vss.png for the
partition (run 18's database, runs/19). The top's maps show its own rails, with the partitions blank, since their
cells are in the partition's maps. The top drops most in the band's upper strip under the middle partitions and at
the queue SRAMs in the die's south-east corner, which lie east of the last bump column (x = 729.78 um). On VSS that
corner is the worst place.
