# Fagnano-LFS

Fagnano-LFS is the coherent link failover and lane-degrade steering unit of a server processor. It sits between the
home agent's ring stop and four coherent link layers, steers one 304-bit request flit a cycle to a link by a hashed
256-bucket table, tracks the outstanding lines of each link in a hardened partition, and when a link fails drains
its lines into a reissue queue and reissues them on the surviving links. It is built from SystemVerilog to GDS in
ASAP7 at 1.0 GHz: the top level `fagnano` with one partition `link_slice` placed four times, and 14 SRAMs.

![Routed top fagnano: the four partitions above the band, the centre block in the band's middle, the queue SRAMs at its east end](runs/fagnano_route.png)

The routed top of run 21 after its ECO (runs/21), copied from build/fagnano/route.png (make top-final), supply
nets and fill not drawn. The routed partition of run 18 is in runs/link_slice_route.png (make slice-final draws
both with flow/layout_picture.tcl). The placed top is in runs/fagnano_place.png (runs/11). The IR pictures
runs/fagnano_ir_vdd.png and runs/fagnano_ir_vss.png are the project's IR check at 1.25 x the workload's power on
run 21's routed top (runs/21), and runs/link_slice_ir_vdd.png and _vss.png the same check on run 18's partition
(runs/19), which run 21 rebuilt with the same figures.

The specification is in doc/: `spec.rst` (the plan in detail, with floorplan, clocking and the derivation of sizes
and margins), `interface.rst` (ports and registers, the reference for verification), `partition.rst` (the
partition's ports), `design_review.rst`, `models.rst`, `integration.rst`, `checks.rst` (the project's own
checks) and `power.rst` (the bump and grid specification: bump map, both levels' grids, currents and IR drop).

## Status

The partition `link_slice` is signed off and meets every target of its own (run 18, rebuilt with the same
figures in run 21). The top `fagnano` is not signed off: its setup at SS, hold at FF, slew, clock tree and clock
slew are open (run 21). `make signoff` rebuilds both levels from an empty build folder and runs every check
(run 21, at be7865b). The RTL was frozen at commit
0dfa10d (the specification, section Outline at RTL freeze, gives the outline it sets). Run 19 changed the top's
RTL at fc7bb7f with run 18's sign-off timing report as the reason, without a change at the ports (runs/19), and
run 20 at eb0afa0 with run 19's: the drain ready now counts a ready cycle as a take of two, so near a full queue
it can fall one cycle earlier than before (the specification, section Port budgets; runs/20).

Closed, each with its run:

- `link_slice`: SIGNOFF PASS, 27 checks passing (setup +21.7 ps at SS, hold +3.1 ps at FF, power 21.50 mW;
  `signoff run signoff/link_slice.toml --record`, runs/18, and on its rebuilt database in run 21's `make
  signoff` at be7865b, runs/21). The project's checks on it: clock tree 345.5 ps
  insertion and 58.2 ps skew at SS (limits 350 and 80 ps); flat timing met in both modes at both corners; SLVT
  1.9%; scan shift through its four chains of 1,531 flops intact; IR drop at 1.25 x 0.41% VDD and 0.61% VSS
  (`make ir-scaled` on run 18's database, runs/19).
- The top's power grid: the project's IR check at 1.25 x the workload's power (149.12 mW) on run 21's routed
  top, with each partition's own drop added, gives 1.79% on VDD and 2.26% on VSS against the 3% limit
  (`make ir-scaled` inside `make signoff`, pictures runs/fagnano_ir_vdd.png and runs/fagnano_ir_vss.png). The
  sign-off command's IR, grid, DRC, LVS and routing checks pass on the routed tops of runs 18 to 21.
- The testbench's targets (accept-or-hold in 8 cycles, one request a cycle, drain within 141 cycles), coverage
  and mutants (29 of 30 caught, 18 of 20 control) pass at both levels on the RTL of fc7bb7f.

Run 21 (runs/21) rebuilt both levels from an empty build folder with one command, `make -j3 THREADS=12 signoff`,
at commit be7865b: the partition to GDS (the same figures as run 18), the top to GDS, `signoff run --record` on
both, then the project's checks and their trials. It ran to its end in 5 h 25 min and ended with status 2, as it
must while the top fails. The partition: SIGNOFF PASS, 27 checks. The top: SIGNOFF OPEN, 26 checks passing;
setup -113.0 ps at SS on 216 endpoints (total -4.92 ns; run 20: -123.6 ps, -3.29 ns), hold -4.6 ps at FF on 5,
6 pins over the slew limit by at most 30 ps (run 20: 25 pins, up to 1.308 ns: the limits are now repaired once
more behind the global route stage's timing repairs), clock slew at TT on 22 axi_clk sinks (151.9 ps). The queue
SRAMs are now balanced to the flops' mean on global route wires and no longer the earliest sinks; core_clk alone
spans 476.2 to 573.2 ps at SS. Power 119.30 mW.

After run 21, two changes for the top were tried on copies of its databases (runs/21): the rebalance after global
route now also moves the axi_clk tree to the core flops that it exchanges data with (commit 534978a; at global
route its flops came from 565.1 to 516.6 ps and the latest sink from 616.8 to 569.8 ps; not yet routed), and
the stations' placement regions were found to hold nothing (a region's cells are held only through a group;
holding the stations in their strips made placement worse, -142.5 against -60.9 ps, so it was not kept).

What is open, each with its figure in signoff/pending or runs/:

- Top setup at SS (run 21): the fetch valid into `u_slice0` (-113.0 ps; flat, into its header clock gate,
  -169.1 ps), `u_slice0`'s drain entry and the drain ready copies into the collect registers (-94.2 and -88.1
  ps), the head buffer's row bits to the return buffers' clock gates (-81.9 ps). The top's registers for
  `u_slice0`'s inputs sit in the centre block, 205 to 248 um from its pins (fetch valid, completion ready, drain
  ready, link enable), and the partition's drain, fetch and completion pins are 42 to 128 um from its west edge.
  The stations' placement regions hold nothing (runs/21), and holding cells in them by groups made placement
  worse; a change at the RTL or the partition's pins is the next step. Sign-off has `scan_out[14]` at -39.8 ps.
- Top hold at FF: -4.6 ps at sign-off on 5 endpoints (`scan_in[16]` into `u_station0`); the flat check reads
  -12.1 ps (`u_slice2`'s fetch data into the crossbar's trunk registers).
- Top clock tree: core_clk's flops and SRAMs come at 476.2 to 573.2 ps at SS (insertion met), but the axi_clk
  flops at 582.1 to 632.7 ps, so axi_clk's insertion and the skew across the hierarchy (156.4 ps SS, 129.1 ps
  FF, limit 100) fail. The balance of axi_clk after global route (commit 534978a) is tried at global route
  only, not yet routed.
- Top clock slew at TT: 22 sinks over 60 ps, worst 151.9 ps at the axi_clk reset synchroniser.
- Top slew: 6 pins over the 320 ps limit at SS, by 12 to 30 ps (gate inputs in the crossbar and the snoop
  router); the long single-load nets of runs 19 and 20 are gone.
- The global route stage's repairs update the global routes after every buffer and take most of its time (run 20:
  28 minutes for the stage and 647 hold buffers; run 19: 53 minutes and 1,534).
- The flow's own timing chooses the register at the mean clock arrival, which port budgets count from, with both
  corners loaded, where the sign-off command loads one (12.7 ps of setup on the partition's input ports in run
  18); the partition's ECO aims 18 ps above its margin to cover it.
- The flow error FLW-0114 (a tree buffer's timing pin not found in the top's rebalance) has not been seen to
  fail on a bad input.
- OpenROAD, reading the top's SPEF back onto its database, does not find the clock nets that the tree added
  inside u_reissue_queue (their names carry the hierarchy twice), so the flow's own clock report gives the queue
  SRAMs without their wires (426.3 ps in run 19's final stage); the flat check reads the same SPEF with the final
  netlist and found parasitics for every loaded net (434.5 ps).
- The cell counts are above the plan: 24,972 a partition at two tracker ways against 22,000, and 25,632 in the
  top's own logic at eb0afa0 against 16,000. The specification records both and the choice of two ways.

## Targets and measured results

Figures name the commit and the run that made them. Run records are in runs/.

| Target (the requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, slack >= 0 | partition run 18 routed and ECO: sign-off passes, +21.7 ps setup at SS, +3.1 ps hold at FF (the same in run 21's rebuild). Top: fails. Run 21 routed and ECO: sign-off -113.0 ps setup at SS on 216 endpoints (total -4.92 ns), -4.6 ps hold at FF on 5; flow -113.0 ps (total -4,955 ps) and -8.4 ps; flat -169.1 ps setup at SS (the fetch valid into u_slice0's header clock gate), hold -12.1 ps at FF. Run 20: sign-off -123.6 ps on 170 endpoints (-3.29 ns), -6.1 ps hold at FF. Earlier runs in runs/ | c6d2d07, signoff run of link_slice (runs/18); be7865b, make signoff (runs/21) |
| AXI4-Lite clock | 500 MHz | run 21's routed top: met, the AXI read data +13.7 ps setup at SS, the worst axi_clk path in the flat check's report (run 20: +12.8 ps at sign-off) | be7865b, make signoff (runs/21) |
| Scan shift | 100 MHz | final netlists: partition 4 chains of 1,531 flops intact; top 20 chains intact, 29,226 scan flops; shift timing passes at both corners in the partition; top shift setup met, hold +7.4 ps at SS and -12.1 ps at FF (flat, run 21; run 20: +7.7 and -11.7 ps) | be7865b, make signoff: scan-shift, flat-timing-shift_SS, _FF (runs/21) |
| Accept-or-hold latency | at most 9 cycles | 8 cycles, asserted on every answer in every bench run | 0dfa10d, signoff bench |
| Steered requests | 1 a cycle (1000 per 1000 cycles) | 1000 | 0dfa10d, signoff bench, test=workload |
| Drain of a full failed slice | at most 150 cycles | 141 worst over all runs (a drain that waits for another), 78 for a full tracker of 128 lines | 0dfa10d, signoff bench |
| Insertion delay, partition | at most 350 ps | run 18: 345.5 ps SS, 215.1 ps FF, routed and extracted (run 17: 347.0, 212.4) | c6d2d07, make clock-tree-link_slice_SS, _FF (runs/18) |
| Insertion delay, top pin to any sink | at most 595 ps | core_clk met: 573.2 ps SS, 368.5 ps FF on run 21's routed top, flat; axi_clk fails: 632.7 ps SS, 418.0 ps FF (run 20: 639.4 and 423.9 ps) | be7865b, make signoff: clock-tree-fagnano_SS, _FF (runs/21) |
| Skew in a partition / across | 80 ps / 100 ps | partition: 58.2 ps SS, 41.2 ps FF; in the top 57.6 ps SS / fails: 156.4 ps SS, 129.1 ps FF flat on run 21's routed top, from core flops at 476.2 ps to the axi_clk flops at 632.7 ps (core_clk alone 97.0 ps at SS; run 20: 195.9 and 146.8 ps) | be7865b, make signoff: clock-tree (runs/21) |
| SLVT share | at most 35% | 1.9% partition after the ECO (626 of 33,374 cells), 6.2% top after its ECO (run 21; 2,470 of 40,047) | be7865b, make signoff: cell-mix (runs/21) |
| Partition outline and utilization | 2:1, 54% | 178.1 x 89.1 um core, 55.1% placed (floorplan check) | f5a7045, make floorplan-check |
| Channels between partitions | at most 12 um | 11.99 um; die 759.56 x 207.90 um with a 111.24 um band | d4f70f6, top floorplan (runs/11) |
| Routing layers | partition M6, top M7, M8-M9 power | partition routed to M6 and top to M7, each with no marker and no antenna violation (the top again in run 16, on its denser grid) | f5a7045, runs/07; 4f4a0c7, runs/14; 155f431, runs/16 |
| Static IR drop at 1.25 x workload power | at most 3% per rail (0.8% of it in a partition at 1 x) | partition 0.41% VDD, 0.61% VSS at 1.25 x (26.87 mW), pictures runs/link_slice_ir_vdd.png and _vss.png (run 18's database, the same in run 21); top 1.79% VDD, 2.26% VSS at 1.25 x (149.12 mW) with the partition's drop added on run 21's routed top, pictures runs/fagnano_ir_vdd.png and _vss.png; sign-off ir passes at 1 x at both levels (runs 18 to 21) | c6d2d07, make ir-scaled (runs/19); be7865b, make signoff: ir-scaled and signoff run of both levels (runs/21) |
| Cells, partition / top's own | about 22,000 / 16,000 | 24,972 / 25,632 after synthesis (top's own 24,546 at 0dfa10d, 24,842 at fc7bb7f) | 0dfa10d; eb0afa0 (runs/20) |
| Coverage of the RTL | 90% lines and branches | passes at both levels (in CI from the freeze) | f5a7045, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 (survivors 23, 98, 105); mutant 13 of the new draw is caught by the bench run reissue_rows | eb0afa0, signoff mutants (runs/20) |
| Sign-off | SIGNOFF PASS at every level | link_slice: SIGNOFF PASS, 27 checks pass, power 21.50 mW (run 21's rebuild, the same database as run 18). fagnano: SIGNOFF OPEN on run 21's databases, 26 checks pass (DRC, LVS, IR, grid, routing, equivalence, crossings, levels, port skew, power 119.30 mW among them); slack open (setup -113.0 ps at SS, hold -4.6 ps at FF), electrical open (6 pins over the slew limit, worst 0.350 ns), clocks open (clock slew at TT on 22 sinks, worst 151.9 ps), each under its pending row | be7865b, signoff run of both levels with --record inside make signoff (runs/21) |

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
