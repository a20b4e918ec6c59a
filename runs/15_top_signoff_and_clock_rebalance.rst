Top: first whole sign-off run, and the clock balanced again on global route wires
===================================================================================

Sign-off of the routed top of run 14
------------------------------------

With the top's crossings named (commit 75242fd: axi_clk related to core_clk, as the specification's section
Clocks, modes and resets has it, the two reset pins' synchronisers, and the partitions' constant completion
opcode bits), the crossings check passes in an --only run: of the 2,034 crossings of the first run, 24 were left
before the last entry, all from ``u_slice*.xbar_cpl_hdr[42:40]``, which the partition ties off and whose timing
view therefore has no arc.

The whole run (``signoff run signoff/fagnano.toml -j 4 --record``) started at 75242fd on the databases of run 14.
Its timing checks ran after the SDC gained the slew limit on every pin (commit 48f247b), so the electrical check
counts the partitions' input pins too.

The run ended ``SIGNOFF FAIL fagnano (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack,
levels``, after 3 h 26 min at four jobs (DRC alone took 41 minutes on 320 of the die's 1,596 windows)::

    PASS  lock, size, structure, design, equiv, bench, coverage, placement, gatesim, rtl, mutants, crossings,
          lvs, grid, power, parasitics, corners, exceptions, constrained, sdc, macros, routing, drc, goals
    FAIL  electrical   slew over 0.32 ns on 1,078 pins at SS, 618 at TT, 574 at FF
    OPEN  slack        setup -154.9 ps at SS, output hold -24.5 ps and hold -13.7 ps at FF (as in run 14)
    FAIL  ir           VDD 5.30%, VSS 4.50% at 1 x the workload's power (limit 1.6%)
    FAIL  clocks       a port register 67.1 ps from the mean arrival (limit 50 ps); clock slew at TT over
                       60 ps on 7 sinks (worst 91.2 ps)
    OPEN  levels       the partition's own run is OPEN (its slew row)
    N/A   antenna (the kit has no antenna rules), frozen, rebuilt, faults, record

Power on the workload is 117.9 mW, with 21.42 mW counted for each partition from its own run. The record wrote
the top's 24 figures to runs/signoff.csv.

Two checks measure something that the project's own scripts had not:

- Electrical, with the kit's 320 ps slew limit now in the SDC for every pin: 1,078 pins over at SS, the worst
  2.63 ns at ``u_slice0/xbar_query_hdr[43]``. The partitions' timing views carry no slew limit, so neither the
  flow's repair nor the first run's check saw the long wires into the partitions. The same wires gave the worst
  setup path of run 14 (a BUFx5 driving 129 fF to ``u_slice0``, 652 ps of wire delay).
- IR at 1 x the workload's power fails against the top's 1.6% limit: VDD 5.30% (37.1 mV) inside ``u_slice2``,
  VSS 4.50% (31.5 mV) at the queue SRAM ``u_bank1``. The project's own check at 1.25 x (``make ir-scaled``, the
  top fed at its bumps with the power table of this run) gives the top's grid alone 2.31% on VDD and 3.20% on
  VSS, with the same places worst (runs/fagnano_ir_vdd.png, runs/fagnano_ir_vss.png); it adds the partition's own
  worst drop (0.79%, 0.77%) and fails both rails, 3.10% and 3.97% against 3%. The grid needs more straps over the
  queue SRAMs and more connections from the top's M7 to the partitions' M6 in the band's middle.

Both are listed in signoff/pending with these figures.

Where the clock of run 14 went
------------------------------

The flat clock tree check on run 14's routed top put the top's flops at 421.9 to 581.6 ps at SS, where the tree
stage had estimated 446 to 507 ps. By group (``make clock-tree``, SS)::

    u_reissue_queue g_return[0..7]   512 flops   450.0 to 469.8 ps   (gated, one ICG each)
    u_reissue_queue SRAMs              4 pins    421.9 to 423.4 ps
    other top flops                 4,063 flops  495.2 to 581.6 ps
    partitions' flops              24,520 flops  464.0 to 564.9 ps   (pins 207.4, 207.9, 240.9, 220.2 ps)

The gated branches were 75 ps early, which is also why their clock gates' enables missed setup: a gate whose
clock comes 200 ps before the flops that launch its enable loses that much of the cycle. The partition pins were
33 ps apart, though global routing had put them within 11 ps. Reading the routed branch's wires
(``report_wire_length -detailed_route``) showed two arms of one length and layer, the east arm's wires carrying
more capacitance than the west's (37.2 against 29.2 fF on the 192 um M6 segments, 15.2 against 10.1 fF on the
70 um M7 risers to ``u_slice2`` and ``u_slice0``), from the wires beside them, which global routing does not see.

Fixes (commit 48f247b)
----------------------

- After the first global route, ``flow/top_clock_rebalance.tcl`` measures the clock on global route parasitics,
  delays each clock gate's early branch ahead of the gate to the ungated flops' mean, and a partition pin that
  comes early to the latest one, with incremental global routing after each round. The top's tree as a whole is
  not moved against the partitions: run 14's routed wires moved the two apart in opposite directions (the top's
  flops 27 ps later than global route parasitics, the partitions' pins 25 ps earlier).
- The partitions' clock branch keeps a free track on each side (a non-default rule of 0.096 um spacing on M6
  and M7).
- The SDC puts the kit's 320 ps slew limit on every pin, and the global route stage repairs slew and capacitance
  with 25% and 10% margins, first on placement parasitics and then on global route ones. Run 14 had 549 pins over
  the limit after extraction, most at 390 to 410 ps, where global route parasitics had them within it.
- The hold repair at global route holds the links' outputs to 25 ps more (their hold went from +2.8 ps after
  that repair to -29.1 ps on the routed wires in run 14).

The estimator stopped ``repair_design`` with EST-0104 after the rebalance, whose buffers go in through the
database; a placement estimate before the global route one clears its record of nets to update. A first
``repair_design`` on global route parasitics alone ran for over 45 minutes without finishing (every buffer
updated the routes), so the stage now repairs on placement parasitics first.

Global route of the rebalanced tree
-----------------------------------

``make top-grt`` on the tree of run 12 (commit 48f247b, ten threads, run with make told to keep 4_cts.odb)::

    [INFO RSZ-0038] Inserted 1108 buffers in 477 nets.                 (placement parasitics, before routing)
    [INFO FLW-0064] 5_global_route: SS setup -236.9/-63181.8 ps, hold -58.4/-4474.1 ps; FF setup 107.3/0.0 ps,
                    hold -64.3/-9841.9 ps; 34321 cells, 4534 um2, utilization 46.2%
    [INFO FLW-0111] clock rebalance 0: SS top flops 459.7 to 564.7 ...
    [INFO FLW-0113] u_reissue_queue/g_return\[0\].u_clock_gate.u_cell: 2 delay buffers ahead of the gate (its 64
                    flops 463.2 ps, ungated 518.0 ps)
    [INFO FLW-0111] clock rebalance 1: SS top flops 481.7 to 564.7 (ungated mean 518.0), partition pins
                    243.8/243.4/233.8/232.7, their flops 509.8 to 587.9, span 106.2; FF top flops 293.9 to 364.8
                    (ungated mean 323.5), partition pins 162.6/162.2/153.6/152.6, their flops 324.9 to 375.9, span
                    81.9 ps
    [INFO FLW-0115] clock rebalance: 16 delay buffers added

After the repair on global route parasitics (hold repair with the links' outputs held to 25 ps more)::

    [INFO FLW-0064] 5_global_route_repaired: SS setup -72.2/-7626.6 ps, hold 14.4/0.0 ps; FF setup 218.3/0.0 ps,
                    hold -9.2/-9.2 ps; 41888 cells, 5518 um2, utilization 46.8%

=============================  =====================  =====================
At global route, repaired      run 12 (4f4a0c7)       run 15 (48f247b)
=============================  =====================  =====================
Setup at SS, WNS / TNS (ps)    -101.4 / -10,523       -72.2 / -7,627
Hold at FF, WNS (ps)           +2.8                   -9.2 (one endpoint)
Buffers for slew and load      755                    1,108 + 2,787
Hold buffers                   945                    831
Cells / area (um2)             35,441 / 4,574         41,888 / 5,518
=============================  =====================  =====================

While the setup repair ran, its worst endpoint was in turn ``u_slice0``'s ``mbist_start`` and
``ctl_link_enable`` inputs (wires from the centre block to the far partition), the AXI read data and the reissue
queue's head buffer behind its SRAMs, and at the end ``u_reissue_crossbar/xbar_drain_ready[2]``. No clock gate's
enable was among them, where in run 12 they were the worst. The stage ran for 2 h 15 min at ten threads, most
of it in ``repair_design`` (2,787 buffers, each followed by an update of the global routes) and the hold repair.
That is too slow to repeat: the next run should repair hold before routing as far as placement parasitics allow.

Detailed route and the extracted wires
--------------------------------------

``make top-final`` went on from that global route (twelve threads, run with make told to keep 4_cts.odb)::

    [INFO DRT-0199]   Number of violations = 23448.   (then 5272, 4391, 406, 40, 6, 6, 0)
    [INFO DRT-0267] cpu time = 14:44:27, elapsed time = 01:29:44, memory = 22416.43 (MB), peak = 27825.58 (MB)
    [INFO FLW-0070] detailed route: 0 markers
    [INFO ANT-0002] Found 0 net violations.

Wire: 1,280,172 um and 599,922 vias. The timing ECO's first session then read the routed wires::

    [INFO FLW-0064] 5_2_eco_func_start: SS setup -169.0/-20966.0 ps, hold -4.3/-77.4 ps; FF setup 131.5/0.0 ps,
                    hold -32.8/-23776.7 ps; 41888 cells, 5518 um2, utilization 46.8%

After its threshold swaps were decided::

    [INFO FLW-0064] 5_2_eco_func_decided: SS setup -157.0/-11001.2 ps, hold 1.3/0.0 ps; FF setup 131.5/0.0 ps,
                    hold -29.6/-21588.9 ps; 41888 cells, 5518 um2, utilization 46.8%

That is no better than run 14 at the same points (setup -164.9 ps and hold -32.3 ps at the start, -154.9 ps
and -29.1 ps after its decisions). What the rebalance and the repairs gained on global route parasitics (setup
-72.2 ps) did not hold on the extracted wires. The paths behind it were not read before this landed, and the ECO's apply session and the final
stage were still running. Reading them, with the flat clock tree check on the routed database, comes
first in the next run: whether the clock moved away from its global route figures again (as the top's flops did
by 27 ps and the partition pins by 25 ps in run 14) or the data wires did.

The top tree stage's four checks
--------------------------------

``make top-tree-checks-trial`` runs the tree stage on a copy of the flow with one input broken each time, and
passes only when the stage stops with the check's message (four threads, run on the placed top of run 11)::

    clock_pin_net        u_slice2's clock pin moved to the axi_clk net     FLW-0090 (26 s)
    clock_pin_count      u_slice3 deleted                                   FLW-0091 (29 s)
    partition_balance    clock_delay_limit 0                                FLW-0095 (1 min 42 s)
    axi_balance          clock_delay_limit 6                                FLW-0095, axi_clk (4 min 16 s)
    axi_partners         core_clk and axi_clk declared asynchronous         FLW-0096 (2 min 44 s)

The axi_balance trial rests on the present tree, which needs 3 delay buffers for core_clk and 9 for axi_clk.
