Integration notes
=================

Fagnano-LFS is delivered as one hard block, ``fagnano``. It contains the four link slices, each an instance of the
hardened partition ``link_slice``, and 14 SRAMs. The die is 759.56 x 207.90 um (157,913 um2) and the partition
180.25 x 91.26 um (16,450 um2), the outline set at RTL freeze (the specification, section Outline at RTL freeze).
The block goes between the home agent's ring stop, which abuts its south edge, and the four link layers, which sit
across a channel from its north edge. Port behaviour is given in the interface specification, and the floorplan,
clocking and test in the specification.

Connections
-----------

======== ========================================== ========= ================================ ======================
Edge     Ports                                      Pins      Place                            Connect to
======== ========================================== ========= ================================ ======================
north    ``linkN_*`` (N = 0 to 3)                   359 each  above partition N, within its    link layer N
                                                              width
south    ``home_req_*``, ``home_rsp_*``,            365       35 um centred on the edge,       home agent's ring
         ``home_cpl_*``, ``core_clk``,                        ``core_clk`` in the middle       stop, core clock and
         ``core_rst_n``                                                                        core reset
west     ``s_axi_*``, ``irq``, ``axi_clk``,         109       y = 1.08 to 112.32 um, beside    register fabric
         ``axi_rst_n``                                        the band
west     ``test_mode``, ``scan_en``,                42        as above                         test controller
         ``scan_in[19:0]``, ``scan_out[19:0]``
======== ========================================== ========= ================================ ======================

The pins on the north and south edges are on M5 and those on the west edge on M4, at least two tracks apart.
``core_clk`` is on the M5 track nearest the middle of the south edge. ``test_mode`` and ``scan_en`` must be tied
low in functional use.

Floorplan
---------

The four partitions stand in a row under a strip of 12 rows (3.24 um) along the north edge, which holds the link
port buffers. The band below them is 111.24 um high and holds the top's own logic. A station stands under each
partition, the centre block (home port, steering, failover controller, snoop router and reissue queue) is in the
middle of the band, the register port and the memory test and test logic are at its west end, and the two queue
SRAMs at its east end.

Every partition is placed unmirrored, so its link pins along its north edge face the top's link pins, and its
crossbar, control, test and reset pins along its south edge face its station. Its clock pin is in the middle of
its south edge. The partitions are 192.24 um apart, which leaves channels of 11.99 um.

============ ============ ====================== ====================
Instance     Orientation  Lower left corner (um) Link ports above it
============ ============ ====================== ====================
``u_slice0`` R0           1.296, 112.32          ``link0_*``
``u_slice1`` R0           193.536, 112.32        ``link1_*``
``u_slice2`` R0           385.776, 112.32        ``link2_*``
``u_slice3`` R0           578.016, 112.32        ``link3_*``
============ ============ ====================== ====================

Every signal between the centre block and a partition passes a register in that partition's station, in both
directions, except the partition's decision (``xbar_rsp``), which goes straight to the home port's output register
(the specification, section Boundary stations). Each station is held by a placement group in a 10 um strip of the
band directly under its partition. The stations are internal and change no port and no port budget of the top.
They add a cycle each way between the centre and the slices, and the port timings that moved with them in cycles
(``linkN_active`` after a drain, the link states at a core reset) are given in the interface specification.

Routing layers
--------------

============== ============ ========== ============================== =============================================
Level          Signals      Clock      Signal pins                    Supply
============== ============ ========== ============================== =============================================
``link_slice`` M2 to M6     M4 to M6   M5, north and south edges      M6 straps (its supply pins), M5 straps, rails
                                                                      on M1 and M2
``fagnano``    M2 to M7     M6 to M7   M5 on the north and south      M9 straps (its supply pins), M8, M7 over the
                                       edges, M4 on the west edge     whole core, M6 and M5 in the band, rails
============== ============ ========== ============================== =============================================

The partition's abstract of run 22 blocks M1 to M6 over its full height, from 0.72 um inside its west edge to
1.08 um inside its east edge, and leaves M7 to the top. Over a partition the top therefore routes only on M7,
between the M7 supply straps, and a net between the north strip and the band gets a buffer in the nearest channel
before global routing. The queue SRAMs block M1 to M4 at the band's east end. The top's clock nets have M6 and M7,
where few signals run, because global routing on M4 to M7 sent them far round the crowded upper band. M8 and M9
carry only the supply mesh, which covers the whole die, and the chip's wiring over the block must keep to the
obstructions of the top's abstract.

Power
-----

The block has one supply, VDD at 0.7 V nominal, with VSS as its ground and no power switches. It is fed from 60
bumps, 15 columns by 4 rows on a 50 um grid centred on the die, with VDD and VSS alternating in both directions and
a VDD bump nearest the lower left corner. The top's supply pins are its M9 straps, which run the height of the die
at a pitch of 12.5 um for each net. Under every bump column a VDD strap lies 3.125 um west of its centre and a VSS
strap as far east, so both nets pass under every 16 um pad, and the chip must connect each bump to its own net's
strap only. The flow draws no pad or bump layer.
Below M9 the current spreads over the M8 mesh and the M7 straps, which reach the partitions at their M6 supply
pins and the band through its own M6, M5 and rail grid.

The bump and grid specification gives the bump coordinates, the strap widths and pitches, the currents and the IR
drop of each level. Its figures are those of run 21, on the design before the stations. The workload's power was
119.30 mW, and the project's IR check gave 1.79% on VDD and 2.26% on VSS at 1.25 times that power, against 3%.
These are estimates that rest on assumed SRAM powers, they leave out the package's and the bumps' own drop, and
they have not been measured again on the design with the stations.

Port timing
-----------

Port delays are budgets for the logic outside the block. They are set against the mean clock arrival at our
registers, with a minimum of zero, and the constraints drive every input with a ``BUFx4_ASAP7_75t_L`` and load every
output with 10 fF.

============================================= ==================== ============= ==============
Ports                                         Clock                Input delay   Output delay
============================================= ==================== ============= ==============
``home_*``                                    ``core_clk``         400 ps        400 ps
``linkN_*``                                   ``core_clk``         450 ps        450 ps
``s_axi_*``, ``irq``                          ``axi_clk``          1,000 ps      1,000 ps
``test_mode``, ``scan_*``, function mode      ``core_clk``         100 ps        100 ps
``test_mode``, ``scan_*``, shift              ``core_clk``, 10 ns  5,000 ps      5,000 ps
============================================= ==================== ============= ==============

The test ports carry no traffic in function, where ``test_mode`` and ``scan_en`` are held low, and their 100 ps
there is our own choice. The reset pins are covered in section Resets. Measured slack on the ports is not yet
available for the design with the stations, whose top has only been placed (run 22). The measured figures are in
the README, section Targets and measured results.

Clocks
------

``core_clk`` runs at 1.0 GHz from the middle of the south edge and ``axi_clk`` at 500 MHz from the west edge. The
two must be synchronous and edge-aligned at our pins, with every rising edge of ``axi_clk`` on a rising edge of
``core_clk``, because paths between them are timed as one-cycle paths at 1 ns with no synchroniser. Any skew
between the two pins adds to the 100 ps that we allow across the hierarchy inside the block.

Insertion delay from either clock pin to any of our flip-flops or SRAMs is at most 595 ps, made of 245 ps from the
pin to a partition's clock pin and 350 ps inside the partition. The top's own flip-flops are balanced to the
partitions'. The ring stop and the link layers must be built to the same latency, since the port budgets count
from the mean arrival at our registers. The latest measured figures, which miss the insertion limit on ``axi_clk``
and the skew limit across the hierarchy, are in section Open items.

In scan shift both clocks run at 100 MHz (10 ns) with ``test_mode`` and ``scan_en`` high, and they are timed as
synchronous and edge-aligned, as in function.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and may be asserted at any time, each alone or both together. Each
pin feeds one synchroniser in the top, two flip-flops with an asynchronous clear, whose output asserts as soon as
the pin falls and releases two cycles of its own clock after the pin rises. The constraints bound the wire from
each pin to its synchroniser at 1,000 ps and check no hold on it. The synchronisers stay in the reset path in test
mode, so the reset pins must be held high while the chains shift.

When ``core_rst_n`` falls, ``home_req_ready``, ``home_rsp_valid`` and ``home_cpl_valid`` fall with it, through
the synchroniser's asynchronous clear. The centre block and the stations take the reset at the next ``core_clk``
edge. Each partition takes its reset from its station's own register of the core reset, which goes low at that
same first edge, so the slices are cleared at the second edge, and ``linkN_active`` is low from the second edge
after the fall. At the release, ``home_req_ready`` rises two core cycles after the pin, the slices leave reset one
cycle after the top's own logic, and ``linkN_active`` of a live link rises three core cycles after
``home_req_ready`` (read from the RTL, not measured).

When ``axi_rst_n`` falls, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``
and ``irq`` fall with it in the same way, so a response that is waiting is withdrawn and can't be taken during the
reset. The testbench's ``resets`` run checks this before the next ``axi_clk`` edge at both phases of ``axi_clk``.

The core reset's assertion is an open item (the design review, row D3). The centre and the stations use the
synchroniser's output as a synchronous reset, although it asserts asynchronously. If ``core_rst_n`` falls close to
a ``core_clk`` edge, a flip-flop may take the reset at that edge or only at the next, or go metastable. The slices
can then enter reset, and ``linkN_active`` fall, one edge later than above, and for one cycle a station can put a
value on its partition pin that neither the old state nor the reset gives. At the ports this concerns
``home_req_ready``, ``linkN_active``, an AXI4-Lite read in flight when the core reset asserts, and the
forced-failure bits. Nothing checks it yet, and the testbench changes the reset pins 0.2 of a cycle after a clock
edge.

A reset of the core alone clears the slices, the reissue queue, the bucket table and the link states. Every
outstanding line is forgotten and gets no completion. The registers keep their values, the counters restart from
zero, and the core's counters and status read zero over AXI4-Lite until the reset ends. A reset of the register
port alone clears the registers and the AXI4-Lite port and leaves the core running on its current table. A forced
failure stays in force in the core until FAIL_CLEAR is written, and ``irq`` is low because IRQ_ENABLE is cleared.
The interface specification, section Resets, gives the link states at the end of a core reset and what happens to
register writes during one.

Home agent
----------

Every first flit gets its answer seven cycles after the transfer cycle, which the home agent samples eight cycles
after it launched the request. The retry window must be sized for that latency, and the requirements fix it at no
more than nine. The second flit of a writeback must follow its first flit in the next cycle. ``home_req_ready`` is
low only while the core is in reset.

A held request must be sent again by the resend rule of the interface specification, section Resending held
requests. For each line the home agent resends oldest first, only after all answers for that line have returned,
and at least nine cycles after its last launch to that line. Without this rule two requests to one line can hold
each other for ever.

Requests are held while a failover, degrade or recovery moves buckets, while a slice is busy and while a memory
test runs. After a failover the home agent sees completions come back from another link, with the original home
tag. The completions of two requests to one line that went out on two links can return in either order.

Link layers
-----------

Each link layer has these duties.

- While ``linkN_active`` is low it sends nothing on ``linkN_rx_valid``, discards any flit it holds from us, and
  clears its credit counts.
- After ``linkN_active`` rises it grants its receive depth (2 to 16 flits) by pulses on ``linkN_tx_credit``,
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
4. Poll MBIST_STATUS until ``running`` is low. The sequencer decides whether to run nine core cycles after the
   core sees the write, and a refused test sets ``refused`` and raises no interrupt. A test that runs sets
   ``done`` after about 2.6 us, together with bit 8 of IRQ_STATUS.
5. Bits 29:16 of MBIST_STATUS name the failing SRAMs, numbered as in the interface specification. Clear bit 8 of
   IRQ_STATUS and restart traffic. The test destroys the SRAM contents, but nothing is kept in them at that point,
   so no reset is needed.

Test
----

The memory test runs only from the register port, as above, and the test pins serve scan alone. Full scan uses 20
chains, and no chain crosses between ``core_clk`` and ``axi_clk``. In shift, ``test_mode``, ``scan_en`` and both
reset pins are held high and both clocks run at 100 MHz. The clock gates take ``scan_en`` as their test enable.
``test_mode`` reaches the partitions but drives no logic. The first flip-flop of each synchroniser is left out of
the chains.

==================== ============================ ============ ====================== ==========================
Chains               Ports                        Clock        Flip-flops a chain     Stitched in
==================== ============================ ============ ====================== ==========================
four in ``u_sliceN`` ``scan_in[4N+3:4N]``,        ``core_clk`` 1,532 on ``[4N]``,     the partition's placement
                     ``scan_out[4N+3:4N]``                     1,533 on the others    at c497cbb, run 22
16 and 17            ``scan_in[16]``, ``[17]``    ``core_clk`` 2,393                  the top's placement at
                                                                                      6ba0e40, run 22
18                   ``scan_in[18]``              ``core_clk`` 2,394                  as above
19                   ``scan_in[19]``              ``axi_clk``  92                     as above
==================== ============================ ============ ====================== ==========================

Each chain's ``scan_out`` bit has the number of its ``scan_in`` bit. The lengths are those that the placement
stages of run 22 printed as they stitched the chains (log lines FLW-0024 in the partition, FLW-0082 in the top).
The top's chains will change when the top is rebuilt on the frozen partition's views, and the project's scan shift
check has not run on the design with the stations. The kit's scan flip-flop has only an inverted output, so a
chain with an odd number of flip-flops inverts. A load takes as many shift cycles as the longest chain, about
24 us at 100 MHz.

``scan_out[15:0]``, the partitions' chain outputs, read 0 while ``scan_en`` is low, because the top gates them
with it. In function no path then runs from a partition across the die to the test pins (run 21 had
``scan_out[14]`` at -39.8 ps from ``u_slice3``). ``scan_out[19:16]`` carry the last flip-flop of each of the top's
own chains in every mode, so they toggle in function.

Hand-off views
--------------

``make handoff RUN=name`` writes the views below for both levels from their final databases into build/handoff, with a
manifest (MANIFEST.tsv) that lists every file with its commit, run, corner and mode and marks the estimates. It
stops when a final database is missing and never builds one. The chip team needs the top's views, and the
partition's are kept for hierarchical analysis of the top.

=============== ================================================ ==============================================
View            ``link_slice``                                   ``fagnano``
=============== ================================================ ==============================================
GDS             routed partition                                 routed top, with the four partitions placed
LEF             abstract with signal pins on M5 and supply pins  abstract with signal pins on the die edges
                on M6                                            and supply pins on the M9 straps
Liberty         timing model at SS, TT and FF                    timing model at SS, TT and FF, on the
                                                                 partition's model of each corner
netlist         final gate-level Verilog, with and without       final gate-level Verilog, partitions as
                supply connections                               instances, with and without supplies
SPEF            extracted parasitics, the kit's one RC corner    the top's own wires, the kit's one RC corner
SDC             ``func`` and ``shift`` at SS, TT and FF          ``func`` and ``shift`` at SS, TT and FF
=============== ================================================ ==============================================

Both GDS files are streamed from the final DEF, and the kit has no GDS of the SRAMs, so the SRAM cells in them
are empty and must be filled from the chip's own SRAM layouts. The netlists leave out fill and tap cells. The
timing models rest on SRAM views of the typical corner alone, and the top's also on the partition's model, so the
manifest marks them as estimates. The IR maps are not part of the hand-off, and the latest pictures of them are in
runs/.

Each SDC file (sdc/LEVEL_MODE_CORNER.sdc) holds the constraints of one mode at one corner, with every value as a
number in ps and fF. The port budgets of section Port timing count from the mean clock arrival at our registers,
which only the layout gives. When the hand-off is written, each mode's constraints are read on the level's final
database and its SPEF at each corner, as sign-off reads them, and for each clock the register clock pin nearest
its mean arrival becomes the reference. Its early arrival at that corner is then added to every minimum input
delay and its late arrival to every maximum one, and both are taken off the output delays in the same way, so each
delay counts from the clock's edge at the port. A reference that the clock reaches 300 ps late, for example, turns
a 450 ps budget into a maximum input delay of 750 ps and a maximum output delay of 150 ps. The head of each file
names the database, mode and corner, and for each clock the reference pin and its two arrivals. The numbers
therefore differ between corners, and a file must be used with the views of its own corner.

The SDC files source nothing. They need the block's netlist with the hand-off's SPEF, the kit's cell libraries and
the SRAM views, and at the top the partition's timing model of the same corner, or else the block's own timing
model of that corner. They set the clocks propagated, which the timing models need as well, because the budgets
and the models' arcs both include the block's own clock tree. ``make handoff-sdc-check`` reads every SDC file of
build/handoff in a timer session of its own, started in that folder with a clean environment, while the sign-off
command, the flow's tools and the repository are hidden. It lists every file that the session opens and fails on
one outside the hand-off and the kit, on a warning while the file is read, and on any port whose setup or hold
slack differs by more than 0.01 ps from what the level's own constraints give on the layout.

Open items
----------

These are the open items at the time of writing, each with its figure from the run named. Run 21's figures are
for the design before the stations, and none of them has been measured again on the new design.

=============================================== ======================================================== =====
Item                                            Figure                                                   Run
=============================================== ======================================================== =====
top with the stations placed only, its tree     function-mode setup at SS -0.9 ps on placement           22
stage stopped in the latency balance            parasitics (an estimate), the tree stage stopped after
                                                93 minutes
top die on the views of run 22's first          759.618 um wide, over the 157,913 um2 outline            22
partition build (180.306 um)
top setup and hold at sign-off                  setup -113.0 ps at SS on 216 endpoints, hold -4.6 ps at  21
                                                FF on 5
top flat timing                                 function setup -169.1 ps at SS, hold -12.1 ps at FF      21
``axi_clk`` insertion delay                     632.7 ps at SS against 595 ps                            21
skew across the hierarchy                       156.4 ps at SS and 129.1 ps at FF against 100 ps         21
top clock slew at TT                            22 of 4,734 sinks over 60 ps, worst 151.9 ps             21
top slew                                        6 pins over the 320 ps limit at SS, worst 0.350 ns       21
partition clock slew at TT                      9 of 6,131 pins over 60 ps, worst 63.2 ps                22
core reset assertion (design review, row D3)    no test covers it                                        none
``xbar_rsp`` without a station register         no margin left in its 400 ps budget once the skew across none
(design review, row D9)                         the hierarchy is counted, not yet timed on a placed top
flow's timing reference against sign-off's      12.7 ps of setup on the partition's input ports, covered 18
                                                by an ECO target 18 ps above the margin
queue SRAM clock wires missing when the top's   426.3 ps in the flow's final stage against 434.5 ps in   19
SPEF is read back into OpenROAD                 the flat check
cells above the plan                            24,972 a partition against 22,000, 31,351 in the top's   22
                                                own logic against 16,000 (ceiling 32,000)
surviving mutants                               29 of 30 and 17 of 20 caught, 23, 94, 98 and 105 survive 22
partition mirrored (MY), band sized again from  not tried                                                none
a count of the wires across it
=============================================== ======================================================== =====
