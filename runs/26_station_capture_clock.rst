The stations' capture registers clocked earlier, and the top routed with the register port's correction (run 26)
================================================================================================================

The build folder of run 25 survived: the partition routed and signed off, the top's tree database of run 24, and
no global route database of the top. Run 25 had shown that the 35 ps hold margin at the global route stage's
repair, on the stations' registers that capture the partitions' outputs, cost several thousand buffers and a last
incremental global route that had not ended after two hours. This run clocks those registers earlier instead
(commit 40dbf5b, ``flow/top_station_clock.tcl``), and took the top through global route, detailed route, ECO and
final stage with the register port's correction of run 24.

The top's views of the partition
--------------------------------

From this run's global route stage on, the top reads the timing views that were written from the partition's final
database (``make SLICE_VIEWS_FROM=6_final -o build/link_slice/views.stamp build/fagnano/views/slice_latency.tcl``):
the partition's clock latency then comes from the views (SS 262.9 to 316.3 ps, FF 162.3 to 202.3 ps) instead of
the settings' figures for a placed partition (263 to 325 and 155 to 199 ps). The tree database was kept with
``-o build/fagnano/4_cts.odb``, so it rests on the placed partition's views, as in runs 24 and 25.

The capture registers' clock at global route
--------------------------------------------

After the rebalance rounds the stage times the capture registers (1,916, 479 a station) through the partitions'
outputs. Before the new step, on this run's global route wires, their worst hold and the number under the repair's
45 ps margin there (10 ps plus the 35 ps margin) were (ps):

============ ===================== =====================
Station      FF worst / under 45   SS worst / under 45
============ ===================== =====================
u_station0   15.7 / 231            31.4 / 5
u_station1   -17.3 / 413           -13.6 / 101
u_station2   4.1 / 371             16.9 / 59
u_station3   3.8 / 347             15.5 / 22
============ ===================== =====================

These are worse than the copies of run 25 gave for ``u_station1`` (20.0 ps at FF), which had read the placed
partition's views and a global route of their own.

The step copies each tree buffer that drives a leaf with capture registers, and each such leaf, hangs the copies of
a station on a strong buffer (BUFx24) fed from an ancestor higher in the register tree, and moves the registers to
the copies' leaves. It chose ancestors for targets of 30, 50, 45 and 45 ps at FF, then timed the registers again
and moved the strong buffers of a station that came out more than half a stage short one ancestor up, twice. Mean
advance of each station's capture registers at FF after each round (ps):

============ ======= ======= ======= ========
Station      round 0 round 1 round 2 target
============ ======= ======= ======= ========
u_station0   9.2     17.5    32.0    30
u_station1   67.1    66.8    71.8    50
u_station2   39.4    35.9    16.8    45
u_station3   15.5    19.8    36.1    45
============ ======= ======= ======= ========

``u_station2`` lost its advance without being moved: the strong buffers of ``u_station3`` moved up to the outputs of
the register tree's first chain (``clkbuf_1_1_2``, ``clkbuf_1_1_3``), whose nets then drove them over long wires,
and everything under that chain came later. After the step the worst capture hold at FF was 47.0, 71.2, 11.1 and
40.7 ps, and only 174 registers were left under the margin (1,362 before; run 25: 1,486). The register tree's
latest flop went from 615.5 to 647.5 ps at SS, and ``clkbuf_1_1_3`` took 76.7 ps where its neighbours take 30 to
40 ps.

The stage's figures (``make THREADS=8 SLICE_VIEWS_FROM=6_final -o build/link_slice/views.stamp -o
build/fagnano/3_place.odb -o build/fagnano/4_cts.odb top-grt``, 06:21 to 07:58 UTC)::

    [INFO FLW-0064] 5_global_route: SS setup -258.4/-19987.9 ps, hold -46.5/-320.6 ps; FF setup 74.1/0.0 ps, hold -40.7/-1456.6 ps
    [INFO FLW-0064] 5_global_route_rebalanced: SS setup -264.1/-17795.0 ps, hold -108.9/-20523.5 ps; FF setup 70.9/0.0 ps, hold -72.2/-20121.5 ps
    [INFO FLW-0138] hold margin 35 ps more on 174 registers behind the partitions
    [INFO RSZ-0046] Found 1520 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3592 hold buffers.
    [INFO FLW-0064] 5_global_route_repaired: SS setup -189.9/-1688.4 ps, hold 19.4/0.0 ps; FF setup 219.2/0.0 ps, hold 4.1/0.0 ps; 56983 cells, 7445 um2, utilization 48.1%

The hold that the step moved went to the paths that the capture registers launch, nearly all scan shift paths into
the next register of their chain, which the flow times with ``scan_en`` free (worst ``u_station3/xbar_req_flit[172]_reg/SI``
at -85.9 ps). The repair took about 50 minutes and 3,592 buffers, legalisation lengthened the wires by 2% (run 25:
6%), and the last incremental global route took about ten minutes. Setup came out worse than in any recent run:
the setup repair before the hold repair had left -54.9 ps (``s_axi_rdata[5]``), and after the hold repair the
worst paths at SS on global route wires were (a timing session on ``5_1_grt.odb``):

- ``u_station2/enable_copy_reg`` to ``u_slice2/ctl_link_enable``, -189.9 ps: a hold buffer and an INVx1 driving
  38 fF with a 498 ps edge;
- the reissue crossbar's ``collect_entry`` registers, down to -76.5 ps, and ``u_station0/xbar_req_flit[35]``,
  -73.7 ps: launched under ``clkbuf_1_1_3`` (the late chain) and captured under ``clkbuf_1_0_3`` or the other
  branch;
- ``s_axi_rdata`` of the register file from the register port's inputs, down to -50.5 ps.

The stage was started five times. The first stopped on a property that the timer's pins don't have (its first
report had also read the slacks through a wrong unit conversion); the second was stopped by hand when a trial of
the step's code on a copy of run 25's global route database (placement parasitics, global route calls left out)
found that instance names with brackets were looked up by their timing names; the third crashed at the step's
first detailed placement (signal 11 in ``grt::GlobalRouter::addDirtyNet``), since the step destroyed nets before
``global_route -start_incremental``; the fourth was stopped by hand when the trial found the registers' arrivals
read before the timer had been brought up to date after the edits. The fifth, from 06:21 UTC, ran with all of
these corrected. The trial's figures are estimates and are not used above.

A second form of the step
-------------------------

A second form was run beside the route, in a worktree outside the repository and its own build folder, from the same
tree database: each copy of a leaf's parent hangs directly on an ancestor at most two levels above the parent (no
strong buffer, no rounds), for targets of 20, 30, 25 and 25 ps. Its registers came 10.2, 33.5, 9.7 and 10.4 ps
earlier on average (the copies lose about half of the expected advance to the new wires), leaving the worst capture
hold at FF at 28.5, 30.9, 5.9 and 11.0 ps with 672 registers under the margin, the tree's latest flop at 626.1 ps,
and the rebalanced database's hold at -66.3 ps at SS and -53.7 ps at FF (-2.3 and -4.8 ns in total against
-20.5 and -20.1 ns).

Its hold repair (with the 35 ps margin on the 693 registers then under it) found 2,202 endpoints and brought the
total from -17.1 ns to -3.5 ns in about 1,500 iterations and 1,690 buffers, then stalled: for the next 500
iterations and 480 buffers the total stayed at -3.50 ns and the worst at -39.2 ps
(``u_station1/xbar_req_flit[116]_reg/SI``). It was stopped there at 09:15 UTC, to leave the cores to the route;
this form was not routed, and it is not in the repository.

The detailed route
------------------

The first form's global route database went on to detailed route at twelve threads (``make THREADS=12
SLICE_VIEWS_FROM=6_final -o build/link_slice/views.stamp -o build/fagnano/3_place.odb -o build/fagnano/4_cts.odb
top-final``, from 08:07 UTC), to see how the top routes with the extra clock copies and hold buffers. The router's
violations after each optimisation iteration, and the iteration's time on a machine shared with the second form's
global route until 09:15:

========= ========== ========
Iteration Violations Minutes
========= ========== ========
0         43,250     36
1         18,862     36
2         19,703     20
3         10,483     18
4         8,115      12
5         7,026      15
========= ========== ========

It was still in its sixth iteration when this record was written (10:30 UTC), far slower than run 23's route of
the top (no figure per iteration was kept for that run). Given the setup that this database starts from, its ECO,
final stage and sign-off would not have closed the top, and they did not fit in the session's time.

What was not run
----------------

- The top's ECO, final stage, sign-off, own checks (flat timing, clock tree, cell mix, scan shift, reset run, IR
  at 1.25 x) and hand-off with the register port's correction: the top's last sign-off is still run 23's, on the
  RTL before the correction, and the top's hand-off SDC has not been written.
- Scan chains stitched so that the capture registers of a station follow each other, and the advance built in the
  tree stage: these are the next changes that the figures above point to, and neither was tried. On the logic
  trial's database (the step on a copy of run 25's global route database), the scan links out of capture
  registers went 1,326 times into another capture register and 333 times into a register that the step does not
  move (84, 73, 74 and 102 from ``u_station0`` to ``u_station3``), and 296 links came into a capture register from
  one that it does not move; chains that keep each station's capture registers together would leave a few such
  links a station.

CI
--

``.ci/run`` on a clean clone at 2e3405f with an empty HOME passed (rc 0) in about 30 minutes beside the route: lock
not applicable there, design, bench, coverage and mutants pass at both levels (mutants 905 s), the partition's
placement and both levels' early checks pass. The commits after it change run records only.
