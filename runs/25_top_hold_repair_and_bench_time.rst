The top's global route stage again, the stations' hold, and the bench's time (run 25)
=====================================================================================

The build folder of run 24 survived, with the partition routed and signed off and the top through its tree stage,
but without the top's global route database: that stage had been stopped at the end of run 24 in its last
incremental global route. This run started the stage again from the same tree database, at twelve threads, to route
the top with the register port's correction (commit c5e6bfe). It did not get past that stage in the session, and the
reason is the hold repair that the 35 ps margin on the stations asks for. A look at the stations' clocks on a copy
of the tree database shows where that hold goes and what the next run should change instead.

The top's global route stage
----------------------------

The stage was run with ``make THREADS=12 SLICE_VIEWS_FROM=6_final -o build/fagnano/views.stamp -o
build/fagnano/views/slice_latency.tcl -o build/fagnano/3_place.odb top-route`` from 23:45 UTC, so that the
stage read the same views of the placed partition as the tree stage had, while the partition's own views in the
build folder stayed those of its final database. The stamps of the tree and global route stages matched their
inputs, so the tree database of run 24 was used as it was. Every figure up to the hold repair repeats run 24's,
at twelve threads where run 24 ran eight::

    [INFO FLW-0075] global route overflow: 0
    [INFO FLW-0064] 5_global_route: SS setup -261.1/-18279.9 ps, hold -49.7/-789.2 ps; FF setup 88.0/0.0 ps, hold -42.8/-3136.8 ps
    [INFO FLW-0064] 5_global_route_rebalanced: SS setup -266.8/-14427.4 ps, hold -50.8/-727.4 ps; FF ... hold -43.5/-2360.5 ps
    [INFO FLW-0138] hold margin 35 ps more on 1486 registers behind the partitions
    [INFO RSZ-0046] Found 3527 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 142 hold buffers.

The setup repair after the first global route left -16.2 ps at SS (``scan_out[14]``). The hold repair ran from
about 00:30 to 02:50 UTC in 6,130 iterations. Its table's count of buffers reached 8,054 at iteration 5,990 and
then started again from 2, and RSZ-0032 reports the 142 of that last stretch: the repair inserted several thousand
buffers, not 142 as run 24 read it. The exact number is not known until the stage writes its database. The
legalisation after the repairs moved the cells 1.4 um on average and lengthened the wires by 6% (HPWL 1,144,274 to
1,216,615 um). The last incremental global route, which has to route again every net that moved, then ran on one
thread in the maze router (seen with a debugger's backtrace at 03:50 and 04:08) and was still running at 05:05 UTC,
more than two hours after the repairs ended, when the session's run was stopped for landing, so the stage's repaired figures, the detailed route, the ECO, the final stage, the sign-off of the top
and its hand-off were not run.

The stations' hold on a copy of the tree database
-------------------------------------------------

The registers in the stations that capture the partitions' outputs (1,916, 479 a station) were timed on a copy of
``4_cts.odb`` loaded as the tree stage loads it (both corners, each with its own view of the placed partition,
placement parasitics), which repeated the stage's own tree report to the picosecond, and on a second copy taken
through a global route of its own (one thread, without the stage's channel buffers and first repair). Hold at FF
and SS, worst and median over each station's capture registers (ps):

============ ============= ============= ========== ========== ===============================
Station      FF, tree      FF, global    SS, tree   SS, global FF capture clock, tree to route
============ ============= ============= ========== ========== ===============================
u_station0   53.0 / 76.8   31.5 / 55.8   97.9       66.6       298-317 to 309-331
u_station1   49.8 / 73.7   20.0 / 43.8   94.8       52.6       301-321 to 318-339
u_station2   47.7 / 71.6   1.9 / 24.8    87.5       28.4       307-323 to 334-353
u_station3   42.4 / 66.5   5.7 / 27.3    83.5       33.2       298-326 to 323-344
============ ============= ============= ========== ========== ===============================

The capture registers are not on late leaves. At the tree stage they are clocked at 280 to 305 ps at FF (mean 294),
earlier than the rest of the top (mean 303), by 212 leaves that stand in the stations' strips just under the
partitions. The hold is lost between the stages because the partitions' clock branch and the register tree part at
the core_clk port and move apart: on global-route wires the partitions' pins come 16 to 18 ps earlier at FF and
the station leaves 10 to 27 ps later, the eastern stations most. With the SDC's 5% derate on paths that share
nothing but the port, no common path is credited back. The detailed route then takes about 30 ps more in the same
direction (run 23).

Moving the capture registers' clock earlier would serve both checks that they take part in. Their setup from the
partitions is above 450 ps at SS, and the worst path that they launch into the centre (-2.3 ps at SS, from
``u_station0`` into the reissue crossbar) gains what they are advanced. The cost is hold on the short paths from
``u_station2`` into the crossbar's trunk data (9.6 ps at FF now, 77 endpoints under 40 ps). The advance needed for
+10 ps at FF after the routed wires' loss is about 38 ps at ``u_station2``, 34 ps at ``u_station3``, 20 ps at
``u_station1`` and under 10 ps at ``u_station0``, one or two register tree levels (about 22 ps a level at FF, 35 ps
at SS). These are estimates from the copies; nothing was built from them.

The testbench's time
--------------------

The sign-off command advises that the bench's runs take under 40 s together, and in run 24's CI they took 41 s. A
profile (perf, callgrind) put 85 to 95% of each run in Verilator's evaluation of the design, which happens in every
time step that a waiting process resumes in. The outputs are now sampled in the falling edge's time step instead of
at 0.8 of the period (no output changes at the falling edge), and the reference model's per-cycle scans cover only
what can have changed (commit 3bff142). Every run prints the same lines as before. Each run alone, user and system
seconds, best of seven on this machine beside the layout job:

============== ========= =========
Run            before    after
============== ========= =========
degrade        8.49      7.54
full_drain     5.87      3.76
reissue        3.00      2.64
directed       2.90      2.51
other eight    7.40      6.81
total          27.66     23.26
============== ========= =========

In ``.ci/run`` on a clean clone at 3bff142 (empty HOME, 25 min 20 s) the function checks passed with the same
figures as before: coverage lines 100% and branches 531 of 533, mutants 29 of 30 and 18 of 20 (survivors 23, 98
and 105), and the bench check gave no note on its time. Gate simulation was not run with the new bench.

The partition's hand-off
------------------------

The partition's hand-off was written again from its final database (``make handoff-link_slice RUN=run25
THREADS=2``, 11 min 27 s), and ``make handoff-sdc-check`` passed its six SDC files as in run 24 (every slack within
0.001 ps of the layout's). The hand-off of both levels together, with its manifest, needs the top's final database.

What was not run
----------------

- The top's repaired global route figures, detailed route, ECO, final stage, sign-off, own checks and hand-off: the
  top with the register port's correction is still not routed, and its last sign-off (run 23) is on the RTL
  before the correction.
- The station clock change above was only estimated on copies of the tree database.
