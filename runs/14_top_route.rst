Top: detailed route on the new floorplan
========================================

The top's global route of run 12 (overflow 0, setup -101.4 ps at SS after repair, commit 4f4a0c7) went to
detailed routing (make top-route, twelve threads). Run 10's route of the old floorplan had stalled at 103,672
markers after the first iteration and 94,118 after the second. This one::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 22863.
    [INFO DRT-0199]   Number of violations = 4479.
    [INFO DRT-0199]   Number of violations = 3696.
    [INFO DRT-0199]   Number of violations = 203.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:44:27, elapsed time = 01:23:23, memory = 22021.42 (MB), peak = 27803.27 (MB)
    [INFO FLW-0070] detailed route: 0 markers
    [INFO ANT-0002] Found 0 net violations.

After the first iteration the markers were spread over M2 to M6 (5,463 end-of-line keep-outs and 1,955 shorts on
M2, 1,679 shorts on M6), and the next iterations cleared them. Wire: 1,251,671 um, 544,948 vias, against
1,353,241 um of global route. The queue SRAMs' move out of the band's middle and the layer adjustment of run 11
are what changed between the two routes on the routing side; the clock on M6 and M7 (run 12) added its via
stacks and did not stop it.

Timing on the extracted wires
-----------------------------

The timing ECO's first session (make top-eco, twelve threads) read the routed wires::

    [INFO FLW-0064] 5_2_eco_func_start: SS setup -164.9/-21799.0 ps, hold -20.2/-7121.3 ps; FF setup 63.8/0.0 ps,
                    hold -32.3/-23802.8 ps; 35441 cells, 4574 um2, utilization 46.2%
    [INFO FLW-0064] 5_2_eco_func_decided: SS setup -154.9/-7862.4 ps, hold -9.3/-2296.8 ps; FF setup 63.8/0.0 ps,
                    hold -29.1/-20564.5 ps; 35441 cells, 4574 um2, utilization 46.2%

Its first run stopped in its own apply session::

    [ERROR FLW-0103] _08949_: INVx5_ASAP7_75t_SL is not a threshold flavour of INVx3_ASAP7_75t_SL

On the top, repair_timing -sequence vt_swap sized 18 cells as well (INVx3 to INVx5, SDFHx1 to SDFHx4, AO221x1 to
AO221x2), which would move their pins off the routed wires; the partition's run had sized none. The check did
what it is for. The deciding session now puts every such cell back to its routed cell after the resizer (FLW-0107
in that run's log, FLW-0110 from this commit on). A second run stopped on a hold endpoint that is an output
port (get_pins of link0_tx_flit[245]); the stage now takes ports too.

Hold at FF (a separate OpenROAD session on 5_route.odb with the stage's SPEF, two threads) fails on 1,279
endpoints, 1,076 of them the links' tx_flit outputs, launched inside a partition and checked against the SDC's
reference, a station flop of the top's tree::

    u_slice0/core_clk (link_slice)               124.3   clock at the partition pin, FF
    link0_tx_flit[245] (out)                     297.0   data arrival
    u_station0.xbar_req_flit[114]_reg/CLK        321.3   reference clock of the output delay
                                                 -32.3   slack (VIOLATED)

With the extracted wires the branch reaches the partitions at 134 to 159 ps at FF and the top's flops at 288 to
375 ps, while the tree balanced the two at SS only: at FF the branch's long wires and few large buffers are
quicker, relative to the register tree's many stages, than at SS. The threshold swaps can't slow a path whose
only top cell is the output buffer. The same session's tree report also named a weakness of the stage's SPEF:
the clock nets that the tree added inside u_reissue_queue for the two SRAMs are written with their hierarchy
twice (u_reissue_queue/u_reissue_queue/u_bank0.u_macro_clock22270) and are not found when read back, so the SRAMs'
clock (407.8 ps at SS, against 439 ps at global route) is computed without their wires in the flow's own
analyses. The flat check (make flat-timing) reads the same SPEF with the final netlist and found parasitics for
every loaded net.

Next: balance the partitions' clock against the top's flops at both corners (or give the branch stages that
scale as the register tree does), and time the link outputs' hold with that.
