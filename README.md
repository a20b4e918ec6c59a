# Fagnano-LFS

Fagnano-LFS is the coherent link failover and lane-degrade steering unit of a server processor. It sits between the
home agent's ring stop and four coherent link layers, steers one 304-bit request flit a cycle to a link by a hashed
256-bucket table, tracks the outstanding lines of each link in a hardened partition, and when a link fails drains
its lines into a reissue queue and reissues them on the surviving links. It is built from SystemVerilog to GDS in
ASAP7 at 1.0 GHz: the top level `fagnano` with one partition `link_slice` placed four times, and 14 SRAMs.

![Routed top fagnano: the four partitions above the band, the centre block in the band's middle, the queue SRAMs at its east end](runs/fagnano_route.png)

The routed top of run 19 after its ECO (runs/19), copied from build/fagnano/route.png (make top-final), supply
nets and fill not drawn. The routed partition of run 18 is in runs/link_slice_route.png (make slice-final draws
both with flow/layout_picture.tcl). The placed top is in runs/fagnano_place.png (runs/11). The IR pictures
runs/fagnano_ir_vdd.png and runs/fagnano_ir_vss.png are the project's IR check at 1.25 x the workload's power on
run 18's routed top, and runs/link_slice_ir_vdd.png and _vss.png the same check on run 18's partition (runs/19).

The specification is in doc/: `spec.rst` (the plan in detail, with floorplan, clocking and the derivation of sizes
and margins), `interface.rst` (ports and registers, the reference for verification), `partition.rst` (the
partition's ports), `design_review.rst`, `models.rst`, `integration.rst` and `checks.rst` (the project's own
checks).

## Status

The partition `link_slice` is signed off and meets every target of its own (run 18). The top `fagnano` is not
signed off: its setup at SS, hold at FF, clock tree and clock slew are open. The RTL was frozen at commit
0dfa10d (the specification, section Outline at RTL freeze, gives the outline it sets). Run 19 changed the top's
RTL at fc7bb7f with run 18's sign-off timing report as the reason, without a change at the ports (runs/19).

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

Run 19 of the top (runs/19) read run 18's 263 setup misses by cause and changed the top's RTL for four of them:
the head's and the snoop's table reads now start from a table row found ahead instead of the line's hash; the
centre registers that drive a partition's inputs have one kept copy for each partition (synthesis had merged the
slices' reset and memory test start into one register); and the queue's drain counts lag the take by one cycle,
with the room given for each take count. The tree stage now also repairs the `test_mode` net, which the repairs
had left without a buffer. At the tree stage setup was -133.7 ps at SS with a total of -941 ps (run 18: -113.7
and -8,763 ps); the paths into the partitions came to +16.3 ps and better (run 18's sign-off: -176.1 ps). After
global route, routing (0 markers) and the ECO the flow reads -206.4 ps setup at SS (total -8,865 ps; run 18:
-176.1 and -24,268 ps) and -17.6 ps hold at FF (run 18: -4.1 ps). The whole sign-off run on it
(`signoff run signoff/fagnano.toml -j 10 --record`) ends SIGNOFF FAIL with 25 checks passing: slack and
electrical open, clocks failing on port skew and clock slew, and levels failing because the partition's sign-off
record named the top's RTL among its inputs; signed off again, the partition passes and `--only levels` passes
(runs/19). Scan shift through all 20 chains and the four-state reset
run pass on run 19's final netlists.

What is open, each with its figure in signoff/pending or runs/:

- Top setup at SS: the worst paths are the drain handshake from `u_slice0` and `u_slice1` (their drain valid to
  the crossbar's ready registers, -206.4 ps), then the scan inputs into `u_slice3` in function mode (-128.6 ps)
  and the reissue queue's head loop through the table (-102.4 ps at the return buffer's clock gates). The drain
  ready depends on the take of the same cycle from whichever partition drains, so its path spans the band; a
  registered handshake would change the drain timing at the ports and is not made.
- Top hold at FF: -17.6 ps in the flow (149 endpoints after the ECO, the fetch data from `u_slice2` into the
  reissue trunk); the flat check reads -27.5 ps there, and -13.8 ps at SS on home-port inputs.
- Top clock tree: on run 19's routed top the top's flops come at 504.7 to 636.0 ps at SS and the queue SRAMs at
  434.5 ps (flat check: insertion 636.0 ps against 595, skew across the hierarchy 201.5 ps SS and 137.8 ps FF
  against 100). On global route wires the top's latest flop moved from 518 to 603 ps. Run 18's routed top had
  579.2 ps and 112.5 ps.
- Top clock slew and port skew: at TT 7 sinks over 60 ps of clock slew (worst 85.8 ps; run 18: 18, 100.4 ps),
  and 17 home-port registers more than 50 ps from the mean arrival (66.4 ps at SS; run 18 passed).
- Top slew: 21 pins over the 320 ps limit at SS (worst 1.255 ns), each the one load of a net of up to 420 um
  behind one large buffer (the repairs left them so once the copies sat near their partitions).
- The global route stage's repairs update the global routes after every buffer and take most of its time (run 19:
  53 minutes for the stage, 2,331 slew buffers and 1,534 hold buffers).
- The flow's own timing chooses the register at the mean clock arrival, which port budgets count from, with both
  corners loaded, where the sign-off command loads one (12.7 ps of setup on the partition's input ports in run
  18); the partition's ECO aims 18 ps above its margin to cover it.
- `make signoff` end to end from a clean checkout has not run to its end in one command; each level has been
  rebuilt from an empty build folder (runs 17 and 18) and run 19 rebuilt the top from synthesis.
- OpenROAD, reading the top's SPEF back onto its database, does not find the clock nets that the tree added
  inside u_reissue_queue (their names carry the hierarchy twice), so the flow's own clock report gives the queue
  SRAMs without their wires (426.3 ps in run 19's final stage); the flat check reads the same SPEF with the final
  netlist and found parasitics for every loaded net (434.5 ps).
- The cell counts are above the plan: 24,972 a partition at two tracker ways against 22,000, and 24,842 in the
  top's own logic at fc7bb7f against 16,000. The specification records both and the choice of two ways.

## Targets and measured results

Figures name the commit and the run that made them. Run records are in runs/.

| Target (the requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, slack >= 0 | partition run 18 routed and ECO: sign-off passes, +21.7 ps setup at SS, +3.1 ps hold at FF. Top: fails. Run 19 routed and ECO: -206.4 ps setup at SS (total -8,865 ps), -17.6 ps hold at FF in the flow's timing; flat -200.3 ps setup at SS (total -18,612 ps), hold -27.5 ps at FF and -13.8 ps at SS; sign-off -206.4 ps setup at SS on 154 endpoints (total -8.62 ns), -17.6 ps hold at FF on 147. Run 18 routed and ECO: sign-off -176.1 ps setup at SS, -4.1 ps hold at FF; flat -224.5 ps (total -163,410 ps) and -11.9 ps. Earlier runs in runs/ | c6d2d07, signoff run of link_slice (runs/18); fc7bb7f, make top-final, flat-timing-func_SS, _FF and signoff run of fagnano (runs/19); 0e245cf, signoff run of fagnano (runs/18) |
| AXI4-Lite clock | 500 MHz | run 19's routed top: met, +12.1 ps setup at SS on the AXI read data (flat; run 14's top: -51.6 ps) | fc7bb7f, make flat-timing-func_SS (runs/19) |
| Scan shift | 100 MHz | final netlists: partition (run 18) 4 chains of 1,531 flops intact; top (run 19) 20 chains intact, 29,226 scan flops; shift timing passes at both corners in the partition; top shift hold -27.5 ps at FF and -7.7 ps at SS (flat, run 19; run 18: -11.9 ps at FF, SS met) | c6d2d07, make scan-shift-slice (runs/18); fc7bb7f, make scan-shift-top, flat-timing-shift_SS, _FF (runs/19) |
| Accept-or-hold latency | at most 9 cycles | 8 cycles, asserted on every answer in every bench run | 0dfa10d, signoff bench |
| Steered requests | 1 a cycle (1000 per 1000 cycles) | 1000 | 0dfa10d, signoff bench, test=workload |
| Drain of a full failed slice | at most 150 cycles | 141 worst over all runs (a drain that waits for another), 78 for a full tracker of 128 lines | 0dfa10d, signoff bench |
| Insertion delay, partition | at most 350 ps | run 18: 345.5 ps SS, 215.1 ps FF, routed and extracted (run 17: 347.0, 212.4) | c6d2d07, make clock-tree-link_slice_SS, _FF (runs/18) |
| Insertion delay, top pin to any sink | at most 595 ps | fails: run 19's routed top 636.0 ps SS, 409.7 ps FF, flat (run 18: 579.2 ps SS) | fc7bb7f, make clock-tree-fagnano_SS, _FF (runs/19) |
| Skew in a partition / across | 80 ps / 100 ps | partition run 18: 58.2 ps SS, 41.2 ps FF; in the top 57.6 ps SS / fails: 201.5 ps SS, 137.8 ps FF flat on run 19's routed top, the queue SRAMs at 434.5 ps and the latest flop at 636.0 ps (run 18: 112.5 ps SS, 64.1 ps FF) | c6d2d07, make clock-tree-link_slice_SS, _FF (runs/18); fc7bb7f, make clock-tree-fagnano_SS, _FF (runs/19) |
| SLVT share | at most 35% | 1.9% partition after the ECO (run 18; 626 of 33,374 cells), 4.3% top after its ECO (run 19; 1,696 of 39,728) | c6d2d07, make cell-mix-link_slice (runs/18); fc7bb7f, make cell-mix-fagnano (runs/19) |
| Partition outline and utilization | 2:1, 54% | 178.1 x 89.1 um core, 55.1% placed (floorplan check) | f5a7045, make floorplan-check |
| Channels between partitions | at most 12 um | 11.99 um; die 759.56 x 207.90 um with a 111.24 um band | d4f70f6, top floorplan (runs/11) |
| Routing layers | partition M6, top M7, M8-M9 power | partition routed to M6 and top to M7, each with no marker and no antenna violation (the top again in run 16, on its denser grid) | f5a7045, runs/07; 4f4a0c7, runs/14; 155f431, runs/16 |
| Static IR drop at 1.25 x workload power | at most 3% per rail (0.8% of it in a partition at 1 x) | partition 0.41% VDD, 0.61% VSS at 1.25 x (26.87 mW, run 18's database), pictures runs/link_slice_ir_vdd.png and _vss.png; top 1.80% VDD, 2.23% VSS at 1.25 x (149.55 mW) with the partition's drop added, on run 18's routed top, pictures runs/fagnano_ir_vdd.png and _vss.png; sign-off ir passes at 1 x at both levels (runs 18 and 19) | c6d2d07, make ir-scaled on run 18's databases (runs/19); signoff run of both levels (runs/18, runs/19) |
| Cells, partition / top's own | about 22,000 / 16,000 | 24,972 / 24,842 after synthesis (top's own 24,546 at 0dfa10d) | 0dfa10d; fc7bb7f (runs/19) |
| Coverage of the RTL | 90% lines and branches | passes at both levels (in CI from the freeze) | f5a7045, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 (survivors 23, 98, 105) | fc7bb7f, signoff mutants (runs/19) |
| Sign-off | SIGNOFF PASS at every level | link_slice: SIGNOFF PASS, 27 checks pass, power 21.50 mW (run 18). fagnano: SIGNOFF FAIL on run 19's databases, 25 checks pass (DRC, LVS, IR, grid, routing, equivalence, crossings, power 119.74 mW among them); slack open (setup -206.4 ps at SS, hold -17.6 ps at FF), electrical open (21 pins over the slew limit, worst 1.255 ns; the test_mode net is repaired), clocks fail (port skew 66.4 ps on 17 home-port registers, clock slew at TT on 7 sinks, worst 85.8 ps), levels fails (the partition's record predated the top's RTL change; with the partition signed off again, `--only levels` passes) | c6d2d07, signoff run of link_slice with --record (runs/18); fc7bb7f, signoff run of fagnano with --record (runs/19) |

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
