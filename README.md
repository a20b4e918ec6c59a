# Fagnano-LFS

Fagnano-LFS is the coherent link failover and lane-degrade steering unit of a server processor. It sits between the
home agent's ring stop and four coherent link layers, steers one 304-bit request flit a cycle to a link by a hashed
256-bucket table, tracks the outstanding lines of each link in a hardened partition, and when a link fails drains
its lines into a reissue queue and reissues them on the surviving links. It is built from SystemVerilog to GDS in
ASAP7 at 1.0 GHz: the top level `fagnano` with one partition `link_slice` placed four times, and 14 SRAMs.

![Routed top fagnano: the four partitions above the band, the centre block in the band's middle, the queue SRAMs at its east end](runs/fagnano_route.png)

The routed top of run 23 after its ECO (runs/23), on the RTL before run 24's register port correction, copied
from build/fagnano/route.png (make top-final), supply nets and fill not drawn. The routed partition of runs 23 and
24 is in runs/link_slice_route.png (make slice-final draws both with flow/layout_picture.tcl). The placed top is in runs/fagnano_place.png (runs/22). The IR pictures
runs/fagnano_ir_vdd.png and runs/fagnano_ir_vss.png are the project's IR check at 1.25 x the workload's power on
run 21's routed top (runs/21), and runs/link_slice_ir_vdd.png and _vss.png the same check on run 18's partition
(runs/19), which run 21 rebuilt with the same figures.

The specification is in doc/: `spec.rst` (the plan in detail, with floorplan, clocking and the derivation of sizes
and margins), `interface.rst` (ports and registers, the reference for verification), `partition.rst` (the
partition's ports), `design_review.rst`, `models.rst`, `integration.rst`, `checks.rst` (the project's own
checks) and `power.rst` (the bump and grid specification: bump map, both levels' grids, currents and IR drop).

## Status

Run 24 (runs/24) corrected the register port's reset: `s_axi_bvalid`, `s_axi_rvalid` and `irq` are now gated
with the synchronised register-port reset, as the readies were, so a response that is waiting is withdrawn the
moment `axi_rst_n` falls (the testbench's `resets` run checks it at both phases of `axi_clk`). The top's layout
with that correction is not yet signed off. Run 27 (runs/27) rebuilt both levels from the committed files on an
empty build folder: the partition to GDS and signed off again with run 24's figures, and the top from synthesis on
the routed partition's views. Its global route stage holds the stations' registers that capture the partitions'
outputs to a 35 ps hold margin (since run 24), now with the kit's hold buffers (commit c571f8f), and leaves those registers' scan inputs
to a second repair at the plain margin (commit d36989e; the specification, section Clock tree): the stage ended in
47 minutes with 1,794 hold buffers, setup -47.7 ps at SS and hold -2.1 ps at FF on global-route wires (run 26:
-189.9 ps; run 25's repair had not ended after hours). Its detailed route, at twelve threads, came down to 83 violations after its twelfth iteration (its last 38 minutes on one thread) and was in the thirteenth when this commit landed; the top's ECO, final stage, sign-off and hand-off were not run. The step of run 26 that clocked the capture
registers earlier (`flow/top_station_clock.tcl`, at commit 40dbf5b) is kept in the tree, no longer sourced. The
top's figures below are still run 23's, on the RTL before the correction, where no later run has one. Run 22 had
changed the design at both levels: every signal between the centre block and a partition passes a register in that
partition's station, in both directions (the specification, section Boundary stations). The RTL was frozen at
commit 0dfa10d (the specification, section Outline at RTL freeze, gives the outline it sets); runs 19, 20 and 22
changed the RTL with the previous run's sign-off timing report as the reason, and run 24 with the AMBA AXI rule on
a slave's valids during reset; the ports of the top are unchanged.

Closed at this commit, each with its run:

- `link_slice`: SIGNOFF PASS, 28 checks, on the partition rebuilt from synthesis at c571f8f (setup +19.9 ps at
  SS, hold +1.7 ps at FF, 22.05 mW, the same figures as runs 23 and 24), and the project's own checks on it: flat
  timing in both modes, insertion delay 340.0 ps and skew 54.4 ps at SS, SLVT 1.6%, scan shift through its four
  chains (runs/27). Its global route stage ran with the script of c571f8f; d36989e changed that script only where
  a level has partitions, so a plain `make` would run the partition's stage again (the top's makes of run 27 name
  `-o build/link_slice/views.stamp`).
- The testbench's targets: accept-or-hold in 8 cycles on every answer, one request a cycle, drain within 150
  cycles on the worst case (147), coverage with no exclusion left on reachable code (lines 100%, branches 99.6%,
  the drain count's saturation now reached, runs/24) and mutants (29 of 30, 18 of 20 control, runs/24, and again
  in CI at 3bff142 and c571f8f, runs/27). The twelve runs take 23.3 s together on this machine (27.7 s before 3bff142, runs/25), under
  the 40 s that the sign-off command advises.
- The register port's valids and `irq` low from the moment `axi_rst_n` falls, checked by the `resets` run, which
  failed on the RTL before the correction (runs/24).
- The hand-off SDC: one file a mode and corner with the port budgets as numbers, read by
  `make handoff-sdc-check` in a timer session that sees only the hand-off folder and the kit; the partition's six
  pass, with every port slack within 0.001 ps of the layout's (runs/24, and again on the hand-off written in
  runs/25). The top's are not yet written.
- The top's synthesis with the stations (31,388 cells against 32,000), its die at the outline (759.56 x 207.90 um,
  157,913 um2, at the floorplan of runs 24 and 27), and run 27's global route without overflow.
- The protocol and tracker models pass (`make model` at 43367ca).

Open at this commit, each with its figure in signoff/pending or runs/:

- `fagnano` is not signed off, and its layout with the register port's correction is not yet signed off: run 27
  reached detailed route (83 violations after its twelfth iteration, the thirteenth unfinished at landing) (runs/27). Run 23's routed top after its ECO, on the RTL before the correction: SIGNOFF FAIL, 23 checks passing (DRC, LVS, IR, grid, routing, equivalence, gate simulation, power 132.25 mW among them); slack open (setup -21.1 ps at SS on 3 endpoints, hold -37.0 ps at FF on 861, the partitions' outputs into their stations), electrical open (12 pins, worst 0.498 ns), clock slew at TT open (88 pins, worst 165.7 ps at the axi_clk reset synchroniser); rtl and crossings failed on two configuration faults that were corrected after the run and passed with `--only`; the die was 0.4 um2 over the outline's goal, which the floorplan of runs 24 and 27 meets (pending row until the top is signed off). Every check was run once on this database (runs/23).
- The top's hand-off (its SDC read by `make handoff-sdc-check`) needs the top's final database and has not been
  written.
- Top setup at SS: -25.5 ps after the final stage (flow), -18.9 ps flat; the worst paths are a drain entry
  collect in the reissue crossbar (120 ps of clock skew between two register tree branches at global route) and
  the AXI4-Lite read data (the register file was placed in the band's middle, 350 um from its pins).
- Top hold: -23.7 ps at FF in the flow after the ECO (677 endpoints, the partitions' outputs into their stations'
  copy registers), -56.9 ps at SS and -47.9 ps at FF flat. The flat check and the top's timing on the partition's
  views disagree by about 35 ps; the cause is not yet found.
- Clock: core_clk insertion 583.7 ps (met), axi_clk 626.0 ps at SS over 595 ps (its register file in the band's
  middle, one leaf driving the west edge's flops from 260 um away), skew over both clocks 147.6 ps at SS and
  110.1 ps at FF against 100 ps; axi_clk clock slew at TT (150 to 212 ps on global-route wires, an estimate).
- Reset crossing (design review, row D3): the core reset asserts asynchronously and is a synchronous reset of the
  centre and the stations. No test covers it.
- The top's IR at 1.25 x, scan shift, the four-state reset run and the shift-mode flat timing were not run on
  run 23's top; their last figures are run 21's, on the design before the stations.
- The partition mirrored (MY) with its crossbar pins gathered towards the centre block, and a band sized again
  from a count of the wires across it, were not tried.
- Mutants 23, 98 and 105 survive; none of them changes a port from the all-ones start of the mutant runs (the
  reasoning is in runs/23).
- The flow's own timing chooses the register at the mean clock arrival, which port budgets count from, with both
  corners loaded, where the sign-off command loads one; the partition's ECO aims 18 ps above its margin to cover
  it.
- OpenROAD, reading the top's SPEF back onto its database, does not find the clock nets that the tree added
  inside u_reissue_queue (their names carry the hierarchy twice), so the flow's own clock report gives the queue
  SRAMs without their wires; the flat check reads the same SPEF with the final netlist.
- The cell counts are above the plan: 24,972 a partition at two tracker ways against 22,000, and 31,388 in the
  top's own logic with the stations against 16,000 (ceiling 32,000).
- Run 27's top reads the routed partition's views from synthesis on, as `make signoff` does; its placement read
  -255.1 ps of setup at SS on them (run 24 on the placed partition's views: -68.4 ps), and its tree stage +3.9 ps
  (runs/27).
- The stations' capture registers at the top: their hold is lost in the drift between the partitions' clock
  branch and the register tree from the tree stage on (runs/25). Run 27 holds them to a 35 ps margin at the global
  route stage's repair, with the kit's hold buffers and without their scan inputs (1,202 registers, 1,794 hold
  buffers); whether the margin covers the drift on the routed wires is known only after detailed route and
  extraction (runs/27). Clocking them earlier (run 26, 40dbf5b) moved the miss to the scan shift paths that they
  launch (3,592 hold buffers) and made setup worse (runs/26); it is not used.

## Targets and measured results

Figures name the commit and the run that made them. Run records are in runs/.

| Target (the requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, slack >= 0 | partition met: sign-off +19.9 ps setup at SS, +1.7 ps hold at FF (runs 23, 24 and 27). Top: run 27 with the register port's correction, global route stage -47.7 ps setup at SS, hold +4.4 ps SS and -2.1 ps FF (estimates on global-route wires), not yet routed to the end. Top fails: run 23 routed and ECO, with the stations, final stage -25.5 ps setup at SS (total -57.2 ps), hold -19.8 ps at SS and -23.7 ps at FF (677 endpoints, partitions into their stations); flat -18.9 ps setup at SS, hold -56.9 ps at SS and -47.9 ps at FF; sign-off -21.1 ps setup at SS on 3 endpoints, -37.0 ps hold at FF on 861. Before the stations, run 21: sign-off -113.0 ps setup at SS, -4.6 ps hold at FF | c571f8f, signoff run of link_slice; d36989e, top global route stage (runs/27); top built at cc9a5d1 to 00204e9, ECO and final at 58ce7bf, signoff run and make flat-timing (runs/23) |
| AXI4-Lite clock | 500 MHz | run 23's routed top: met at sign-off, the 3 setup misses at SS are link port paths (the read data was -58.4 ps at global route, the register file placed in the band's middle, and the ECO closed it) | 58ce7bf, signoff run of fagnano (runs/23) |
| Scan shift | 100 MHz | partition: 4 chains of 1,532 and 1,533 flops intact on run 23's final netlist, shift timing met at SS and FF (hold +8.2 and +1.9 ps); top: not run on run 23 (run 21, before the stations: 20 chains intact, shift hold -12.1 ps at FF flat) | 58ce7bf, make scan-shift-slice, flat-timing-slice (runs/23); be7865b (runs/21) |
| Accept-or-hold latency | at most 9 cycles | 8 cycles, asserted on every answer in every bench run | b61a5f5, signoff bench (runs/22) |
| Steered requests | 1 a cycle (1000 per 1000 cycles) | 1000 | b61a5f5, signoff bench, test=workload (runs/22) |
| Drain of a full failed slice | at most 150 cycles | 147 worst over all runs (the second of two links failing together while a third link's writebacks are reissued), 79 for a full tracker of 128 lines (at 0dfa10d: 141 and 78) | b61a5f5, signoff bench (runs/22) |
| Insertion delay, partition | at most 350 ps | 340.0 ps SS, 212.2 ps FF, routed and extracted (run 22: 349.5 ps at the tree stage) | 58ce7bf, make clock-tree-link_slice_SS, _FF (runs/23); c571f8f, the same figures (runs/27) |
| Insertion delay, top pin to any sink | at most 595 ps | core_clk met: 583.7 ps SS, 386.1 ps FF; axi_clk fails: 626.0 ps SS, 412.9 ps FF (run 23's routed top, flat) | 58ce7bf, make clock-tree-fagnano_SS, _FF (runs/23) |
| Skew in a partition / across | 80 ps / 100 ps | partition: 54.4 ps SS, 40.6 ps FF (53.8 ps in the top's instances); across fails: 147.6 ps SS, 110.1 ps FF flat on run 23's routed top (core_clk alone 105.3 ps SS, axi_clk 533.2 to 626.0 ps) | 58ce7bf, make clock-tree (runs/23) |
| SLVT share | at most 35% | 1.6% partition (532 of 33,311 cells), 1.8% top (888 of 49,145) after their ECOs | 58ce7bf, make cell-mix (runs/23) |
| Partition outline and utilization | 2:1, 54% | the frozen outline 180.25 x 91.26 um (core 178.09 x 89.10 um), 54.0% at the floorplan; die area 16,450 um2 against the goal of 16,450 | c497cbb, slice floorplan and signoff run of link_slice (runs/22) |
| Channels between partitions | at most 12 um | 11.99 um; die 759.56 x 207.90 um with a 111.24 um band | d4f70f6, top floorplan (runs/11) |
| Routing layers | partition M6, top M7, M8-M9 power | partition routed to M6 and top to M7, each with no marker and no antenna violation (the top again in run 16, on its denser grid) | f5a7045, runs/07; 4f4a0c7, runs/14; 155f431, runs/16 |
| Static IR drop at 1.25 x workload power | at most 3% per rail (0.8% of it in a partition at 1 x) | partition 0.41% VDD, 0.61% VSS at 1.25 x (26.87 mW), pictures runs/link_slice_ir_vdd.png and _vss.png (run 18's database, the same in run 21); top 1.79% VDD, 2.26% VSS at 1.25 x (149.12 mW) with the partition's drop added on run 21's routed top, pictures runs/fagnano_ir_vdd.png and _vss.png; sign-off ir passes at 1 x at both levels (runs 18 to 21) | c6d2d07, make ir-scaled (runs/19); be7865b, make signoff: ir-scaled and signoff run of both levels (runs/21) |
| Cells, partition / top's own | about 22,000 / 16,000 | 24,972 / 31,388 after synthesis with the stations (top's own 25,632 at eb0afa0 before them) | f9109ff, signoff run of link_slice and top synthesis (runs/24) |
| Coverage of the RTL | 90% lines and branches | lines 100% (1,332), branches 99.6% (531 of 533) at the top with only the two unused state codes excluded; passes at both levels in CI | f36586a, signoff coverage in .ci/run on a clean clone (runs/24) |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 (survivors 23, 98, 105; none changes a port from the all-ones start, runs/23) | f36586a, signoff mutants in .ci/run on a clean clone (runs/24) |
| Sign-off | SIGNOFF PASS at every level | link_slice: SIGNOFF PASS, 28 checks (run 27, rebuilt from synthesis; runs 23 and 24 the same). fagnano: not signed off on run 24's RTL (run 27's top reached detailed route, runs/27); SIGNOFF FAIL on run 23's routed top with the stations, 23 checks pass; slack, electrical and clock slew at TT open under their pending rows; rtl and crossings failed on configuration faults, corrected and passing with --only; die_area_um2 157,913.4 against 157,913 (pending row). Before the stations, run 21: SIGNOFF OPEN | c571f8f, signoff run of link_slice with --record (runs/27); 58ce7bf, signoff run of fagnano (runs/23) |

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
SDC of each mode at each of those corners with the port budgets as numbers, and MANIFEST.tsv, which lists every file
with its commit and run and marks the estimates. It stops when a final database is missing and never builds one.
`make handoff-sdc-check` reads each hand-off SDC in a timer session that sees only the hand-off folder and the kit,
and `make handoff-sdc-check-trial` shows that check fail on three broken files (both outside CI).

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
