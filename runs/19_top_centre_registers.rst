The top's centre registers, drain counts and head row; the test mode net (run 19)
=================================================================================

The build folder kept run 18's databases this time, so the partition was not rebuilt: run 19 changes the top
only, from its synthesis on, over the views of run 18's routed partition.

What run 18's sign-off slack listed
-----------------------------------

The sign-off command's timing of run 18's routed top (``build/signoff/fagnano/timing/func/SS``) had 263
endpoints below zero at SS. Read by start and end:

============================================================= ========= ==========
Paths                                                         Endpoints Worst (ps)
============================================================= ========= ==========
snoop header through the table to the reissue queue's head    149       -153.4
``u_slice0`` drain valid to the queue's place and line counts 45        -130.9
``u_slice0`` drain valid to the crossbar's ready registers    4         -122.5
centre registers into the partitions                          24        -176.1
drain ready to the crossbar's collect stage                   10        -52.0
``u_slice0`` ``ctl_link_up`` to the failover controller       22        -21.2
snoop header to the snoop state, scan ports of ``u_slice3``   9         -52.1
============================================================= ========= ==========

Four causes were read from the paths:

- The head's table read hashed the head's line, went through the shared port's select and the table's 48-way
  select, and then decided the schedule and updated the head buffer, all in one cycle (about 1.0 ns at SS from
  ``u_snoop_router/snoop_hdr[29]_reg`` to ``u_reissue_queue/buffer_entry[68]_reg``). The snoop's hash was on
  the same path, since both share the port.
- The registers that drive a partition's inputs were shared: synthesis had merged the four copies of the slices'
  reset and of the memory test start into one (``slice_rst_n[0]_reg`` drove all four partitions), and the fetch
  and free indices had one register for all four. Placed in the centre, each drove a wire of about 300 um to
  ``u_slice0``, where the input budget allows 200 ps of wire.
- The queue counted the drained places and lines in the take cycle, from the partition's drain valid, which
  reaches the centre about 800 ps into the cycle; the partition's output budget leaves 75 ps for merge logic.
- Each drain port's ready register drove its partition's pin and the crossbar's 130-bit take select.

RTL changes
-----------

The RTL is frozen (section Outline at RTL freeze of the specification), so each change has this record's
sign-off report as its reason. None changes what the ports see: the testbench's 15 runs pass with the same
figures as before (``signoff run signoff/fagnano.toml --only design,bench``).

- Each queue entry carries its bucket's table row in bits 61:56, written one cycle after the entry is collected;
  the snoop router finds the row of each slice's offered snoop before it takes one. The shared port then selects
  between row numbers, and only the register read maps its bucket there.
- One register for each partition of the slices' reset, the memory test start, the fetch index and the free
  index, each kept through synthesis (``(* keep *)``, one ``always_ff`` for each copy; a single block of four
  copies with a synchronous reset was still merged). The drain ports' ready registers have a second, kept copy
  for the take select.
- The place and line counts lag the take by one cycle and add the entries in the crossbar's collect stage where
  they are read; the queue gives the room for a take of none, one or two entries, and the crossbar selects by the
  take beside the ready registers.

A first version that still counted in the take cycle (with the sums formed ahead of the take) was built to its
tree stage: the snoop and head group was gone, but the drain paths were worse, -203.5 ps at SS, because the
selected room still went from the queue's counts, placed near the queue's SRAMs, back to the crossbar. That run
was stopped at global route.

Flow changes
------------

- ``flow/top_clock_branch.tcl`` repairs the design once at the tree stage with ``test_mode``'s case analysis
  lifted. The repairs leave a constant net alone, so the net from the west edge to the four partitions had no
  buffer (2.35 ns of slew at ``u_slice3/test_mode`` in run 18's sign-off; a trial on run 18's tree stage showed
  repair_design inserting 4 buffers on it once the case analysis was lifted, and none before).
- The far-leaf move there also takes the axi_clk tree's leaves (``clknet_L_N__leaf_axi_clk``): one of them
  reached 68 um to the AXI reset synchroniser, whose clock slew was 88 ps at TT in run 18 (limit 60 ps).

Run 19
------

The top from its synthesis at fc7bb7f, over the views of run 18's routed partition (``make THREADS=12
SLICE_VIEWS_FROM=6_final slice-abstract top-final``, 2 h 25 min: global route 53 min, detailed route 38 min).
Synthesis gives 24,842 cells in the top's own logic (24,546 at 0dfa10d); the netlist has every copy
(``slice_rst_n[0..3]_reg``, ``mbist_start[0..3]_reg``, 24 bits of each index, ``drain_ready_local[0..3]_reg``).
The tree stage::

    [INFO FLW-0063] SS: flops 481.3 to 518.0 ps, mean 498.7; SRAMs 484.1, 487.0 ps; partition pins 257.0 to
    257.6 ps, their flops 521.6 to 579.7 ps; latency 579.7 ps, skew 98.4 ps
    [INFO FLW-0064] 4_cts: SS setup -133.7/-941.3 ps, hold 12.5/0.0 ps; FF setup 211.5/0.0 ps, hold 7.7/0.0 ps

On that database the paths into the partitions are all met at SS (worst ``u_slice0/ctl_link_enable`` +16.3 ps,
``u_slice0/xbar_drain_ready`` +146.9 ps, where run 18's sign-off read -176.1 ps), and only five endpoints out of
the partitions miss: the drain ready registers of ``u_slice0`` and ``u_slice1`` (-133.7 ps) and one of
``u_slice2`` (-6.4 ps). The drain valid from ``u_slice0`` arrives at 818 ps and crosses about 300 um of band to
the crossbar's merge, and the ready of each port depends on the take from whichever partition drains.

========================================== ========================== ==========================
Top, SS setup (WNS / TNS), FF hold          run 18                     run 19
========================================== ========================== ==========================
tree stage                                  -113.7 / -8,763            -133.7 / -941
global route, repaired                      -179.3 / -33,244, -4.0     -199.4 / -18,864, -1.1
routed, after the ECO (flow)                -176.1 / -24,268, -4.1     -206.4 / -8,865, -17.6
flat, func (make flat-timing-func_SS, _FF)  -224.5 / -163,410, -11.9   -200.3 / -18,612, -27.5
flat insertion / skew at SS                 579.2 / 112.5 ps           636.0 / 201.5 ps
========================================== ========================== ==========================

The clock tree came out worse. On global route wires the top's flops spread to 484.2 to 602.8 ps at SS (the tree
stage estimated 481.3 to 518.0 ps); the rebalance after global route added 23 delay buffers to early gated
branches, and the routed top has its flops at 504.7 to 636.0 ps and the queue SRAMs at 434.5 ps. The latest
flops are the stations' and the home port's, in and beside the band's upper strip (``u_station2``,
``u_home_port/buffer_hdr``). The tree stage's extra repair put 1,127 buffers into 594 nets before the tree's
balance, where run 18 had none there; whether they crowd the strip's leaf nets was not measured.

Hold at FF after the ECO is -17.6 ps on 149 endpoints, most of them the fetch data from ``u_slice2`` into the
reissue trunk registers, which the global route stage had repaired to -1.1 ps; the routed wires moved them by
16 ps. The ECO swaps thresholds only and cannot add a buffer.

Other checks on run 19's databases: SLVT 4.3% (1,696 of 39,728 cells); scan shift through the 20
chains intact (29,226 scan flops); flat shift timing met for setup, hold -7.7 ps at SS and -27.5 ps at FF (the
same trunk paths); the AXI read data +12.1 ps at SS (flat). The project's IR check at 1.25 x ran on run 18's
routed top before this run overwrote it (the grid is the same): 1.80% on VDD and 2.23% on VSS with the
partition's drop added (limit 3%), and 0.41% and 0.61% in the partition.

Sign-off of run 19
------------------

``make THREADS=4 SLICE_VIEWS_FROM=6_final top-sources-check`` (the bump sites match), then ``signoff run
signoff/fagnano.toml -j 10 --record`` (82 minutes)::

    OPEN  electrical   7 of 13 items passed, 2696 s
            fail slew/func/SS: 21 pins over; worst u_reissue_queue/xbar_free_valid[0]_reg/D 1.255 ns (at most 0.32), ...
    OPEN  slack        36 of 42 items passed, 2698 s
            fail setup/func/SS: -0.20636 ns (at least 0), u_slice0/xbar_drain_valid[0] to
            u_reissue_crossbar/xbar_drain_ready[1]_reg/D; 154 of 11510 endpoints miss, by 8.623 ns in all
            fail hold/func/FF: -0.017623 ns (at least 0), u_slice2/xbar_fetch_data[194] to
            u_reissue_crossbar/trunk_data[194]_reg/D; 147 of 11510 endpoints miss, by 0.9267 ns in all
    FAIL  clocks       11 of 16 items passed, 3560 s
            fail port_skew/func/SS/core_clk: 0.066385 ns (at most 0.05), u_home_port/home_cpl_hdr[20]_reg/CLK at
            0.6319, mean 0.5655; 17 of 373 port registers over
            fail slew/func/TT: 85.766 ps (at most 60), u_reissue_crossbar/trunk_data[63]_reg/CLK; 7 of 4734 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail link_slice: build/signoff/link_slice/report.json says PASS, but changed since: rtl/top/fagnano.sv, ...
    SIGNOFF FAIL fagnano (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical

Equivalence, the RTL and gate-level checks, crossings, LVS, DRC, grid, IR, routing and power (119.74 mW) pass.
The ``test_mode`` net is no longer among the slew misses. The 21 pins over the slew limit are new: each is the one
load of a net behind an x12 to x24 buffer. Four of them read from the final database: ``place15944``
(BUFx24 at x = 551.6 um) drives ``u_reissue_queue/xbar_free_valid[0]_reg`` at x = 131.6 um, 420 um away, and
the nets into ``u_slice0/ctl_link_enable`` and ``xbar_fetch_valid`` and into ``u_reissue_crossbar/_1772_`` span
230 to 390 um, each with one buffer and with many of their segments on M2 and M3. So the repairs left wires of
up to 420 um unbuffered where the per-partition copies now sit near their partitions; a limit on wire length in
the repairs was not tried. Port skew, which passed on run 18, fails on 17 home-port registers, because the top's tree
spread on the routed wires. ``levels`` fails because the partition's sign-off record names the top's RTL among
its inputs, and that changed; the partition's sign-off was run again afterwards (below).

============================== ====================== ======================
Top sign-off                    run 18                 run 19
============================== ====================== ======================
setup at SS                     -176.1 ps, 262 ends    -206.4 ps, 154 ends
setup total at SS               -24.19 ns              -8.62 ns
hold at FF                      -4.1 ps, 2 ends        -17.6 ps, 147 ends
slew pins over at SS            11 (test_mode)         21
clock slew over 60 ps at TT     18 sinks, 100.4 ps     7 sinks, 85.8 ps
port skew at SS                 passes                 66.4 ps, 17 registers
checks passing                  26                     25
============================== ====================== ======================

What did not work, and what comes next: the copies and the table rows took the paths into the partitions and the
queue's head loop out of the worst list, but the drain handshake now sets the worst slack, and the top's clock
tree came out later and wider on the routed wires than in run 18. The drain ready of each port depends on the
take of the same cycle from whichever partition drains, so the path crosses the band from ``u_slice0``; an
exact change of the logic has not been found, and a registered handshake would change the drain timing at the
ports. The tree needs the upper strip's leaf nets and the tree stage's extra repair looked at first.

The partition's drain pins sit 42 um from its west edge (``xbar_drain_valid``, ``xbar_drain_ready``; its
``ctl_link_enable`` and fetch pins at 75 to 77 um, the free pins at 128 um), where its own logic put them. For
``u_slice0`` that makes the drain wire about 340 um long to the band's middle, against about 240 um for
``u_slice3``; pins at the middle of the partition's south edge would bring the farthest to about 290 um. That
needs the partition built again.

The partition's sign-off run again on its unchanged database of run 18 (``signoff run signoff/link_slice.toml
-j 8 --record``, 9 minutes): SIGNOFF PASS, 27 checks passing, with the same figures (setup +21.7 ps at SS, hold
+3.1 ps at FF, 21.50 mW). After it ``signoff run signoff/fagnano.toml --only levels`` passes.
