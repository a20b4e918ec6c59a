The top's hold margin repair without the capture registers' scan inputs, and both levels rebuilt (run 27)
==========================================================================================================

The build folder was empty at the start of this run, so both levels were built again from the committed files
on this machine (15 cores). The run frees the kit's hold buffers for the top's global route repair (commit
c571f8f), leaves the scan inputs of the stations' capture registers out of the 35 ps margin repair (commit
d36989e), and no longer runs the step of run 26 that clocked those registers earlier.

CI on a clean clone
-------------------

``.ci/run`` on a clean clone at c571f8f with an empty HOME passed in 13 min 36 s (12:50:52 to 13:04:27 UTC), beside
the partition's rebuild: the function checks of both levels (design, bench, coverage, mutants 2 of 2 items), the
partition's flow to placement and the early checks of both levels. It passed again on a clean clone at d36989e
(17:50:10 to 18:07:45 UTC, beside the top's detailed route).

The partition
-------------

``make THREADS=8 slice-final`` at c571f8f (12:50 to 14:19 UTC; synthesis to global route in 8 minutes, the detailed
route 73 minutes beside the top's trial, 0 markers) gave every stage figure of run 24::

    [INFO FLW-0064] 5_global_route_repaired: SS setup 1.4/0.0 ps, hold 12.1/0.0 ps; FF setup 294.0/0.0 ps, hold 6.0/0.0 ps; 33311 cells, 4715 um2, utilization 59.4%
    [INFO FLW-0064] 6_final: SS setup 20.1/0.0 ps, hold 7.2/0.0 ps; FF setup 300.3/0.0 ps, hold -3.2/-3.2 ps; 33311 cells, 4715 um2, utilization 59.4%

Its views were written from the final database (``make THREADS=4 SLICE_VIEWS_FROM=6_final slice-abstract``), and
``signoff run signoff/link_slice.toml -j 4 --record`` at c571f8f gave, in 40 minutes::

    setup_slack_ns=0.019913 hold_slack_ns=0.001714 power_mw=22.047 synth_cells=24972 die_area_um2=16450
    SIGNOFF PASS link_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on it (``make -k THREADS=2 flat-timing-slice clock-tree-link_slice_SS
clock-tree-link_slice_FF cell-mix-link_slice scan-shift-slice``) are met with run 24's figures: flat timing in
function mode +19.9 ps setup at SS and +2.0 ps hold at FF, in shift mode hold +8.2 ps at SS and +1.9 ps at FF; the
tree from its pin 285.6 to 340.0 ps at SS (skew 54.4 ps) and 171.6 to 212.2 ps at FF (40.6 ps); SLVT 532 of 33,311
cells (1.6%); scan shift through its four chains (1,532 and 3 x 1,533 flops).

The partition's global route stage ran with the global route script of c571f8f. Commit d36989e changed that script
again, only inside the part that runs at a level with partitions, so a plain ``make`` would start the partition's
stage again from its tree database; the top's makes below name ``-o build/link_slice/views.stamp`` for that reason.

A trial of the margin repair on the placed partition's views
-------------------------------------------------------------

While the partition routed, a scratch checkout at c571f8f built the top from the placed partition's views at six
threads (``make THREADS=6 top-grt``, 13:17 UTC). Its figures to the rebalanced global route were run 24's to the
tenth of a picosecond (SS setup -261.1/-18,279.9 ps before the rebalance). The hold repair chose
``HB4xp67_ASAP7_75t_R``, found 3,527 endpoints under their margins, and went from -51.1 ps to -14.1 ps in about
1,800 iterations; from iteration 2,000 the worst endpoint stayed at -14.052 ps
(``u_station2/fetch_data_copy[232]_reg/SI``) and from iteration 3,300 the total stayed at -46.084 ps while the
repair went on inserting a buffer an iteration. Of the worst endpoints that its table printed, 163 were scan
inputs and 67 data inputs. The scan input of that register is driven by ``u_station2/xbar_req_flit[34]_reg``, a
register of the same station; the margin, as hold uncertainty on the register's clock pin, counts against that
check too, though the drift that it covers is the partitions' clock branch against the station leaves. The trial
was stopped at 14:40 UTC, at iteration 3,350.

The stage now leaves the scan input's check of every register under the margin out of the margin repair
(``set_disable_timing`` from the clock pin to SI, unless a path from a partition's output reaches that scan
input), and a second repair after it, with the margin gone, holds those inputs to the plain 10 ps. A session on the
trial's tree database showed the check gone after the command and back after ``unset_disable_timing``, with the
data input's check unchanged.

The top
-------

The top was built at eight threads from synthesis on the routed partition's views (``make THREADS=8
SLICE_VIEWS_FROM=6_final top-cts``, 14:25 to 14:55 UTC, then the tree stage again at 14:56 because a settings
edit made during the run had been undone; both tree runs gave the same figures)::

    cells: 31388
    [INFO FLW-0051] partition 180.252 x 91.260 um, channels 11.988 um, band 111.24 um (109.09 needed), die 759.560 x 207.900 um
    [INFO FLW-0043] placed: 38411 cells, 0.3% SLVT, worst setup slack -255.1 ps, total negative slack -575.3 ps
    [INFO FLW-0064] 4_cts: SS setup 3.9/0.0 ps, hold 12.3/0.0 ps; FF setup 234.2/0.0 ps, hold 8.5/0.0 ps; 47140 cells, 6483 um2, utilization 47.5%
    [INFO FLW-0063] SS: flops 453.5 to 587.9 ps, mean 480.3; SRAMs 469.3, 472.3 ps; partition pins 256.2 to 257.5 ps, their flops 519.1 to 573.8 ps; latency 587.9 ps, skew 134.4 ps

The global route stage at d36989e (``make THREADS=8 SLICE_VIEWS_FROM=6_final -o build/link_slice/views.stamp
top-grt``, 15:04 to 15:49 UTC)::

    [INFO FLW-0075] global route overflow: 0
    [INFO FLW-0064] 5_global_route: SS setup -249.0/-34785.9 ps, hold -35.4/-871.4 ps; FF setup 91.5/0.0 ps, hold -38.6/-5647.4 ps
    [INFO FLW-0064] 5_global_route_rebalanced: SS setup -249.0/-31300.9 ps, hold -20.3/-326.5 ps; FF setup 89.9/0.0 ps, hold -23.5/-1304.1 ps
    [INFO FLW-0116] hold margin 50 ps on 1228 output ports
    [INFO FLW-0138] hold margin 35 ps more on 1202 registers behind the partitions
    [INFO FLW-0148] 1202 scan inputs of those registers left to the repair at the plain margin
    HB4xp67_ASAP7_75t_R is the buffer chosen for hold fixing
    [INFO RSZ-0046] Found 1722 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1752 hold buffers.
    [INFO RSZ-0046] Found 42 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO FLW-0064] 5_global_route_repaired: SS setup -47.7/-133.9 ps, hold 4.4/0.0 ps; FF setup 247.9/0.0 ps, hold -2.1/-3.4 ps; 50274 cells, 6987 um2, utilization 47.8%

The margin repair's table reached a worst of +0.254 ps and a total of 0 (``u_station2/snoop_hdr_copy[9]_reg/D``)
at about iteration 900, and the repair went on, one buffer an iteration, to 1,752 buffers before it ended; the
worst did not change in that time. Setup on global-route wires after the repairs is -47.7 ps at SS, against -189.9 ps in run 26 and -120.5 ps
in run 23.

The detailed route
------------------

The global route database went on to detailed route at twelve threads (``make THREADS=12 SLICE_VIEWS_FROM=6_final
-o build/link_slice/views.stamp top-final``, from 15:51 UTC). The router's violations after each optimisation
iteration (the minutes include a clean-clone CI run beside it from 17:50):

========= ==========
Iteration Violations
========= ==========
0         35,234
1         10,932
2         10,609
3         2,894
4         1,454
5         1,071
6         737
7         581
8         485
9         383
10        177
11        86
12        83
========= ==========

The twelfth iteration printed its 50% mark with 83 violations at about 17:41 UTC, then ran on one thread (about
110% of a core, 27.8 GB resident), as one worker on a region that the others had finished, and ended at 18:19 UTC
with 83. The route was in its thirteenth iteration at landing, so it has no result, and its database is not in the
build folder.

What was not run
----------------

- The top's ECO, final stage, GDS and sign-off, its own checks (flat timing in both modes, the clock tree from the
  pins, cell mix, scan shift, the four-state reset run, IR at 1.25 x) and its hand-off with ``make
  handoff-sdc-check``: the detailed route had not ended when this record was written, and the top's layout with
  the register port's correction is therefore not signed off. Whether the 35 ps margin covers the drift of the
  capture registers' hold on the routed wires is not known.
- The trial of the margin repair on the placed partition's views was not run with the scan inputs left out; the
  change was judged on the routed partition's views alone.
- No run tried the margin repair without the kit's hold buffers and with the scan inputs left out, so this record
  does not say how much of the gain each change gives.
