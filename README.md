# Fagnano-LFS

Fagnano-LFS is the coherent link failover and lane-degrade steering unit of a server processor. It sits between the
home agent's ring stop and four coherent link layers, steers one 304-bit request flit a cycle to a link by a hashed
256-bucket table, tracks the outstanding lines of each link in a hardened partition, and when a link fails drains
its lines into a reissue queue and reissues them on the surviving links. It is built from SystemVerilog to GDS in
ASAP7 at 1.0 GHz: the top level `fagnano` with one partition `link_slice` placed four times, and 14 SRAMs.

![Placed top level: four link slices along the north edge, the band with the two queue SRAMs below](runs/fagnano_place.png)

The picture is the placed top level (make top-place, commit 4bdd00b), drawn by flow/layout_image.py.

The specification is in doc/: `spec.rst` (the plan in detail, with floorplan, clocking and the derivation of sizes
and margins), `interface.rst` (ports and registers, the reference for verification), `partition.rst` (the
partition's ports), `design_review.rst`, `models.rst` and `integration.rst`.

## Status

Nothing is signed off yet. The RTL, the specification, the protocol models, the testbench and the flow through
placement of both levels have landed, and the partition has a clock tree. What is open:

- No level has been routed to GDS or run through the whole sign-off. The partition's global route has no
  overflow and meets setup and hold at both corners after repair (runs/06), but its detailed routing had not
  finished when this landed. Timing figures are from placement, the clock tree and global routing, with estimated
  parasitics, so they are estimates.
- The cell counts are above the plan: 24,933 a partition at two tracker ways against 22,000, and 24,241 in the
  top's own logic against 16,000. The specification records both and the choice of two ways.
- RTL freeze is not declared. Insertion delay and skew across the hierarchy, IR drop, power, DRC and LVS have not
  been measured.

## Targets and measured results

Figures name the commit and the run that made them. Run records are in runs/.

| Target (the requirements) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, slack >= 0 | partition +0.4 ps after global route and repair (hold +16.1 SS, +7.9 FF); top -34.7 ps after placement (estimates) | 4bdd00b, runs/06, runs/05 |
| AXI4-Lite clock | 500 MHz | in the top's placed timing above | 4bdd00b, runs/05 |
| Scan shift | 100 MHz | not timed yet | -- |
| Accept-or-hold latency | at most 9 cycles | 8 cycles, asserted on every answer in every bench run | 2731e37, signoff bench |
| Steered requests | 1 a cycle (1000 per 1000 cycles) | 1000 | 2731e37, signoff bench, test=workload |
| Drain of a full failed slice | at most 150 cycles | 81 worst over all runs, 78 for a full tracker of 128 lines | 2731e37, signoff bench |
| Insertion delay, partition | at most 350 ps | 317 ps SS, 193 ps FF | 4bdd00b, runs/04 |
| Insertion delay, top pin to any sink | at most 595 ps | not built yet | -- |
| Skew in a partition / across | 80 ps / 100 ps | 69.3 ps SS, 45.0 ps FF / not built yet | 4bdd00b, runs/04 |
| SLVT share | at most 35% | 0.2% partition, 0.1% top (placed) | 4bdd00b, runs/04, runs/05 |
| Partition outline and utilization | 2:1, 54% | 178.1 x 89.1 um core, 54.8% placed | 4bdd00b, runs/04 |
| Channels between partitions | at most 12 um | 11.99 um | 4bdd00b, runs/05 |
| Routing layers | partition M6, top M7, M8-M9 power | set in the flow; not routed yet | -- |
| Static IR drop at 1.25 x workload power | at most 3% per rail | not run | -- |
| Cells, partition / top's own | about 22,000 / 16,000 | 24,933 / 24,241 after synthesis | acb2b9f, 4bdd00b |
| Coverage of the RTL | 90% lines and branches | 99.83% lines, 98.75% branches | 396c9e5, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (survivors 8, 23, 98, 105) | 2731e37, signoff mutants |
| Sign-off | SIGNOFF PASS at every level | not run in full | -- |

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels and the mutant check, the partition's
flow through placement with its stage checks, the floorplan and scan check, and the sign-off command's early
checks on the placed partition and the synthesized top. `make model` runs the Murphi protocol models (outside CI),
`make slice-final` and `make top-place` build the levels stage by stage, and `make signoff` rebuilds every level
and runs the whole sign-off.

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
| tests | the floorplan and scan check |
| runs | run table, run records and layout pictures |
