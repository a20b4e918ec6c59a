# Fagnano-LFS

Fagnano-LFS is the coherent link failover and lane-degrade steering unit of a server processor. It sits between the
home agent's ring stop and four coherent link layers, steers one 304-bit request flit a cycle to a link by a hashed
256-bucket table, tracks the outstanding lines of each link in a hardened partition, and when a link fails drains
its lines into a reissue queue and reissues them on the surviving links. It is built from SystemVerilog to GDS in
ASAP7 at 1.0 GHz: the top level `fagnano` with one partition `link_slice` placed four times, and 14 SRAMs.

![Routed partition link_slice: the two writeback SRAMs at the west and east edges, the tracker SRAM east of centre](runs/link_slice_route.png)

The picture is the routed partition after its ECO (runs/09), copied from build/link_slice/route.png, which make
slice-final draws with flow/layout_picture.tcl.

![Routed top fagnano: the four partitions above the band, the centre block in the band's middle, the queue SRAMs at its east end](runs/fagnano_route.png)

The routed top after its ECO (runs/14), copied from build/fagnano/route.png (make top-final), supply nets and fill
not drawn. The placed top is in runs/fagnano_place.png (runs/11), and its static IR drop at 1.25 times the
workload's power in runs/fagnano_ir_vdd.png and runs/fagnano_ir_vss.png (runs/15).

The specification is in doc/: `spec.rst` (the plan in detail, with floorplan, clocking and the derivation of sizes
and margins), `interface.rst` (ports and registers, the reference for verification), `partition.rst` (the
partition's ports), `design_review.rst`, `models.rst`, `integration.rst` and `checks.rst` (the project's own
checks).

## Status

Nothing is signed off yet. The RTL is frozen at commit 0dfa10d (the specification, section Outline at RTL freeze,
gives the outline it sets); later RTL changes need a reason from a report, a review finding or a failing test.

The partition `link_slice` is routed to GDS and its whole sign-off run ends SIGNOFF OPEN with 26 checks passing,
slack among them, after a timing ECO on the routed database that swaps threshold flavours only (runs/09). Its
tree now meets 350 ps and 80 ps. The project's own checks pass on its final netlist and database: scan shift,
flat timing in both modes, the tree, the SLVT share and IR at 1.25 times the workload's power (doc/checks.rst).

The top `fagnano` is routed on its new floorplan (runs/11 to 14): the partition clock branch runs low in the band
and the top's clock nets on M6 and M7, global routing ends with no overflow, and detailed routing reached 0
markers and 0 antenna violations in seven iterations. Its first whole sign-off run, on the databases of run 14,
ended SIGNOFF FAIL with 24 checks passing, DRC and LVS among them; slack is open (setup -154.9 ps at SS, hold
-24.5 ps at FF), and electrical (slew into the partitions' inputs), clocks (port skew, clock slew) and IR (5.30%
on VDD at 1 x against 1.6%) fail, each listed in signoff/pending (runs/15). Scan shift through all 20 chains and
the four-state reset run pass on the final netlists; the project's IR check at 1.25 x fails on the top (3.10%
VDD, 3.97% VSS with the partition's drop added; runs/fagnano_ir_vdd.png and _vss.png).

Run 15 balances the top's clock again on global route parasitics (the reissue queue's gated branches had come
75 ps early on run 14's routed wires, and with them its clock gates' enables missed setup), spaces the
partitions' clock branch from its neighbours, puts the kit's slew limit on every pin and repairs to margins. At
global route, after repair, setup is -72.2 ps at SS (run 12: -101.4 ps) and hold -9.2 ps on one endpoint at FF.
Its detailed route ended with 0 markers and 0 antenna violations, but on the extracted wires setup is -169.0 ps
at SS and hold -32.8 ps at FF, no better than run 14: the gain at global route did not hold, and why is not yet
read. Its timing ECO and final stage were running when this landed, so the other routed figures of this README
are still those of run 14.

What is open, each with its figure in signoff/pending or runs/:

- Top timing: setup at SS and hold at FF on the routed top (figures above, runs/12, 14 and 15). After run 15's
  repair at global route the worst setup paths are the wires from the centre block to `u_slice0`, the AXI read
  data from the west edge's pins, and the reissue queue's head buffer behind its SRAMs.
- Top power grid: the sign-off IR check fails at 1 x (VDD 5.30% inside `u_slice2`, VSS 4.50% at a queue SRAM,
  limit 1.6%). The grid needs more straps over the queue SRAMs and more M7 connections to the partitions' M6 in
  the band's middle, which means the top's flow again from its power grid.
- Top slew and clocks: 1,078 pins over the slew limit at SS on run 14's databases (the partitions' inputs, where
  no limit had been checked); a port register 67.1 ps from the mean arrival; clock slew over 60 ps at TT on 7
  sinks. Run 15 repairs the slew to a margin and balances the gated branches; the rest needs the next tree.
- The global route stage of run 15 took 2 h 15 min at ten threads, most of it in repairs that update the global
  routes after every buffer (2,787 for slew, 831 for hold). The next run should do more of that repair before
  routing.
- Partition slew: 58 pins over the 320 ps limit at SS on one net of 125 loads (worst 356 ps). An electrical ECO
  with an incremental route stopped in the detailed router (DRT-1231, runs/13). The partition's global route
  stage now repairs to a 25% slew margin (commit 32c750c), which its database of run 09 predates; the next
  partition route applies it.
- Measured on the routed top of run 14 and not closed: flat timing and skew across the hierarchy
  (doc/checks.rst).
- `make signoff` end to end from a clean checkout has not been run (every level rebuilt: hours). The top's
  databases of runs 12 to 15 were built stage by stage, with make told (-o) to keep the earlier stages'
  databases: the placement of run 11, the tree of run 12 (made before the slew limit entered the SDC) and the
  partition of run 09.
- OpenROAD, reading the top's SPEF back onto its database, does not find the clock nets that the tree added
  inside u_reissue_queue (their names carry the hierarchy twice), so the flow's own timing of the queue SRAMs'
  clock leaves out their wires (runs/14). The flat check reads the same SPEF with the final netlist and found
  parasitics for every loaded net.
- Detailed routing of the partition takes about three hours at twelve threads, mostly in the wires that cross the
  tracker SRAM (runs/07); the top's takes 1 h 23 min at twelve threads (runs/14).
- The cell counts are above the plan: 24,972 a partition at two tracker ways against 22,000, and 24,546 in the
  top's own logic against 16,000. The specification records both and the choice of two ways.

## Targets and measured results

Figures name the commit and the run that made them. Run records are in runs/.

| Target (the requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, slack >= 0 | partition routed and ECO: +2.5 ps setup at SS, +3.4 ps hold at FF (sign-off slack passes). Top routed and ECO: fails, flat setup -417.3 ps at SS (across u_slice0), hold -18.1 ps at FF; sign-off slack -154.9 ps and -24.5 ps. Run 15 at global route, repaired: -72.2 ps setup at SS, -9.2 ps hold at FF (estimate); on its routed wires before the ECO -169.0 ps and -32.8 ps | ef65857, signoff run of link_slice; e252782, make flat-timing (runs/14); 75242fd, signoff run of fagnano; 48f247b, make top-grt (runs/15) |
| AXI4-Lite clock | 500 MHz | top routed: fails, -51.6 ps setup at SS on the AXI read data from s_axi_araddr (flat) | e252782, make flat-timing |
| Scan shift | 100 MHz | final netlists: partition 4 chains of 1,531 flops intact; top 20 chains intact, 29,161 scan flops (doc/checks.rst); shift timing passes at both corners in the partition; top shift hold -12.0 ps at FF (flat) | ef65857, make scan-shift-slice; e252782, make scan-shift-top, flat-timing |
| Accept-or-hold latency | at most 9 cycles | 8 cycles, asserted on every answer in every bench run | 0dfa10d, signoff bench |
| Steered requests | 1 a cycle (1000 per 1000 cycles) | 1000 | 0dfa10d, signoff bench, test=workload |
| Drain of a full failed slice | at most 150 cycles | 141 worst over all runs (a drain that waits for another), 78 for a full tracker of 128 lines | 0dfa10d, signoff bench |
| Insertion delay, partition | at most 350 ps | 344.1 ps SS, 213.3 ps FF, routed and extracted | ef65857, make clock-tree-link_slice_SS |
| Insertion delay, top pin to any sink | at most 595 ps | 581.6 ps SS, 374.8 ps FF, flat on the routed top; 564.7 ps SS at run 15's global route | e252782, make clock-tree-fagnano_SS, _FF; 48f247b, make top-grt (runs/15) |
| Skew in a partition / across | 80 ps / 100 ps | 67.0 ps SS, 40.9 ps FF / fails: 159.7 ps SS, 100.6 ps FF flat on the routed top (partition pins reached 33 ps apart) | ef65857, make clock-tree-link_slice_SS; e252782, make clock-tree-fagnano_SS, _FF |
| SLVT share | at most 35% | 1.6% partition after the ECO, 6.9% top after its ECO | ef65857, make cell-mix-link_slice; e252782, make cell-mix-fagnano |
| Partition outline and utilization | 2:1, 54% | 178.1 x 89.1 um core, 55.1% placed (floorplan check) | f5a7045, make floorplan-check |
| Channels between partitions | at most 12 um | 11.99 um; die 759.56 x 207.90 um with a 111.24 um band | d4f70f6, top floorplan (runs/11) |
| Routing layers | partition M6, top M7, M8-M9 power | partition routed to M6 and top to M7, each with no marker and no antenna violation | f5a7045, runs/07; 4f4a0c7, runs/14 |
| Static IR drop at 1.25 x workload power | at most 3% per rail (0.8% of it in a partition at 1 x) | partition 0.79% VDD, 0.77% VSS at 1.25 x (26.8 mW), pictures runs/link_slice_ir_vdd.png and _vss.png; sign-off ir passes at 1 x. Top fails: its grid 2.31% VDD, 3.20% VSS at 1.25 x, 3.10% and 3.97% with the partition's drop added (runs/fagnano_ir_vdd.png, _vss.png); sign-off ir at 1 x fails, 5.30% VDD, 4.50% VSS (limit 1.6%) | ef65857, make ir-scaled (partition part); 75242fd, make ir-scaled and signoff run of fagnano (runs/15) |
| Cells, partition / top's own | about 22,000 / 16,000 | 24,972 / 24,546 after synthesis | 0dfa10d |
| Coverage of the RTL | 90% lines and branches | passes at both levels (in CI from the freeze) | f5a7045, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (survivors 8, 23, 98, 105) | 0dfa10d, signoff mutants |
| Sign-off | SIGNOFF PASS at every level | link_slice: SIGNOFF OPEN, 26 checks pass, electrical (slew) open in signoff/pending. fagnano: SIGNOFF FAIL on run 14's databases, 24 checks pass (DRC, LVS, equivalence, crossings among them); slack open (setup -154.9 ps at SS, hold -24.5 ps at FF); electrical, clocks and IR fail (1,078 pins over the slew limit, a port register 67.1 ps off the mean, IR 5.30% at 1 x), each now in signoff/pending; levels open (the partition's run is OPEN); power 117.9 mW | ef65857, signoff run of link_slice with --record; 75242fd, signoff run of fagnano with --record (runs/15) |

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
top.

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
