The register port's valids at a reset, and a rebuild of both levels (run 24)
============================================================================

The register port left ``s_axi_bvalid`` and ``s_axi_rvalid`` high after ``axi_rst_n`` fell, until the next
``axi_clk`` edge, because both were registers with a synchronous reset while the readies were already gated with
the synchronised reset. A master could take a response from a port in reset, which the AMBA AXI protocol
specification (section Reset) forbids. Both valids and ``irq`` are now gated the same way (commit c5e6bfe). The
build folder was empty at the start of the session, so both levels were rebuilt from the committed files.

The testbench
-------------

The ``resets`` run now holds a write response (``s_axi_bready`` low) and then a read response (``s_axi_rready``
low) with an enabled interrupt pending, pulls ``axi_rst_n`` low between two ``axi_clk`` edges, in either half of
the cycle, and checks just before the next edge that both valids, the three readies and ``irq`` are low. The bench
holds ``axi_clk`` for one core cycle while the port is in reset to try both phases of ``axi_clk``. On the RTL
before the fix all eight cases failed; the first::

    BENCH FAIL cycle 2573: register port reset with a write response waiting, axi_rst_n falling in the low half of
    axi_clk, axi_clk phase 0: before the next axi_clk edge s_axi_bvalid 1, s_axi_rvalid 0, s_axi_awready 0,
    s_axi_wready 0, s_axi_arready 0, irq 1, all must be low

With the fix every run passes.

The coverage exclusion of the failover controller's saturating add was removed: the drain count has no reset and
saturates on any link that has not failed for 65,535 cycles. The ``degrade`` run now ends with a drain of the link
that has gone longest without a failure, after 66,000 cycles of uptime, and checks DRAIN_CYCLES against the drain
time at the pins (79 and 79). On a scratch copy of the RTL that does not reload a saturated count at a failure the
case fails (``DRAIN_CYCLES reads 65535, the pins show 79``); that copy is not in the tree. The idle stretch adds
about 3.3 s to the run, and the twelve runs took 32.6 to 37.5 s together on a machine shared with the layout runs
(limit 40 s).

================================= ================== ==================
Function checks                   run 23             run 24
================================= ================== ==================
coverage, lines                   100%               100% (1,332)
coverage, branches                99.6% (excl.)      99.6% (531 of 533)
mutants, all modules              29 of 30           29 of 30
mutants, control                  18 of 20           18 of 20
================================= ================== ==================

The partition
-------------

The partition was rebuilt from synthesis at six threads (``make THREADS=6 slice-final``, 17:26 to 21:20 UTC; the
detailed route took 3 h 12 min beside the top's runs and ended with 0 markers). Every stage figure is run 23's, and
the sign-off (``signoff run signoff/link_slice.toml -j 4 --record`` at f9109ff, on views written from its final
database) gives SIGNOFF PASS link_slice with 28 checks passing::

    [INFO FLW-0064] 6_final: SS setup 20.1/0.0 ps, hold 7.2/0.0 ps; FF setup 300.3/0.0 ps, hold -3.2/-3.2 ps; 33311 cells
    setup_slack_ns=0.019913 hold_slack_ns=0.001714 power_mw=22.047 synth_cells=24972 die_area_um2=16450
    SIGNOFF PASS link_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on it are met as in run 23: flat timing (function setup +19.9 ps at SS, hold +2.0 ps at
FF; shift hold +8.2 and +1.9 ps), the tree from its pin (340.0 ps and 54.4 ps skew at SS, 212.2 and 40.6 ps at
FF), SLVT 532 of 33,311 cells (1.6%), and scan shift through its four chains.

The partition's global route stage ran with the global route script before a one-word correction to the top's new
hold margin (``-from`` to ``-through`` the partitions' outputs, made at 18:25 while the top's tree stage ran). The
margin applies only at a level with partitions, so the partition's database is the one the corrected script gives,
but its stamp was stale, and the first ``make SLICE_VIEWS_FROM=6_final slice-abstract`` started the stage again.
It was stopped within minutes and the database touched to stand after its rewritten stamp; that stage's log in the
build folder is the stopped run's.

The hand-off of the partition (``make handoff-link_slice`` at 97a75f5, on the same final database) wrote six SDC
files, one a mode and corner, and ``make handoff-sdc-check`` read each in an ``sta`` session confined to the
hand-off folder and the kit::

    2532 slacks compared with the layout's, largest difference 0.0001 ps
    PASS sdc/link_slice_func_slow.sdc
    6 of 6 hand-off SDC files pass

``make handoff-sdc-check-trial`` breaks three of the files (a ``source`` line, an ``at_mean_arrival`` put back, a
minimum input delay without the arrival) and those three fail, as they must.

The top
-------

The top was rebuilt at eight threads from synthesis, with the die at the outline's width (commit 5f17ae9) and the
new hold margin in the global route stage (da25bdd)::

    cells: 31388
    [INFO FLW-0051] partition 180.252 x 91.260 um, channels 11.988 um, band 111.24 um (109.09 needed), die 759.560 x 207.900 um
    [INFO FLW-0043] placed: 38479 cells, 0.5% SLVT, worst setup slack -68.4 ps, total negative slack -154.6 ps
    [INFO FLW-0064] 4_cts: SS setup 2.3/0.0 ps, hold 15.6/0.0 ps; FF setup 217.3/0.0 ps, hold 5.3/0.0 ps; 51805 cells
    [INFO FLW-0063] SS: flops 452.1 to 589.7 ps, mean 479.5; SRAMs 469.8, 472.8 ps; partition pins 256.5 to 257.9 ps,
                    their flops 519.5 to 582.9 ps; latency 589.7 ps, skew 137.7 ps

The top's stages up to global route read the views of the placed partition with its latency from the settings, as
the flow does while the partition is not routed. Views from the partition's tree database were tried for the tree
stage: they put the partition's flops at 278.3 to 372.5 ps at SS from its pin (its own tree report gives 296.1 to
347.8 ps, and its routed database 285.6 to 340.0 ps), the top's tree then came to a latency of 630.6 ps with 154.2 ps
of skew and -19.1 ps of hold at FF, and that tree was not kept.

The global route stage had no overflow. Its hold repair held 1,486 registers behind the partitions to 35 ps more
(FLW-0138), which found 3,527 endpoints under their margins and took about two and a half hours. RSZ-0032 below
counts only the buffers after the repair table's count started again from 0 at 8,054, so the repair inserted
several thousand buffers (run 25)::

    [INFO FLW-0075] global route overflow: 0
    [INFO FLW-0064] 5_global_route: SS setup -261.1/-18279.9 ps, hold -49.7/-789.2 ps; FF setup 88.0/0.0 ps, hold -42.8/-3136.8 ps
    [INFO FLW-0138] hold margin 35 ps more on 1486 registers behind the partitions
    [INFO RSZ-0032] Inserted 142 hold buffers.

The legalisation after the repairs moved the cells by 1.4 um on average (HPWL +6%), and the stage was still in
its last global route update, on one thread, when this record was written (22:58 UTC), so its repaired figures are
not known and its database is not in the build folder at this commit.

The detailed route, the ECO and final stage on the routed partition's views, and the top's sign-off were not run
in this session.

What was not run
----------------

- The top's detailed route, ECO, final stage, sign-off and own checks (flat timing, clock tree, scan shift, the
  four-state reset run, IR at 1.25 x): the top layout with the register port's correction is not yet routed. The
  top's last sign-off (run 23) is on the RTL before the correction.
- The top's hand-off and its SDC check, which need the top's final database. The hand-off SDC was read only by
  OpenSTA; no other timer was tried, and no run read the block's Liberty model alone with it.
- The four-state reset run reads the register port's outputs but runs on netlists only, so it has not seen the
  correction.
- The bench's twelve runs took 41 s together in CI on a machine busy with the layout runs, over the 40 s that the
  sign-off command advises; the drain after 66,000 cycles adds about 3.3 s to the ``degrade`` run.
- Coverage and mutants at f36586a are from ``.ci/run`` on a clean clone: lines 100%, branches 99.6%, mutants 29 of
  30 and 18 of 20 (survivors 23, 98 and 105 as in run 23).
