# Fagnano-LFS

Fagnano-LFS is the coherent link failover and lane-degrade steering unit of a server processor. It sits between the
home agent's ring stop and four coherent link layers, steers one 304-bit request flit a cycle to a link by a hashed
256-bucket table, tracks the outstanding lines of each link in a hardened partition, and when a link fails drains
its lines into a reissue queue and reissues them on the surviving links. It is built from SystemVerilog to GDS in
ASAP7 at 1.0 GHz: the top level `fagnano` with one partition `link_slice` placed four times, and 14 SRAMs.

![Routed top fagnano: the four partitions above the band, the centre block in the band's middle, the queue SRAMs at its east end](runs/fagnano_route.png)

The routed top of run 20 after its ECO (runs/20), copied from build/fagnano/route.png (make top-final), supply
nets and fill not drawn. The routed partition of run 18 is in runs/link_slice_route.png (make slice-final draws
both with flow/layout_picture.tcl). The placed top is in runs/fagnano_place.png (runs/11). The IR pictures
runs/fagnano_ir_vdd.png and runs/fagnano_ir_vss.png are the project's IR check at 1.25 x the workload's power on
run 18's routed top, and runs/link_slice_ir_vdd.png and _vss.png the same check on run 18's partition (runs/19);
the same check on run 20's routed top gives the same figures within 0.03 points (runs/20).

The specification is in doc/: `spec.rst` (the plan in detail, with floorplan, clocking and the derivation of sizes
and margins), `interface.rst` (ports and registers, the reference for verification), `partition.rst` (the
partition's ports), `design_review.rst`, `models.rst`, `integration.rst` and `checks.rst` (the project's own
checks).

## Status

The partition `link_slice` is signed off and meets every target of its own (run 18). The top `fagnano` is not
signed off: its setup at SS, hold at FF, clock tree and clock slew are open. The RTL was frozen at commit
0dfa10d (the specification, section Outline at RTL freeze, gives the outline it sets). Run 19 changed the top's
RTL at fc7bb7f with run 18's sign-off timing report as the reason, without a change at the ports (runs/19), and
run 20 at eb0afa0 with run 19's: the drain ready now counts a ready cycle as a take of two, so near a full queue
it can fall one cycle earlier than before (the specification, section Port budgets; runs/20).

Closed, each with its run:

- `link_slice`: SIGNOFF PASS, 27 checks passing (setup +21.7 ps at SS, hold +3.1 ps at FF, power 21.50 mW;
  `signoff run signoff/link_slice.toml --record`, runs/18, and again at fc7bb7f on the same database, runs/19). The project's checks on it: clock tree 345.5 ps
  insertion and 58.2 ps skew at SS (limits 350 and 80 ps); flat timing met in both modes at both corners; SLVT
  1.9%; scan shift through its four chains of 1,531 flops intact; IR drop at 1.25 x 0.41% VDD and 0.61% VSS
  (`make ir-scaled` on run 18's database, runs/19).
- The top's power grid: the project's IR check at 1.25 x the workload's power (149.6 mW) on run 18's routed top,
  with each partition's own drop added, gives 1.80% on VDD and 2.23% on VSS against the 3% limit
  (`make ir-scaled`, pictures runs/fagnano_ir_vdd.png and runs/fagnano_ir_vss.png). The grid is the same in run
  19. The sign-off command's IR, grid, DRC, LVS and routing checks pass on the routed tops of runs 18 and 19.
- The testbench's targets (accept-or-hold in 8 cycles, one request a cycle, drain within 141 cycles), coverage
  and mutants (29 of 30 caught, 18 of 20 control) pass at both levels on the RTL of fc7bb7f.

Run 20 of the top (runs/20) read run 19's 154 setup misses and changed the top's RTL for the two largest groups:
the crossbar's drain ready registers start from registers only (a cycle with a port ready counts as a take of
two entries), the head's readiness takes one bit a link from the table's registers by its row index, and the
issue decision is only the head buffer's load enable. A new bench run, `reissue_rows`, reissues every table row
to each link but its home; it catches a mutant in the new logic that the other runs missed. After global route
the clock rebalance now gives slow tree buffers the strong cell. The whole top took 1 h 41 min at twelve threads
(run 19: 2 h 25 min). The flow reads -123.6 ps setup at SS (total -3,326 ps; run 19: -206.4 and -8,865 ps) and
-11.0 ps hold at FF (run 19: -17.6 ps) after routing (0 markers) and the ECO. The sign-off run
(`signoff run signoff/fagnano.toml -j 10 --record`) ends SIGNOFF FAIL with 26 checks passing (port skew and
levels pass again): slack open (-123.6 ps setup at SS on 170 endpoints, -6.1 ps hold at FF on 4), electrical
open (25 pins), clocks failing on clock slew at TT (22 sinks, the axi_clk tree). The core clock's insertion delay
is met on the routed top (574.1 ps at SS, limit 595). Scan shift through all 20 chains and the four-state reset
run pass on run 20's final netlists.

What is open, each with its figure in signoff/pending or runs/:

- Top setup at SS: the worst paths now are the crossbar's drain ready copies selecting 130 bits of drain entry
  into the collect registers (-123.6 ps), the drain entry from `u_slice0` (-109.0 ps), and the fetch valid and
  completion ready into `u_slice0` (-104.6 and -80.2 ps; flat, the fetch valid into its header clock gate reads
  -160.9 ps). The partition's drain, fetch and completion pins are 42 to 128 um from its west edge; moving them
  needs the partition rebuilt. Flat timing also checks the scan inputs of `u_slice3`'s scan flops in function mode
  with `scan_en` held at 0 (-209.7 ps), and sign-off has `scan_out[14]` at -36.9 ps.
- Top hold at FF: -6.1 ps at sign-off on 4 endpoints (`scan_in[16]` into `u_station0`); the flat check reads
  -11.7 ps (run 19: -27.5 ps).
- Top clock tree: the core clock's flops and SRAMs come at 443.5 to 574.1 ps at SS (insertion met), but the
  axi_clk flops at 583.7 to 639.4 ps, where the tree stage had 540 ps, so insertion (639.4 ps) and skew across
  the hierarchy (195.9 ps SS, 146.8 ps FF, limit 100) fail. The queue SRAMs at 443.5 ps are the earliest sinks.
- Top clock slew at TT: 22 sinks over 60 ps, worst 168.1 ps at the axi_clk reset synchroniser, 104 um from its
  leaf buffer.
- Top slew: 25 pins over the 320 ps limit at SS (worst `u_slice3/scan_in[2]`, 1.308 ns); in run 19 each was the
  one load of a long net behind one buffer, left so by the repairs that follow the global route stage's
  `repair_design`. The fix is in the flow script that the partition shares and waits for its next build.
- The global route stage's repairs update the global routes after every buffer and take most of its time (run 20:
  28 minutes for the stage and 647 hold buffers; run 19: 53 minutes and 1,534).
- The flow's own timing chooses the register at the mean clock arrival, which port budgets count from, with both
  corners loaded, where the sign-off command loads one (12.7 ps of setup on the partition's input ports in run
  18); the partition's ECO aims 18 ps above its margin to cover it.
- `make signoff` end to end from a clean checkout has not run to its end in one command; each level has been
  rebuilt from an empty build folder (runs 17 and 18) and runs 19 and 20 rebuilt the top from synthesis.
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
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, slack >= 0 | partition run 18 routed and ECO: sign-off passes, +21.7 ps setup at SS, +3.1 ps hold at FF. Top: fails. Run 20 routed and ECO: sign-off -123.6 ps setup at SS on 170 endpoints (total -3.29 ns), -6.1 ps hold at FF on 4; flow -123.6 ps (total -3,326 ps) and -11.0 ps; flat -209.7 ps setup at SS (scan inputs checked in function mode; worst functional path -160.9 ps), hold -11.7 ps at FF. Run 19: sign-off -206.4 ps on 154 endpoints (-8.62 ns), -17.6 ps hold at FF. Earlier runs in runs/ | c6d2d07, signoff run of link_slice (runs/18); 581ccc6, make top-final, flat-timing-func_SS, _FF and signoff run of fagnano (runs/20) |
| AXI4-Lite clock | 500 MHz | run 20's routed top: met, the AXI read data +12.8 ps setup at SS at sign-off (run 19: +12.1 ps flat) | 581ccc6, signoff run of fagnano (runs/20) |
| Scan shift | 100 MHz | final netlists: partition (run 18) 4 chains of 1,531 flops intact; top (run 20) 20 chains intact, 29,226 scan flops; shift timing passes at both corners in the partition; top shift setup met, hold +7.7 ps at SS and -11.7 ps at FF (flat, run 20; run 19: -7.7 and -27.5 ps) | c6d2d07, make scan-shift-slice (runs/18); 581ccc6, make scan-shift-top, flat-timing-shift_SS, _FF (runs/20) |
| Accept-or-hold latency | at most 9 cycles | 8 cycles, asserted on every answer in every bench run | 0dfa10d, signoff bench |
| Steered requests | 1 a cycle (1000 per 1000 cycles) | 1000 | 0dfa10d, signoff bench, test=workload |
| Drain of a full failed slice | at most 150 cycles | 141 worst over all runs (a drain that waits for another), 78 for a full tracker of 128 lines | 0dfa10d, signoff bench |
| Insertion delay, partition | at most 350 ps | run 18: 345.5 ps SS, 215.1 ps FF, routed and extracted (run 17: 347.0, 212.4) | c6d2d07, make clock-tree-link_slice_SS, _FF (runs/18) |
| Insertion delay, top pin to any sink | at most 595 ps | core_clk met: 574.1 ps SS, 369.6 ps FF on run 20's routed top, flat (run 19: 636.0 ps SS); axi_clk fails: 639.4 ps SS, 423.9 ps FF | 581ccc6, make clock-tree-fagnano_SS, _FF (runs/20) |
| Skew in a partition / across | 80 ps / 100 ps | partition run 18: 58.2 ps SS, 41.2 ps FF; in the top 57.6 ps SS / fails: 195.9 ps SS, 146.8 ps FF flat on run 20's routed top, the queue SRAMs at 443.5 ps and the axi_clk flops up to 639.4 ps (run 19: 201.5 ps SS, 137.8 ps FF) | c6d2d07, make clock-tree-link_slice_SS, _FF (runs/18); 581ccc6, make clock-tree-fagnano_SS, _FF (runs/20) |
| SLVT share | at most 35% | 1.9% partition after the ECO (run 18; 626 of 33,374 cells), 6.3% top after its ECO (run 20; 2,526 of 39,979) | c6d2d07, make cell-mix-link_slice (runs/18); 581ccc6, make cell-mix-fagnano (runs/20) |
| Partition outline and utilization | 2:1, 54% | 178.1 x 89.1 um core, 55.1% placed (floorplan check) | f5a7045, make floorplan-check |
| Channels between partitions | at most 12 um | 11.99 um; die 759.56 x 207.90 um with a 111.24 um band | d4f70f6, top floorplan (runs/11) |
| Routing layers | partition M6, top M7, M8-M9 power | partition routed to M6 and top to M7, each with no marker and no antenna violation (the top again in run 16, on its denser grid) | f5a7045, runs/07; 4f4a0c7, runs/14; 155f431, runs/16 |
| Static IR drop at 1.25 x workload power | at most 3% per rail (0.8% of it in a partition at 1 x) | partition 0.41% VDD, 0.61% VSS at 1.25 x (26.87 mW, run 18's database), pictures runs/link_slice_ir_vdd.png and _vss.png; top 1.79% VDD, 2.26% VSS at 1.25 x with the partition's drop added on run 20's routed top (run 18's: 1.80% and 2.23%, pictures runs/fagnano_ir_vdd.png and _vss.png); sign-off ir passes at 1 x at both levels (runs 18 to 20) | c6d2d07, make ir-scaled (runs/19); 581ccc6, make ir-scaled (runs/20); signoff run of both levels (runs/18 to 20) |
| Cells, partition / top's own | about 22,000 / 16,000 | 24,972 / 25,632 after synthesis (top's own 24,546 at 0dfa10d, 24,842 at fc7bb7f) | 0dfa10d; eb0afa0 (runs/20) |
| Coverage of the RTL | 90% lines and branches | passes at both levels (in CI from the freeze) | f5a7045, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 (survivors 23, 98, 105); mutant 13 of the new draw is caught by the bench run reissue_rows | eb0afa0, signoff mutants (runs/20) |
| Sign-off | SIGNOFF PASS at every level | link_slice: SIGNOFF PASS, 27 checks pass, power 21.50 mW (run 18's database, signed off again at 581ccc6). fagnano: SIGNOFF FAIL on run 20's databases, 26 checks pass (DRC, LVS, IR, grid, routing, equivalence, crossings, levels, power 119.29 mW among them); slack open (setup -123.6 ps at SS, hold -6.1 ps at FF), electrical open (25 pins over the slew limit, worst 1.308 ns), clocks fail (clock slew at TT on 22 sinks, worst 168.1 ps; port skew passes) | c6d2d07, signoff run of link_slice (runs/18), again at 581ccc6 with --record (runs/20); 581ccc6, signoff run of fagnano with --record (runs/20) |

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
