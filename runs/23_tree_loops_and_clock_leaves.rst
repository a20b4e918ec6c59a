The top routed with the stations, and the partition's clock slew (run 23)
===========================================================================

Run 22 left the top with the stations placed only: its tree stage ran 93 minutes in the latency balance without a
first round and was stopped. The partition of run 22 passed every sign-off check but clock slew at TT (63.2 ps on
9 pins against 60 ps). This run found the cause of the first, fixed the second at its cause, signed the partition
off, and took the top through global and detailed routing for the first time with the stations.

The tree stage's loops
----------------------

The top's far-leaf move (flow/top_clock_branch.tcl) takes every net named like a leaf of the tree builder, and
moves a sink that lies far from its leaf buffer to a nearer leaf of the same tree. With the stations the builder
named the register tree's level above its leaves ``clknet_6_N__leaf_core_clk_regs`` too, so the leaf buffers on
those nets were taken for sinks, and each was moved onto the net that it drives itself::

    [INFO FLW-0098] clknet_6_57__leaf_core_clk_regs: clkbuf_leaf_408_core_clk_regs 34.4 um from its leaf buffer,
                    moved to clknet_leaf_408_core_clk_regs (0.4 um)
    [INFO FLW-0099] far leaves: 139 sinks moved to a nearer leaf net

114 of the 139 moves closed a loop through a clock buffer, and the timer then spent the whole 93 minutes on the
loops. A net that feeds another candidate's driver is now an inner net, and no sink moves onto a net that it
drives (commit cc9a5d1). The tree stage then took about five minutes::

    [INFO FLW-0099] far leaves: 530 candidate nets, 64 of them feed the tree's own buffers and are not leaves
    [INFO FLW-0099] far leaves: 8 sinks moved to a nearer leaf net
    [INFO FLW-0064] 4_cts: SS setup 2.4/0.0 ps, hold 14.4/0.0 ps; FF setup 251.8/0.0 ps, hold 7.7/0.0 ps; 45449 cells

The partition's clock slew
--------------------------

The nine pins over 60 ps at TT were all on one leaf, ``clknet_2_1_0_u_transmitter/g_queue[10].entry_clock``, whose
buffer the tree builder had put beside the branch's clock gate at (131.2, 58.9) um, 65.4 um from the centre of its
14 flops. A threshold swap of that buffer to SLVT gave 61.9 ps in a trial, so the fix is in placement: at a level
without partitions the tree stage now moves a leaf buffer that stands more than 20 um from the centre of its sinks
to that centre (commit 00204e9). In the partition rebuilt from its tree stage six leaves moved (55.4, 49.9, 23.2,
22.3, 22.2 and 20.6 um), the tree came out as before (latency 347.8 ps, skew 51.7 ps at SS), and the worst clock
slew at TT on the routed partition fell from 63.2 to 38.6 ps (OpenSTA on 6_final with the kit's typical
libraries, before sign-off).

==================================== ================== ==================
Partition                            run 22 (c497cbb)   run 23
==================================== ================== ==================
clock slew at TT, worst              63.2 ps (9 pins)   38.6 ps
setup at SS (sign-off)               +20.3 ps           +19.9 ps
hold at FF (sign-off)                +2.4 ps            +1.7 ps
power                                22.05 mW           22.05 mW
==================================== ================== ==================

The partition's sign-off (``signoff run signoff/link_slice.toml --record`` at 58ce7bf) passes all 28 checks
(SIGNOFF PASS). A first whole run at the same commit failed only on clocks, because the pending row for the slew
that now passes was still listed; the row was removed and the run repeated. The project's own checks on the same
databases are met: flat timing in both modes (function setup +19.9 ps at SS, hold +2.0 ps at FF; shift hold +8.2
and +1.9 ps), the tree from the partition's pin (insertion 340.0 ps at SS, skew 54.4 ps, limits 350 and 80), SLVT
1.6% of cells, and scan shift through its four chains of 1,532 and 1,533 flops. The partition's views (LEF
unchanged, Liberty at the three corners) were written again from it.

The top's route
---------------

The top was synthesised again on the frozen partition's views (31,351 cells, the same count as run 22), placed
(die 759.564 x 207.900 um, 157,913 um2, the outline's goal), and taken through the tree stage, global route,
detailed route, ECO and final stage at eight threads. The figures are the flow's own, at SS for setup and at FF
for hold where the line says so::

    [INFO FLW-0043] placed: 38396 cells, 0.2% SLVT, worst setup slack -73.7 ps, total negative slack -340.1 ps
    [INFO FLW-0064] 4_cts: SS setup 2.4/0.0 ps, hold 14.4/0.0 ps; FF setup 251.8/0.0 ps, hold 7.7/0.0 ps
    [INFO FLW-0075] global route overflow: 0
    [INFO FLW-0064] 5_global_route: SS setup -309.3/-72512.7 ps, hold -64.6/-4384.7 ps; FF ... hold -58.8/-9693.4 ps
    [INFO FLW-0064] 5_global_route_repaired: SS setup -120.5/-2137.9 ps, hold 10.9/0.0 ps; FF ... hold -6.6/-9.7 ps
    [INFO FLW-0070] detailed route: 0 markers
    [INFO FLW-0064] 5_2_eco_func_start: SS setup -131.4/-13852.6 ps, hold -19.7/-373.1 ps; FF ... hold -24.3/-6847.0 ps
    [INFO FLW-0064] 5_2_eco: SS setup -46.7/-137.7 ps, hold -19.8/-284.1 ps; FF ... hold -23.7/-4741.8 ps

The placement figure holds the scan enable's paths, which function mode holds constant. The global route had no
overflow with the band at 111.24 um, so the band's height of run 11 stands with the stations' wires. The detailed
route took 2 h 10 min at eight threads beside the partition's rebuild.

At the tree stage the latest sink was 582.9 ps at SS and the skew over both levels 107.1 ps. On global-route wires
the register tree's branches came apart: one branch of the reissue crossbar took 303 ps from the point where it
parts from a branch beside it, against that branch's 220 ps, with 45 to 63 ps on each inner net against 28 to 54 ps. The
worst path after the global route's repairs, -120.5 ps from ``drain_ready_taken[0]`` to ``collect_entry[70]`` in the
crossbar, is 120 ps of that skew (launch 623.9 ps, capture 503.2 ps). The latest sinks are axi_clk's, up to 636 ps:
the AXI4-Lite register file was placed in the band's middle (x = 300 to 450 um) and not at the west end, all eight
axi_clk leaves stood beside the tree's root at x = 291 um over flops that spread to x = 366 um, and one leaf drove
the reset synchroniser and six port flops at the west edge from x = 260 um, through a repair buffer at x = 128 um.
On global-route wires their clock slew at TT was 150 to 212 ps (an estimate; limit 60 ps). The same placement also
puts the read data 350 um from the AXI4-Lite pins: ``s_axi_araddr`` to ``s_axi_rdata`` was -58.4 ps at global
route against the port's 1,000 ps budget.

Two changes were tried on the top's clock:

- The ECO stage's clock tree swaps (clock buffers on the way to late sinks go to SLVT) now run at the top too, over
  both clocks, with the partitions' pins and the top's delay buffers left out (commit 1853d9e). On the global-route
  database, with the parasitics estimated again after each round, five swaps took the register tree's sinks from
  518 to 636 ps to 518 to 581 ps and the worst setup from -120.5 to -111.5 ps. In the routed top's ECO 19 clock
  cells went to SLVT and the sinks came to 505.8 to 626.0 ps (axi_clk's, which no swap reaches).
- The leaf move of the partition's tree stage, applied to the top's axi_clk leaves (commit 828eeec, reverted): on a
  copy of the placed top seven of the eight leaves moved by 43 to 65 um, but the latest sink at global route came
  at 643.6 ps against 636.2 ps (the west edge's leaf, behind its repair buffer, did not move) and the pre-repair
  setup at -357.6 against -309.3 ps. It was stopped at global route and is not in the routed top.

The decision path of review row D9 was timed on the way: through ``u_sliceN/xbar_rsp_*`` to the home port's and the
crossbar's registers the worst slack was +120.5 ps after the tree stage and +55.2 ps after global route
(``u_slice0`` into ``decide_hold``).

The ECO's hold misses after routing are the partitions' outputs into their stations' copy registers (the worst
``u_slice1`` into ``u_station1/drain_entry_copy[100]``, -23.7 ps at FF): the station stands right under the pins, by
design, and the global route's hold repair, which left -6.6 ps, cannot see the detailed route's wires. The ECO
can only slow cells down by a flavour, and 677 endpoints still failed hold at FF in its own timing.

The top's stages up to detailed route ran on the views of the partition before its leaf move (LEF identical, the
Liberty timing differing by the partition's re-route); its ECO and final stage also read them, because the top's
own copies of the views were not written again. The sign-off reads the rebuilt partition's views.

The top's sign-off
------------------

``signoff run signoff/fagnano.toml --record`` on the routed top (started at 58ce7bf, after the partition's
sign-off) gave, check by check:

========================= ======================================================================================
Check                     Result
========================= ======================================================================================
slack                     open: setup -21.1 ps at SS on 3 endpoints (``link0_rx_valid`` into ``u_slice0``), hold
                          -37.0 ps at FF on 861 endpoints, -36.4 ps at SS on 92 (``u_slice1/xbar_cpl_hdr`` into
                          ``u_station1/cpl_line_copy``)
electrical                open: 12 pins over the 320 ps slew limit at SS, worst 0.498 ns at ``wire32139/A``
rtl                       fails: four station copies of ``reply_hdr[42]`` differ, because synthesis keeps that
                          register as a constant (every snoop reply opcode sets bit 42) and the RTL's register has no
                          partner
goals                     fails: ``die_area_um2`` 157,913.4 against 157,913 um2
crossings                 fails: the configuration's entry for the partition's constant completion opcode outputs
                          matches nothing, since the stations no longer read those bits
clocks                    open: clock slew at TT 165.7 ps at the axi_clk reset synchroniser, 88 of 7,276 pins over
                          60 ps
passing                   23 checks, among them DRC, LVS, IR, grid, routing, equivalence, gate simulation, bench,
                          mutants and power (132.25 mW)
========================= ======================================================================================

The two configuration faults were corrected after the run (a ``[[retimed]]`` entry naming ``reply_hdr[42]``, the
stale crossing entry taken out) and the two checks run again with ``--only``: both pass (``rtl`` 7 of 7, ``crossings`` 4 of 4). The goal
on ``die_area_um2`` fails by 0.4 um2: the die derived from the partition's 180.252 um width and the channels is
759.564 um wide, and the outline's 157,913 um2 needs 759.56 um; a pending row lists it. The verdict is SIGNOFF
FAIL.

The project's own checks on the routed top: flat timing in function mode fails (setup -18.9 ps at SS, hold -56.9
ps at SS and -47.9 ps at FF, all of it across the partitions' boundaries into the stations), the clock tree check
fails on axi_clk (insertion 626.0 ps at SS; core_clk 583.7 ps meets 595) and on the skew over both clocks (147.6 ps
at SS, 110.1 ps at FF), SLVT is 1.8% of the top's cells. Shift-mode flat timing, scan shift, the four-state reset
run and the IR check at 1.25 x were not run on this top.

The flat hold misses are larger than the sign-off's on the partition's views (-47.9 against -37.0 ps at FF), as in
run 21; the cause was not looked into in this run.

What next
---------

- Hold into the stations: a hold margin at the global route stage on the station registers that capture partition
  outputs, sized from this run's detailed-route loss (about 30 ps), so that the buffers go in before routing.
- axi_clk: keep the AXI4-Lite register file at the west end by a placement group, or feed the west edge's flops
  from the port side of the tree's delay chain; then its insertion, its clock slew at TT and the read data's setup.
- The register tree's branch imbalance on global-route wires (120 ps between two branches of the crossbar), and
  the 12 slew pins.
- Reset crossing (review row D3), and the partition's MY placement with its crossbar pins gathered, not tried.
