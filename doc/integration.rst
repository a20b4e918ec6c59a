Integration notes
=================

Fagnano-LFS is delivered as one hard block, ``fagnano``, which contains the four link slices. Its die is about
757 x 156 um as derived in the specification, section Floorplan, and is to be confirmed by the top floorplan. It
goes between the home agent's ring stop, which abuts its south edge, and the four link layers, which sit across a
channel from its north edge. Port behaviour is given in the interface specification, and sizes, floorplan and
clocking in the specification.

Connections
-----------

======== ================================================ ================================================
Edge     Ports                                            Connect to
======== ================================================ ================================================
south    ``home_req_*``, ``home_rsp_*``, ``home_cpl_*``   home agent's ring stop
south    ``core_clk``, ``core_rst_n``                     core clock and core reset
north    ``linkN_*`` above partition N (N = 0 to 3)       link layer N
west     ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_rst_n`` register fabric
west     ``test_mode``, ``scan_en``, ``scan_in[19:0]``,   test controller
         ``scan_out[19:0]``
======== ================================================ ================================================

``test_mode`` and ``scan_en`` must be tied low in functional use. Budgets for the outside logic are 400 ps on the
home ports, 450 ps on the link ports and 1000 ps on the AXI4-Lite ports and ``irq``, each against the mean clock
arrival at our registers.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``axi_clk`` at 500 MHz. The two must be synchronous and edge-aligned at our
pins, with every rising edge of ``axi_clk`` on a rising edge of ``core_clk``, because paths between them are timed
as one-cycle paths with no synchroniser. Any skew between the two pins adds to the 100 ps balance that we hold
inside the block. Insertion delay from either pin to our registers is at most 595 ps, and the ring stop and the
link layers must be built to the same latency. In scan shift both clocks run at 100 MHz with ``test_mode`` and
``scan_en`` high.

``core_rst_n`` and ``axi_rst_n`` are active low and may be asserted at any time, each alone or both together.
Both are released inside the block two cycles of their own clock after the pin rises. The home port's ready falls
as soon as ``core_rst_n`` falls, while the link slices, and with them ``linkN_active``, enter reset up to three
core cycles later. A reset of one domain alone leaves the other running, as the interface specification, section
Resets, describes.

Home agent
----------

Every first flit gets its answer seven cycles after the transfer cycle, which the home agent samples eight cycles
after it launched the request. The retry window must be sized for that latency, and the requirements fix it at no
more than nine. The second flit of a writeback must follow its first flit in the next cycle.

A held request must be sent again by the resend rule of the interface specification, section Resending held
requests. For each line the home agent resends oldest first, only after all answers for that line have returned,
and at least nine cycles after its last launch to that line. Without this rule two requests to one line can hold
each other for ever.

Requests are held while a failover, degrade or recovery moves buckets, while a slice is busy and while a memory
test runs. The home agent sees completions come back from another link after a failover, with the original home
tag.

Link layers
-----------

Each link layer has these duties.

- While ``linkN_active`` is low it sends nothing on ``linkN_rx_valid``, discards any flit it holds from us, and
  clears its credit counts.
- After ``linkN_active`` rises it grants its receive depth (at most 16 flits) by pulses on ``linkN_tx_credit``,
  and starts its count of our credits at zero. We grant eight headers by pulses on ``linkN_rx_credit``.
- It returns a credit within two cycles of freeing a buffer place, so that eight header credits carry one header
  a cycle.
- It doesn't deliver a completion for a request that we sent before ``linkN_active`` last fell, because a slice
  matches completions by set and way only. At most 128 requests are outstanding on one link.
- It drives ``linkN_up`` and ``linkN_degraded`` synchronous to ``core_clk``.

``linkN_active`` falls at a core reset and at the end of a failed link's drain, and rises again on recovery.

Register sequences
------------------

Registers are listed in the interface specification, section Registers. To force a failure of link N and bring it
back:

1. Set bits N and 4 + N of IRQ_ENABLE if the interrupt is to be used.
2. Write bit N of FAIL_SET.
3. Wait for bit 4 + N of IRQ_STATUS (drain done), or poll LINK_STATUS until link N's ``failed`` bit is set.
   DRAIN_CYCLES then holds the drain time.
4. Poll QUEUE_STATUS until both counts read zero, which shows that the drained lines have been reissued.
5. Write bit N of FAIL_CLEAR. Link N recovers once ``linkN_up`` is high and none of its lines is queued or in
   flight, and its ``active`` bit in LINK_STATUS then rises.
6. Clear bits N and 4 + N of IRQ_STATUS by writing ones.

To run the memory test of all 14 SRAMs:

1. Stop requests from the home agent and wait until every accepted request has completed. The test is refused
   while any line is outstanding or queued.
2. Set bit 8 of IRQ_ENABLE if the interrupt is to be used.
3. Write bit 0 of MBIST_CONTROL.
4. Read MBIST_STATUS. If ``refused`` is set, nothing ran. Otherwise wait for ``done`` (about 2.6 us) or for bit 8
   of IRQ_STATUS.
5. Bits 29:16 of MBIST_STATUS name the failing SRAMs, numbered as in the interface specification. Clear bit 8 of
   IRQ_STATUS and restart traffic. The test destroys the SRAM contents, but nothing is kept in them at that point,
   so no reset is needed.

Hand-off views
--------------

``make handoff`` builds these views of each level into build/handoff, with a manifest that lists every file with
its commit, run and corner and marks the estimates. The chip team needs the top's views, and the partition's are
kept for hierarchical analysis of the top.

=============== ================================================ ==============================================
View            ``link_slice``                                   ``fagnano``
=============== ================================================ ==============================================
GDS             routed partition                                 routed top, with the four partitions placed
LEF             abstract with signal pins on M5 and supply pins  abstract with signal pins on the die edges
                on M6                                            and supply pins on the M9 straps
Liberty         timing model at SS, TT and FF                    timing model at SS, TT and FF
netlist         final gate-level Verilog                         final gate-level Verilog, partitions as
                                                                 instances
SPEF            extracted parasitics, the kit's one RC corner    extracted parasitics, the kit's one RC corner
SDC             constraints for ``func`` and ``shift``           constraints for ``func`` and ``shift``
=============== ================================================ ==============================================

The peak-workload IR maps of both levels come with the views. The bump sites, strap layers, widths and pitches,
currents and the IR budget of each level are in the bump and grid specification.
