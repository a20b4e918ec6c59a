Top: the clock's detours in global routing, and the branch and layers that remove them
=====================================================================================

Run 11 stopped the top's global route because the clock came 130 to 160 ps later than after the tree. Six
global routes of the same tree (4_cts.odb of run 11, the stage's own pre-steps, no repair) measured where and
why, each with the clock nets' global route wire length by layer (report_wire_length -global_route) against
their half-perimeter from the placed pins. Three threads each, side by side; the tree's figures are the stage's
clock report (FLW-0063) at SS on global route parasitics.

==================  =================================  ============  =============  ============  =========
Trial               Clock layers, adjustment           Top flops     Partition      Clock wire    Overflow
                                                       (ps)          pins (ps)      (um)
==================  =================================  ============  =============  ============  =========
tree's estimate     --                                 446 to 507    252            9,919 (HPWL)  --
base                M4-M7, 0.25 on M2-M7               490 to 653    380 to 411     18,080        0
clock M6-M7         M6-M7, 0.25 on M2-M7               460 to 580    342 to 399     17,793        0
tree's NDR kept     M4-M7, 0.25 on M2-M7               504 to 695    404 to 504     --            0
CUGR                M4-M7, 0.25 on M2-M7               464 to 526    520 to 579     15,685        8,569
M6-M7 full          M4-M7, 0.25 on M2-M5, 0 on M6-M7   492 to 632    366 to 386     --            0
clock M6-M7, full   M6-M7, 0.25 on M2-M5, 0 on M6-M7   467 to 554    355 to 385     --            0
==================  =================================  ============  =============  ============  =========

The router's congestion before its own repair (one more route with no congestion rounds) names the cause::

    M2             2490663        648902           26.05%            45 /  1 / 152763
    M4             2423729        526733           21.73%            34 /  1 / 128782
    M6             1504031        262128           17.43%            13 /  0 / 35835
    Total         13404514       1797997           13.41%            94 / 14 / 324742

All of that overflow is horizontal and lies between y = 90 and 125 um, the band's upper strip under the
partitions' pins (and the pin row inside them, where they leave no horizontal track). Removing it took the total
wire from 1,106,474 um to 1,406,007 um: the wires leave the pin row downwards into the band, as they must, but
the clock nets in the same strip go round with them. Two kinds suffer:

- the partition branch, which ran along y = 110.5 um, right under the partitions: its three-pin arms of 190 um
  took 289 to 365 um of wire (525 um in CUGR)
- the register tree of the stations' flops, which stand in that strip: clknet_5_8_0_core_clk_regs, 68.5 um
  half-perimeter, took 240 um; clknet_5_15_0 took 211 um for 46.5 um

Keeping the tree's non-default rules made it worse (their wider wires add to the crowding); CUGR left the tree
near its estimate but 8,569 of overflow and longer arms.

Fixes (this commit):

- the branch's arms now run 38 um above the band's lower edge (y = 40.1 um), where few wires cross, with a riser
  on M5 to each partition pin; the path from the clock pin is as long as before, since the trunk is shorter by as
  much as the risers add (15 buffers)
- the top's clock nets route on M6 and M7 only, and those two layers keep all their tracks in global routing
  (adjustment 0; no cell pin is on them). On the old branch this took the top's flops to 467 to 554 ps

Tree on the new branch (make top-cts, six threads)::

    [INFO FLW-0093] partition clock branch: 15 buffers, from y = 40.1 um
    [INFO FLW-0063] SS: flops 445.7 to 507.1 ps, mean 465.1; SRAMs 458.5, 461.3 ps; partition pins 253.3 to
                    253.8 ps, their flops 423.2 to 552.4 ps; latency 552.4 ps, skew 129.2 ps
    [INFO FLW-0064] 4_cts: SS setup 1.1/0.0 ps, hold 11.6/0.0 ps; FF setup 310.2/0.0 ps, hold 8.7/0.0 ps;
                    33212 cells, 4273 um2, utilization 46.0%

The skew of 129 ps there is the views' (the partition view's earliest clock path ends at a clock gate), as in run
11; only the flat check on the routed top can judge the skew across the hierarchy.

The route stage's global routing on that tree (make top-grt, six threads, commit 4f4a0c7)::

    [INFO FLW-0075] global route overflow: 0
    [INFO FLW-0063] SS: flops 457.3 to 556.3 ps, mean 508.6; SRAMs 439.0, 441.7 ps; partition pins 232.7 to
                    243.8 ps, their flops 402.6 to 542.5 ps; latency 556.3 ps, skew 153.7 ps
    [INFO FLW-0064] 5_global_route: SS setup -399.0/-66300.7 ps, hold -51.5/-2017.9 ps; FF setup -162.4/-623.9
                    ps, hold -44.5/-5296.8 ps; 33213 cells, 4273 um2, utilization 46.0%
    [INFO FLW-0064] 5_global_route_repaired: SS setup -101.4/-10522.8 ps, hold 17.0/0.0 ps; FF setup 131.4/0.0
                    ps, hold 2.8/0.0 ps; 35441 cells, 4574 um2, utilization 46.2%

The partition pins now come 20 ps earlier than the tree's estimate (M6 has less resistance than the M5 that the
tree's estimate uses), and the top's flops up to 49 ps later, so the latest sink is 556 ps against the 595 ps
limit. The worst path before repair was a wire of 112 fF to u_slice0 on a BUFx5 (2,725 ps of slew), which the
repair buffered. After repair (755 buffers for slew and capacitance, 39 for timing, 892 cells resized, 945 hold
buffers) setup still misses by 101.4 ps at SS over 190 endpoints. The worst endpoints are the reissue queue's
clock gates (g_return[0] and [5]): 23 levels of logic from a leaf flop at 521 ps to a gate whose clock arrives
at 348 ps, near the tree's root. Next come the AXI read data registers from the west edge's s_axi_araddr pins
(-5.7 ps) and s_axi_arready (-7.8 ps). These need work before the tree (the gates' enable logic and where the
AXI registers stand), not a swap on the routed database.

Detailed routing was started on this database anyway, to learn whether the new floorplan routes (run 10's
stalled at 94,118 markers), with the setup miss known and left for the next placement.
