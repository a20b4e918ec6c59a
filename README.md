# Fagnano-LFS

Fagnano-LFS is the coherent link failover and lane-degrade steering unit of a server processor. It sits between the
home agent's ring stop and four coherent link layers, steers one 304-bit request flit a cycle to a link by a hashed
256-bucket table, tracks the outstanding lines of each link in a hardened partition, and when a link fails drains
its lines into a reissue queue and reissues them on the surviving links. It is built from SystemVerilog to GDS in
ASAP7 at 1.0 GHz: the top level `fagnano` with one partition `link_slice` placed four times, and 14 SRAMs.

![Routed top fagnano: the four partitions above the band, the centre block in the band's middle, the queue SRAMs at its east end](runs/fagnano_route.png)

The routed top of run 21 after its ECO (runs/21), copied from build/fagnano/route.png (make top-final), supply
nets and fill not drawn. The routed partition of run 18 is in runs/link_slice_route.png (make slice-final draws
both with flow/layout_picture.tcl). The placed top is in runs/fagnano_place.png (runs/22). The IR pictures
runs/fagnano_ir_vdd.png and runs/fagnano_ir_vss.png are the project's IR check at 1.25 x the workload's power on
run 21's routed top (runs/21), and runs/link_slice_ir_vdd.png and _vss.png the same check on run 18's partition
(runs/19), which run 21 rebuilt with the same figures.

The specification is in doc/: `spec.rst` (the plan in detail, with floorplan, clocking and the derivation of sizes
and margins), `interface.rst` (ports and registers, the reference for verification), `partition.rst` (the
partition's ports), `design_review.rst`, `models.rst`, `integration.rst`, `checks.rst` (the project's own
checks) and `power.rst` (the bump and grid specification: bump map, both levels' grids, currents and IR drop).

## Status

Run 22 (runs/22) changed the design at both levels, after six top builds with local fixes had left the top's
setup at SS between -113 and -206 ps: every signal between the centre block and a partition now passes a
register in that partition's station, in both directions (the specification, section Boundary stations), and the
partition registers its fetch input at the pin. Neither level is signed off at this commit. The partition was
rebuilt with the change and its frozen outline; its sign-off passes 25 checks, setup and hold among them, and fails clock slew at TT (63.2 ps on 9 pins against 60 ps); its gate simulation, which failed there from random starts before the bench's reset fix, passes 24 of 24 on the same netlists with the fix (runs/22); the top was placed with
the stations but not routed. The RTL was frozen at commit 0dfa10d (the specification, section Outline at RTL
freeze, gives the outline it sets). Runs 19 and 20 changed the top's RTL with the previous run's sign-off timing
report as the reason (runs/19, runs/20), and run 22 changed both levels' RTL with run 21's (runs/21: the failing
paths run from centre logic straight to a partition pin across the band). The ports of the top are unchanged;
the timings that moved at them (``linkN_active`` after the last queue write, the link states at a core reset)
are in the interface specification.

Closed at this commit, each with its run:

- The testbench's targets on the changed RTL: accept-or-hold in 8 cycles on every answer, one request a cycle
  (1000 per 1000 cycles), drain within 150 cycles judged on the worst case (147 cycles for the second of two
  links failing together while a third link's writebacks are reissued; 80 for a single full drain), coverage
  (lines 100%, branches 99.6%) and mutants (29 of 30, 17 of 20 control; survivors 23, 94, 98, 105) at
  b61a5f5 (runs/22).
- The top's synthesis with the stations: 31,351 cells against the ceiling of 32,000 (runs/22).
- The top's placement with the stations held in strips under their partitions: function-mode setup at SS on
  placement parasitics -0.9 ps with a total of -0.9 ps (run 21: -60.9 ps), the worst paths now inside the centre
  block (runs/22; an estimate, on the views of a partition 0.06 um wider than the frozen outline).
- The protocol and tracker models pass (``make model`` at 43367ca).
- The top's power grid on run 21's routed top (the design before the stations): IR at 1.25 x 1.79% VDD and
  2.26% VSS against 3% (runs/21); it was not run again on the new design.

Not signed off at this commit: run 21's partition database (SIGNOFF PASS, 27 checks, runs/18 and runs/21) is
the design before the fetch register, and run 21's top (SIGNOFF OPEN, setup -113.0 ps at SS) the design before
the stations. Their figures stay in the table below with their runs, marked as the earlier design.

What is open, each with its figure in signoff/pending or runs/:

- The top with the stations is placed only (runs/22). Its tree stage, global route, detailed route, ECO,
  sign-off and the project's flat, clock, scan and IR checks have not run on the new design, so every top
  figure after placement in the table below is run 21's, on the design before the stations. The tree stage of
  run 22 was stopped in its latency balance after 93 minutes without a first round (runs/22).
- The top's die with the 180.306 um partition of run 22's first build was 759.618 um wide, over the outline's
  157,913 um2 goal; the partition's floorplan now keeps its frozen 180.25 um outline, and the top is to be
  rebuilt on those views.
- Reset crossing (design review, row D3): the core reset asserts asynchronously and is a synchronous reset of the
  centre and the stations, so a station register can sample a centre flip-flop in the cycle in which the reset
  asserts. No test covers it.
- The decision path ``xbar_rsp`` is the one interface without a station register, and its budget has no margin
  once the skew across the hierarchy is counted (design review, row D9); not yet timed on a placed top.
- Run 21's top misses, to be measured again on the new design: hold at FF (-4.6 ps at sign-off, -12.1 ps flat),
  axi_clk insertion (632.7 ps) and the skew across the hierarchy (156.4 ps SS), clock slew at TT (22 sinks,
  151.9 ps), 6 slew pins (worst 0.350 ns).
- The partition mirrored (MY) with its crossbar pins gathered towards the centre block, and a band sized again
  from a count of the wires across it, were not tried.
- Mutant 94 (one step of the snoop router's round robin stuck at 0) survives, with 23, 98 and 105 from before.
- The flow's own timing chooses the register at the mean clock arrival, which port budgets count from, with both
  corners loaded, where the sign-off command loads one (12.7 ps of setup on the partition's input ports in run
  18); the partition's ECO aims 18 ps above its margin to cover it.
- OpenROAD, reading the top's SPEF back onto its database, does not find the clock nets that the tree added
  inside u_reissue_queue (their names carry the hierarchy twice), so the flow's own clock report gives the queue
  SRAMs without their wires (426.3 ps in run 19's final stage); the flat check reads the same SPEF with the final
  netlist and found parasitics for every loaded net (434.5 ps).
- The cell counts are above the plan: 24,972 a partition at two tracker ways against 22,000, and 31,351 in the
  top's own logic with the stations against 16,000 (ceiling 32,000). The specification records both and the
  choice of two ways.

## Targets and measured results

Figures name the commit and the run that made them. Run records are in runs/.

| Target (the requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, slack >= 0 | with the stations (run 22): top placed, function-mode setup at SS -0.9 ps on placement parasitics (an estimate); partition rebuilt with the fetch register and the frozen outline (run 22): sign-off slack passes, +20.3 ps setup at SS, +2.4 ps hold at FF. Before the stations: partition run 18 routed and ECO: sign-off passes, +21.7 ps setup at SS, +3.1 ps hold at FF (the same in run 21's rebuild). Top: fails. Run 21 routed and ECO: sign-off -113.0 ps setup at SS on 216 endpoints (total -4.92 ns), -4.6 ps hold at FF on 5; flow -113.0 ps (total -4,955 ps) and -8.4 ps; flat -169.1 ps setup at SS (the fetch valid into u_slice0's header clock gate), hold -12.1 ps at FF. Run 20: sign-off -123.6 ps on 170 endpoints (-3.29 ns), -6.1 ps hold at FF. Earlier runs in runs/ | c6d2d07, signoff run of link_slice (runs/18); be7865b, make signoff (runs/21) |
| AXI4-Lite clock | 500 MHz | run 21's routed top: met, the AXI read data +13.7 ps setup at SS, the worst axi_clk path in the flat check's report (run 20: +12.8 ps at sign-off) | be7865b, make signoff (runs/21) |
| Scan shift | 100 MHz | final netlists: partition 4 chains of 1,531 flops intact; top 20 chains intact, 29,226 scan flops; shift timing passes at both corners in the partition; top shift setup met, hold +7.4 ps at SS and -12.1 ps at FF (flat, run 21; run 20: +7.7 and -11.7 ps) | be7865b, make signoff: scan-shift, flat-timing-shift_SS, _FF (runs/21) |
| Accept-or-hold latency | at most 9 cycles | 8 cycles, asserted on every answer in every bench run | b61a5f5, signoff bench (runs/22) |
| Steered requests | 1 a cycle (1000 per 1000 cycles) | 1000 | b61a5f5, signoff bench, test=workload (runs/22) |
| Drain of a full failed slice | at most 150 cycles | 147 worst over all runs (the second of two links failing together while a third link's writebacks are reissued), 79 for a full tracker of 128 lines (at 0dfa10d: 141 and 78) | b61a5f5, signoff bench (runs/22) |
| Insertion delay, partition | at most 350 ps | run 18: 345.5 ps SS, 215.1 ps FF, routed and extracted (run 17: 347.0, 212.4) | c6d2d07, make clock-tree-link_slice_SS, _FF (runs/18) |
| Insertion delay, top pin to any sink | at most 595 ps | core_clk met: 573.2 ps SS, 368.5 ps FF on run 21's routed top, flat; axi_clk fails: 632.7 ps SS, 418.0 ps FF (run 20: 639.4 and 423.9 ps) | be7865b, make signoff: clock-tree-fagnano_SS, _FF (runs/21) |
| Skew in a partition / across | 80 ps / 100 ps | partition: 58.2 ps SS, 41.2 ps FF; in the top 57.6 ps SS / fails: 156.4 ps SS, 129.1 ps FF flat on run 21's routed top, from core flops at 476.2 ps to the axi_clk flops at 632.7 ps (core_clk alone 97.0 ps at SS; run 20: 195.9 and 146.8 ps) | be7865b, make signoff: clock-tree (runs/21) |
| SLVT share | at most 35% | 1.9% partition after the ECO (626 of 33,374 cells), 6.2% top after its ECO (run 21; 2,470 of 40,047) | be7865b, make signoff: cell-mix (runs/21) |
| Partition outline and utilization | 2:1, 54% | the frozen outline 180.25 x 91.26 um (core 178.09 x 89.10 um), 54.0% at the floorplan; die area 16,450 um2 against the goal of 16,450 | c497cbb, slice floorplan and signoff run of link_slice (runs/22) |
| Channels between partitions | at most 12 um | 11.99 um; die 759.56 x 207.90 um with a 111.24 um band | d4f70f6, top floorplan (runs/11) |
| Routing layers | partition M6, top M7, M8-M9 power | partition routed to M6 and top to M7, each with no marker and no antenna violation (the top again in run 16, on its denser grid) | f5a7045, runs/07; 4f4a0c7, runs/14; 155f431, runs/16 |
| Static IR drop at 1.25 x workload power | at most 3% per rail (0.8% of it in a partition at 1 x) | partition 0.41% VDD, 0.61% VSS at 1.25 x (26.87 mW), pictures runs/link_slice_ir_vdd.png and _vss.png (run 18's database, the same in run 21); top 1.79% VDD, 2.26% VSS at 1.25 x (149.12 mW) with the partition's drop added on run 21's routed top, pictures runs/fagnano_ir_vdd.png and _vss.png; sign-off ir passes at 1 x at both levels (runs 18 to 21) | c6d2d07, make ir-scaled (runs/19); be7865b, make signoff: ir-scaled and signoff run of both levels (runs/21) |
| Cells, partition / top's own | about 22,000 / 16,000 | 24,972 / 31,351 after synthesis with the stations (top's own 25,632 at eb0afa0 before them) | 0dfa10d; 6ba0e40 (runs/22) |
| Coverage of the RTL | 90% lines and branches | lines 100%, branches 99.6% at the top; passes at both levels in CI | b61a5f5, signoff coverage (runs/22) |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 (survivors 23, 94, 98, 105) | b61a5f5, signoff mutants (runs/22) |
| Sign-off | SIGNOFF PASS at every level | with the stations (run 22): link_slice SIGNOFF FAIL on its rebuild at c497cbb, 25 checks pass (slack, DRC, LVS, IR, equivalence, routing, mutants, die area 16,450 um2), clock slew at TT fails (63.2 ps on 9 pins), the gate simulation from random starts failed before the bench's reset fix and passes after it (24 of 24), and the record check fails without --record; fagnano not signed off (placed only). Before the stations: link_slice SIGNOFF PASS, 27 checks pass, power 21.50 mW (run 21's rebuild, the same database as run 18). fagnano: SIGNOFF OPEN on run 21's databases, 26 checks pass (DRC, LVS, IR, grid, routing, equivalence, crossings, levels, port skew, power 119.30 mW among them); slack open (setup -113.0 ps at SS, hold -4.6 ps at FF), electrical open (6 pins over the slew limit, worst 0.350 ns), clocks open (clock slew at TT on 22 sinks, worst 151.9 ps), each under its pending row | c497cbb, signoff run of link_slice (runs/22); be7865b, signoff run of both levels with --record inside make signoff (runs/21) |

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both levels and the mutant check, the
partition's flow through placement with its stage checks, the floorplan and scan check, and the sign-off command's
early checks on the placed partition and the synthesized top. `make model` runs the Murphi protocol models (outside CI),
`make slice-final` and `make top-place` build the levels stage by stage, and `make signoff` rebuilds every level
and runs the sign-off command on each, then the project's own checks (`make gate-checks metrics` and their
trials). The flow stages' own checks have trials that break one input each: `make stage-checks-trial` and
`make backend-checks-trial` for the partition, `make top-checks-trial` and `make top-tree-checks-trial` for the
top, and `make views-checks-trial` for the partition's timing views.

`make handoff RUN=name` writes the hand-off of both levels from their final databases into build/handoff/: GDS,
abstract LEF, timing models at the slow, typical and fast corners, netlists with and without supplies, SPEF, the
SDC of each mode, and MANIFEST.tsv, which lists every file with its commit and run and marks the estimates. It stops
when a final database is missing and never builds one.

Tools this project needs, all used where they are installed: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and rumur (Debian package) for the models.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/common | wrappers: SRAMs, clock gate, synchroniser, reset synchroniser |
| rtl/slice | the partition `link_slice` |
| rtl/top | the top level `fagnano` |
| sim | our simulation models of the two SRAM macros and of the ICG cell |
| tb | the top-level testbench `fagnano_tb` and its reference model |
| model | Murphi models of the message protocol and the tracker pipeline |
| constraints | SDC by level and mode |
| flow | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| signoff | sign-off configurations, locked limits and the list of open items |
| tests | the floorplan and scan check, and the project's own checks (doc/checks.rst) |
| runs | run table, run records, layout pictures, and signoff.csv (the sign-off figures, written by `signoff run --record`) |
