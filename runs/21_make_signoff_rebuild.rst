Both levels from an empty build folder by make signoff (run 21)
==================================================================

The build folder was empty at the start of this run, so every level was rebuilt. The rebuild was made by one
command, ``make -j3 THREADS=12 signoff``, on the checkout at be7865b (git status clean, build folder empty): the
partition to GDS, its views, the top to GDS, the sign-off command on each level with ``--record``, then the
project's own checks and their trials.

Flow changes in be7865b
-----------------------

- ``flow/global_route.tcl`` (shared by both levels): the slew and capacitance limits are repaired once more after
  the stage's setup and hold repairs, with the same margins. Run 19's and run 20's slew misses at sign-off were
  each the one load of a long net behind one buffer, left by those repairs. In the partition this repair changed
  nothing (the same 33,374 cells and the same figures as run 18); in the top it added 68 cells (40,047 after
  the stage, run 20: 39,979).
- ``flow/fagnano.tcl``: the queue SRAMs are delayed to the ungated flops' mean on global route wires
  (``clock_grt_sram_window`` 0, was 40 ps).
- ``Makefile``: ``make signoff`` runs both sign-off runs with ``--record``.

Partition
---------

``make slice-final`` inside ``make signoff``: 68 minutes from synthesis to GDS. Every figure is that of run 18,
the flow being deterministic at a fixed thread count:

    [INFO FLW-0063] SS: flops 287.3 to 345.5 ps, mean 320.1; SRAMs 291.9, 294.2, 305.7 ps; latency 345.5 ps, skew 58.2 ps
    [INFO FLW-0064] 6_final: SS setup 21.7/0.0 ps, hold 14.0/0.0 ps; FF setup 314.2/0.0 ps, hold -3.3/-4.9 ps; 33374 cells, 4713 um2, utilization 59.4%

Top
---

Synthesis, placement (-87.6 ps, the ``scan_en`` paths that the flow leaves free) and the tree stage (-101.8 /
-10,635.9 ps) gave run 20's figures. After the first global route the rebalance gave the same twelve tree buffers
the strong cell and delayed the four return-buffer clock gates; the two queue SRAMs, at 474.0 and 475.8 ps
against the ungated flops' mean of 516.6 ps, got two delay buffers each (523.3 and 525.5 ps after). Then::

    [INFO FLW-0064] 5_global_route_repaired: SS setup -115.8/-13059.6 ps, hold 11.1/0.0 ps; FF setup 153.4/0.0 ps, hold 6.6/0.0 ps; 40047 cells, 5287 um2, utilization 46.7%
    [INFO FLW-0070] detailed route: 0 markers
    [INFO FLW-0064] 5_2_eco_func_start: SS setup -140.8/-14365.5 ps, hold 1.6/0.0 ps; FF setup 150.6/0.0 ps, hold -11.3/-199.7 ps; 40047 cells, 5287 um2, utilization 46.7%
    [INFO FLW-0064] 6_final: SS setup -113.0/-4955.3 ps, hold 7.4/0.0 ps; FF setup 152.4/0.0 ps, hold -8.4/-30.9 ps; 40047 cells, 5287 um2, utilization 46.7%
    [INFO FLW-0063] SS: flops 476.2 to 632.7 ps, mean 519.7; SRAMs 488.6, 489.2 ps; partition pins 210.1 to 228.6 ps, their flops 474.7 to 550.7 ps; latency 632.7 ps, skew 158.0 ps

The routed wires put the SRAMs 35 ps earlier than global route had them (523.3 to 488.6 ps), as in runs 19 and
20, now behind the top's earliest flops (476.2 ps) instead of ahead of them. The latest sinks at 632.7 ps are
the axi_clk flops, which this run's rebalance does not move.

The flow's worst paths after the ECO (``build/fagnano/6_final_setup.rpt``): ``xbar_fetch_valid[0]_reg`` into
``u_slice0`` (-113.0 ps), ``u_slice0``'s drain entry into the collect registers (-94.2 ps), the drain ready copy
into ``collect_valid`` (-88.1 ps), and the head buffer's row bits to the return buffers' clock gates (-81.9 ps).

Sign-off and the project's checks
---------------------------------

Inside ``make signoff``: ``signoff run signoff/link_slice.toml -j 12 --record`` gives SIGNOFF PASS link_slice, 27
checks passing, in 8.5 minutes, with run 18's figures. ``make SLICE_VIEWS_FROM=6_final top-sources-check`` finds
the bump sites unchanged. ``signoff run signoff/fagnano.toml -j 12 --record`` (about 80 minutes)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst u_reissue_crossbar/_2786_/C 0.3501 ns (at most 0.32),
            u_reissue_crossbar/_2788_/C 0.3369 ns (at most 0.32)
    OPEN  slack        38 of 42 items passed
            fail setup/func/SS: -0.11304 ns (at least 0), u_reissue_crossbar/xbar_fetch_valid[0]_reg/QN to
            u_slice0/xbar_fetch_valid; 216 of 11510 endpoints miss, by 4.917 ns in all
            fail output_setup/func/SS: -0.039755 ns (at least 0), u_slice3/scan_out[2] to scan_out[14]
            fail hold/func/FF: -0.004558 ns (at least 0), scan_in[16] to u_station0.xbar_req_flit[14]_reg/SI;
            5 of 11510 endpoints miss, by 0.008972 ns in all (the same in shift)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 151.88 ps (at most 60), u_axi_reset.u_sync.first_stage_reg/CLK; 22 of 4734 pins over
    SIGNOFF OPEN fagnano (not signed off): 26 passed; open: slack, clocks, electrical

The pending rows of run 20 cover each miss, so the verdict is OPEN where run 20's was FAIL (run 20 had a pending
row for port skew that nothing failed). Power 119.30 mW.

============================== ====================== ======================
Top sign-off                    run 20                 run 21
============================== ====================== ======================
setup at SS                     -123.6 ps, 170 ends    -113.0 ps, 216 ends
setup total at SS               -3.29 ns               -4.92 ns
hold at FF                      -6.1 ps, 4 ends        -4.6 ps, 5 ends
slew pins over at SS            25, worst 1.308 ns     6, worst 0.350 ns
clock slew over 60 ps at TT     22 sinks, 168.1 ps     22 sinks, 151.9 ps
checks passing                  26                     26
============================== ====================== ======================

The long single-load nets are gone: the six pins left over the limit at SS are gate inputs in the crossbar and the
snoop router, 12 to 30 ps over. The worst setup path is the fetch valid into ``u_slice0``, the register 208 um from
its pin in the placed top.

The project's checks, in the same command (``make -k gate-checks gate-checks-trial metrics metrics-trials
views-checks-trial``; every trial failed on its bad input, as it must):

- flat timing, function mode: setup -169.1 ps at SS (total -37.37 ns; -169.1, -56.2, -32.6 and -90.8 ps across
  slices 0 to 3), the fetch valid into ``u_slice0``'s header clock gate; hold +6.1 ps at SS, setup +152.4 ps and
  hold -12.1 ps at FF (``u_slice2``'s fetch data into the crossbar's trunk registers); shift mode: setup +222.8
  ps and hold +7.4 ps at SS, hold -12.1 ps at FF. The scan input paths that set run 20's flat worst (-209.7 ps)
  are no longer among the worst.
- clock tree: core_clk 476.2 to 573.2 ps at SS (insertion met, 97.0 ps between its own sinks), axi_clk 582.1 to
  632.7 ps, so axi_clk's insertion (632.7 ps) and the skew across the hierarchy (156.4 ps at SS, 129.1 ps at FF)
  fail. The queue SRAMs are no longer the earliest sinks. The partitions' clock pins are reached at 210.5, 213.4,
  229.1 and 219.3 ps; inside each, 324.8 ps and 57.6 ps.
- SLVT 6.2% of the top's 40,047 cells, 1.9% of the partition's; scan shift through all 20 chains (29,226 scan
  flops) and the four-state reset run pass; IR at 1.25 x the workload (149.12 mW) with the partition's drop
  added: 1.79% on VDD and 2.26% on VSS (partition alone 0.41% and 0.61%).

``make signoff`` ended with status 2, as it must while the top's sign-off and five of the project's checks fail
(flat timing func at SS and FF, shift at FF, clock tree at SS and FF); every part ran. From the empty build
folder to the last check it took 5 h 25 min (15:30 to 20:56) at twelve threads with ``-j3``.

Tried on run 21's databases, not in run 21
------------------------------------------

Two changes for the top's next build were tried on copies of this run's databases in a folder of their own:

- axi_clk at global route (commit 534978a, ``flow/top_clock_axi.tcl`` and the rebalance): on the tree stage's
  database, the global route stage up to its rebalance, with the new step, took two of the twelve delay buffers
  behind the axi_clk port out. The axi_clk flops' mean went from 565.1 to 516.6 ps against 526.6 ps for the 201
  core flops that they exchange data with, and the stage's clock report from a latest sink of 616.8 ps and a skew
  of 142.9 ps at SS to 569.8 and 97.9 ps. The stage went no further (no repair, no routing), so how much of
  this holds on routed wires is not known: on run 20 the axi_clk flops came 23 ps later routed than at global
  route (616.8 to 639.4 ps at the latest).
- The stations' strips (specification, section Floorplan): the top's placement regions do not hold the
  stations. On run 21's placed top, 158 of u_station0's 308 cells and 92 of u_station3's lie outside their
  strips, up to 202 um away: the cells are added to a region alone, and the placers hold a region's cells only
  through a group of it. Three placements of the top were run from run 21's power grid database. The placement
  stage's own figure (FLW-0043) counts the ``scan_en`` paths that the flow leaves free; the function mode's
  figure comes from a timing session with the function mode's constraints (``scan_en`` held at 0) on placement
  parasitics. The 344 cells a region are the registers that drive only that partition's inputs (valid, ready
  and index registers, the query and reply headers), with the inverters between them and the pins.

  ============================================ ===================== =====================
  Placement                                    stage, worst / total  function mode
  ============================================ ===================== =====================
  run 21 as built                              -87.6 ps / -6.29 ns   -60.9 ps / -5.87 ns
  344 more cells in each region, no groups     -87.6 ps / -6.29 ns   not run
  the same cells in a group of each region     -128.5 ps / -46.92 ns -104.4 ps / -16.76 ns
  the stations alone in a group of each region -142.5 ps / -61.09 ns -142.5 ps / -29.76 ns
  ============================================ ===================== =====================

  The cells added to the regions alone left the stage's figures as they were, to 0.1 ps. Held in their strips,
  the stations and registers made the head buffer's loop to its own entries much worse, and with the stations
  alone a path from ``u_slice3/ctl_link_up`` into the controller's table the worst. Neither form was kept; the
  comment in ``flow/fagnano.tcl`` says what the regions do (commit fc9c946).
