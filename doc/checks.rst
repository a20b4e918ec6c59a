Project checks
==============

The sign-off command covers function, timing by level, layout and IR drop at the workload's power. The project's
own checks cover the rest: a scan shift through every chain of each level, a four-state reset run of the top with
its four partitions, flat timing across the hierarchy, the clock tree's insertion delay and skew, the SLVT share,
and static IR drop at 1.25 times the workload's power. ``make signoff`` runs all of them after the sign-off
command, and each has a trial that must fail on a broken input or a tightened limit.

The first two run on the gate netlists that the flow writes. The sign-off command's gate
simulation runs the bench with the scan inputs held, from random and all-ones starts, so it covers neither.

Both use the same cell models. The kit ships no Verilog for its standard cells, so ``make gate-models`` generates
them from the Liberty functions with Yosys ``read_liberty`` (``tests/gate_sim/cell_models.tcl``) into
``build/tests/gate_sim/``. The clock gate has no Liberty function, and the SRAMs are macros, so we use our own models
in ``sim/`` for them. A cell with no model stops either check.

Scan shift
----------

``make scan-shift`` runs the partition's netlist alone (4 chains) and the top with its partitions (20 chains) in
Verilator. The netlist's top is wrapped with ``test_mode`` and ``scan_en`` high, both clocks driven by one 100 MHz scan
clock, the reset pins held inactive as the specification's test mode has them, and every other input low.

Every chain first shifts zeros for as many cycles as the netlist has scan flops, plus two. Each chain is then at
a known level, which gives its polarity: the kit's scan flop has only QN, so a chain with an odd number of flops
inverts. Then one marker bit goes in, followed by 0011 sixteen times and eight zeros. The cycle in which the marker
comes out gives the chain's length, and the 72 bits behind it must come out as they went in, inverted if the
chain inverts. The check passes when every chain carries the stream intact and the lengths add up to the count of
``SDFH*`` instances in the netlist, with each partition instance counted.

The reset synchronisers stay in the reset path in test mode (the specification, section Resets). With the pins
held high they release during the flush.

Verilator is two-state, and the flops start from random values, which the flush clears. ``make scan-shift-trial`` ties
the scan input of one flop low in a copy of the partition's netlist and requires the check to fail on that chain
alone.

Reset
-----

``make reset-x`` runs the top's netlist with its partitions in Icarus, where every flop and SRAM word starts
unknown. Both reset pins are held low for four core cycles (two ``axi_clk`` cycles) with the clocks running, which
covers the second core edge, at which the specification (section Resets) has the slices enter reset, with a
cycle to spare. Both pins are then released
together, and for 32 core cycles the inputs stay quiet: no request, header or AXI4-Lite access, every link up and
not degraded, and completions and AXI4-Lite responses taken at once.

The control outputs below are sampled at 0.8 of every core cycle from the release on, and each must be 0 or 1 in
every sample. ``home_rsp_hold`` and ``home_rsp_tag`` go with ``home_rsp_valid`` and have no reset, so they are not in
the list. The run must also show some of them unknown before the first clock edge, so that a run in which
the flops did not start unknown can't pass.

.. list-table::
   :header-rows: 1

   * - Group
     - Outputs
   * - home port
     - ``home_req_ready``, ``home_rsp_valid``, ``home_cpl_valid``
   * - link ports
     - ``linkN_tx_valid``, ``linkN_rx_credit``, ``linkN_active`` (N = 0 to 3)
   * - register port
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``irq``

``make reset-x-trial`` takes the reset away from link 2's failed-state flop in a copy of the top's netlist. The
cells between the core reset synchroniser and that flop's D input are copied with the reset held inactive, and
the flop reads the copy. The check must then fail on ``link2_active``.

Netlists
--------

The checks read ``build/link_slice/6_final.v`` and ``build/fagnano/6_final.v`` by default, and fail while these don't
exist. Other netlists of the same form go in through ``SLICE_NETLIST`` and ``TOP_NETLIST``. ``make gate-standins`` writes
the partition after its clock tree (``build/link_slice/4_cts.odb``) and an older placed top
(``build/fagnano_old/3_place.odb``) into ``build/tests/standin/``, without taps and fillers as the final stage writes
them.

Results on the stand-in netlists
--------------------------------

Run on a checkout of commit 0dfa10d with these checks added, on the stand-ins above, with 4 threads for
Verilator.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - scan-shift-slice
     - 4 chains of 1,531 flops, inverting, intact; 6,124 scan flops
     - 115 s (build 111 s, run 0.6 s)
   * - scan-shift-top
     - chains 0 to 15 as the partition's; 16 of 1,525 flops, inverting; 17 and 18 of 1,526 and 19 of 92, non-inverting; all intact; 29,165 scan flops
     - 258 s (build 231 s, run 23 s)
   * - scan-shift-trial
     - fails on chain 2 alone (no marker), the others intact
     - 110 s
   * - reset-x
     - all 21 control outputs known after reset, 15 of them unknown before the first edge
     - 59 s (compile 29 s, run 26 s)
   * - reset-x-trial
     - fails on ``link2_active`` and ``link2_rx_credit``
     - 61 s

The top's own chains in the older top (1,525 to 1,526 flops on ``core_clk``, 92 on ``axi_clk``) are shorter than
the specification's estimates before the stations, about 1,560 and 120, which were counted from the RTL. With the
stations the placement of run 23 stitched 2,393 to 2,394 on ``core_clk`` (the specification, section Test). Both
checks still have to run on the final netlists of both levels with the stations.

Hand-off SDC
------------

``make handoff-sdc-check`` (``tests/handoff_sdc/``, outside CI, needs root for a private mount namespace and
``strace``) reads each SDC file of the hand-off in its own ``sta`` session, started in build/handoff with a clean
environment and with empty folders mounted over the sign-off command's install, the flow's tools and the
repository. The session reads the hand-off netlist and SPEF, the kit's Liberty files and, at the top, the
partition's hand-off model of the same corner, then the SDC. It fails on a ``source`` line, the sign-off helper's
clock arrival or a ``-reference_pin`` left in the text, on any warning while the SPEF or SDC is read, on a file
opened outside the hand-off folder, the kit and the timer's own runtime, and on any port's or the design's worst
slack more than 0.01 ps from what the level's own SDC gives on the layout. ``make handoff-sdc-check-trial``
breaks three of the partition's files (a ``source`` line, ``at_mean_arrival`` put back, a minimum input delay
without its arrival) and passes only when exactly those three fail. On run 24's partition all six files pass
(largest slack difference 0.001 ps), and the trial fails as it must; the top's hand-off has not been written.

Timing, clock tree, cells and IR
--------------------------------

``make metrics`` runs four checks on the routed databases of both levels (``build/*/6_final.odb``, ``.v`` and
``.spef``), and ``make metrics-trials`` runs each on the partition with a limit it can't meet.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Fails when
   * - ``flat-timing``
     - OpenSTA reads the top's netlist and the partition's, links them flat, and reads the top's SPEF and the
       partition's SPEF once for each of ``u_slice0`` to ``u_slice3`` (``read_spef -path``). Each mode's SDC at
       SS and at FF, one corner a run, with the SDC's 5% derates and a 10% derate on the typical-only SRAM view.
       In shift the scan enable is left free, as in the flow, since OpenSTA passes no clock through a clock gate
       whose enable is held at 1.
     - setup or hold slack below zero, an unconstrained endpoint, or a loaded net without parasitics
   * - ``clock-tree``
     - Insertion delay of every flop and SRAM clock pin, midway between early and late arrival as the SDC's
       port budgets count it, flat from ``core_clk`` and inside the partition from its clock pin
     - more than 595 ps from the top pin or 350 ps inside a partition, skew above 100 ps across the hierarchy or
       80 ps inside a partition
   * - ``cell-mix``
     - standard cells, taps, fill and macros of each level, and the share of SLVT cells. The 54% that sizes the
       partition is held by the floorplan check at placement; the routed utilization is reported.
     - SLVT above 35% of the standard cells
   * - ``ir-scaled``
     - OpenROAD's static analysis with the power of each instance from the sign-off command's power check,
       times 1.25. The table (``power/instances.tsv``, in watts) gives how the power spreads. Each SRAM adds the
       access power of the specification's section Power grid (the SRAMs' Liberty views leave it out), and a
       partition at the top draws its own run's total (the top's table lists it at 0 W). Where the command's own
       figure for the level (``power_mw`` in its ``report.json``) is still higher than the sum, the table is
       scaled to it. The partition is fed at its supply pins and the top at the bump sites of its sign-off
       configuration, and the two levels' worst drops are added. One picture per rail and level goes to
       ``build/metrics/ir``.
     - a drop above 3% on either rail

Results on the routed partition
-------------------------------

Run on the partition's final database, netlist and SPEF after its timing ECO (commit c6d2d07, run 18), two threads
for Verilator and OpenSTA; the IR check in the session of run 19.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - scan-shift-slice
     - 4 chains of 1,531 flops, inverting, intact; 6,124 scan flops
   * - flat-timing-slice (the partition alone)
     - function: setup +21.7 ps at SS, hold +3.1 ps at FF; shift: hold +14.0 ps at SS and +1.9 ps at FF
   * - clock-tree-link_slice_SS, _FF
     - 345.5 ps and 58.2 ps at SS, 215.1 ps and 41.2 ps at FF
   * - cell-mix-link_slice
     - SLVT 626 of 33,374 cells (1.9%); 59.1% of the core in cells and macros
   * - IR of the partition at 1.25 times (the partition's part of ``ir-scaled``)
     - 21.50 mW at the workload (the table and the command agree), 26.87 mW analysed: 0.41% on VDD, 0.61% on VSS


Results on the routed top
-------------------------

Run on the top's final database, netlist and SPEF after its route and timing ECO (commit be7865b, run 21), with
the routed partition of the same run, inside ``make -j3 THREADS=12 signoff``. The top's timing is not closed, and
these runs measure how far.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - flat-timing (func)
     - fails: setup -169.1 ps at SS (total -37,370 ps; -169.1, -56.2, -32.6 and -90.8 ps across slices 0 to 3;
       the worst is the fetch valid into u_slice0's header clock gate), hold +6.1 ps at SS; setup +152.4 ps and
       hold -12.1 ps at FF (u_slice2's fetch data into the crossbar's trunk registers; run 20: -209.7, -11.7)
   * - flat-timing (shift)
     - setup +222.8 ps and hold +7.4 ps at SS; at FF setup +504.6 ps, hold -12.1 ps
   * - clock-tree-fagnano_SS, _FF
     - fails: core_clk 476.2 to 573.2 ps at SS, insertion met, 368.5 ps at FF; axi_clk 582.1 to 632.7 ps at SS
       and up to 418.0 ps at FF, over the 595 ps limit; skew across the hierarchy 156.4 ps at SS and 129.1 ps at
       FF (limit 100 ps; run 20: 195.9 and 146.8 ps), from the core flops to the axi_clk flops. The partitions'
       clock pins are reached at 210.5, 213.4, 229.1 and 219.3 ps at SS; inside each, 57.6 ps of skew and
       324.8 ps of insertion delay.
   * - cell-mix-fagnano
     - SLVT 2,470 of 40,047 cells (6.2%, limit 35%); 46.5% of the core in cells and macros
   * - scan-shift-top
     - 20 chains intact, 29,226 scan flops, all in chains. Verilator build 213 s, shift run 19.6 s.
   * - reset-x
     - all 21 control outputs known after reset; Icarus 16 s, run 16 s
   * - ir-scaled (the top)
     - 119.30 mW at the workload, analysed at 149.12 mW (1.25 times). With the partition's worst drop added,
       1.79% on VDD and 2.26% on VSS (limit 3%); pictures runs/fagnano_ir_vdd.png and _vss.png. The sum adds the
       partition's worst drop to a top drop that may lie outside the partitions, so it can overstate the drop
       there.
