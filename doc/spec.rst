Fagnano-LFS specification
=========================

Fagnano-LFS is the coherent link failover and lane-degrade steering unit of the server processor. It sits between
the home agent's ring stop and the four coherent link layers, takes one 304-bit request flit a cycle, hashes its
line address to one of 256 buckets, and sends the request to the link slice that the bucket table names. Each slice
tracks the lines outstanding on its link, keeps their writeback data until the link completes them, and drains its
tracker into a reissue queue in the top when its link fails. The top then reissues those lines on the surviving
links, which take over ordering and snoop ownership for them.

The design is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C). The top level ``fagnano`` contains one
hardened partition ``link_slice``, placed four times as ``u_slice0`` to ``u_slice3``, and 14 SRAMs in all. What is
seen at the ports and the registers is given in the interface specification, and the ports and port timing of the
partition in the link slice partition specification. This document covers how the design meets them, its sizes
and margins, its floorplan, clocking, power grid and test, and its limits. The targets come from the requirements,
section Targets.

Structure
---------

==================== ================================= =========================================================
Item                 Name                              Notes
==================== ================================= =========================================================
Top level            ``fagnano``                       routes to M7
Partition            ``link_slice``                    hardened once, placed as ``u_slice0`` to ``u_slice3``,
                                                       routes to M6
Tracker ways         ``WAYS``                          2 (legal 2 to 4, see section Tracker ways)
Bucket table         ``TABLE_ROWS``                    48 rows, one for each class of buckets
SRAM wrappers        ``sram_64x256``, ``sram_256x64``  around ``fakeram7_64x256`` and ``fakeram_256x64``
Other wrappers       ``clock_gate``, ``sync_cell``     around the kit's ICG cell and a two-flop synchroniser
==================== ================================= =========================================================

Both SRAM macros are single-port with no write mask. ``fakeram7_64x256`` is 33.25 x 46.8 um and
``fakeram_256x64`` is 16.72 x 42.0 um. Both have all signal pins on M4 along one 46.8 um or 42 um edge (521 and
139 pins), and both block M1 to M4. The kit gives only a black box for ``fakeram7_64x256``, so we write our own
simulation models for both.

Tracker ways
~~~~~~~~~~~~

The plan assumed four ways and 22,000 cells a partition. The flow's synthesis (Yosys, with the SRAMs as black
boxes, at commit acb2b9f) gave these counts, with the SRAMs counted as cells.

====== ================ ================
WAYS   Lines a link     Partition cells
====== ================ ================
2      128              24,933
3      192              31,167
4      256              36,386
====== ================ ================

Each way adds about 6,000 cells, mostly the per-line flip-flops, the wider write buffer rows and the tag
compares. We take two ways, the count closest to the plan. Two ways also keep the drain at about half its limit
and let the reissue queue hold the lines of four full slices (sections Drain time and Second and third
failures). The tracker port load doesn't depend on the ways (section Port use).

Link slice
~~~~~~~~~~

Three ``fakeram7_64x256`` SRAMs and these units.

================== ===================================================================================
Unit               Contents
================== ===================================================================================
Ingress            input register of ``xbar_req``, request decode, writeback data to the buffer banks
Tracker            tracker SRAM, valid bit, home tag, writeback index and writeback flag of each line
                   in flip-flops, write buffer of eight rows, bypass, two tag compares, accept-or-hold
                   decision, held-line filter, retire by set and way
Writeback buffer   two SRAM banks (bank 0 data bits 255:0, bank 1 bits 511:256), 64-entry free list
                   and the bank arbiter
Link transmitter   transmit queue of 16 lines, credit counter, arbitration between new lines,
                   reissued lines and snoop replies, flit build
Link receiver      receive buffer of eight headers, credit return, completion and snoop decode
Drain walker       set counter, entry output register, valid clearing
Slice control      link state registers, ``ctl_busy``, drain and epoch tokens, epoch mask
Memory test        March C- engine for the three SRAMs
================== ===================================================================================

The synthesis at two ways keeps the four large units as modules and flattens the rest.

=================================================== ========= ============
Part                                                Cells     Flip-flops
=================================================== ========= ============
tracker                                             12,843    2,981
link transmitter                                    3,835     1,191
writeback buffer                                    1,788     330
link receiver                                       1,460     491
ingress, drain walker, slice control, memory test   5,004     1,131
three SRAMs                                         3
total                                               24,933    6,124
=================================================== ========= ============

Top
~~~

Two ``fakeram_256x64`` SRAMs and these units. The flip-flop counts are generic counts at commit 5c3c707 (Yosys
after ``proc``, ``opt``, ``memory`` and ``techmap``, without the kit's cells). The top's own logic has 7,369
flip-flops there, against 4,756 at commit 28e9b65 before the stations, so the station change added 2,613.

========================== ========================================================================= ===========
Unit                       Contents                                                                  Flip-flops
========================== ========================================================================= ===========
Home port                  request input register, answer pipeline, completion merge of four slices, 666
                           request counters
Steering                   XOR fold of the line address, row select and read of the bucket table,    601
                           hold check, held-line filter
Stations                   a station under each partition with a register for every signal between   3,704
                           the centre and the slice (926 each), its request output register
                           selecting a new flit, a reissued flit or a token, and the new-request
                           trunk from the centre
Reissue crossbar           reissue schedule, drain entry collection, writeback fetch with the        693
                           select of the four stations' fetched data, one data trunk from the centre
                           to the stations
Reissue queue              two SRAM banks of 256 x 64 bits, return buffer of eight lines, counts     772
                           of queued, returned and in-flight lines for each link
Failover controller        link states, fail, degrade and recovery sequencing, drain and epoch       576
                           tokens, the 48-row bucket table (link, four failure holds, move hold)
                           and its rule, second registers of the slices' link status
Snoop router               routes each snoop to the owner's slice and its answer back                128
AXI4-Lite registers        register file, interrupt, core and register clock crossings               120
Memory test                March C- engine for the queue banks, sequencer for all 14 SRAMs           69
========================== ========================================================================= ===========

The plan gave the top 16,000 cells of its own. The flow's synthesis, with ``link_slice`` and the SRAMs as black
boxes, maps the top's own logic to 24,370 cells with the 48-row table at commit 14b4ccc (42,557 with a row for each
of the 256 buckets, see section Bucket table). The unit came to about 124,000 cells there, against the planned
104,000. The stations added their 2,613 flip-flops and the gates in front of them: the top's synthesis with the
stations maps its own logic to 31,351 cells (run 22), under the ceiling of 32,000, and with the four partitions'
24,972 each the unit comes to 131,239 cells (review finding C7).

The SRAMs are numbered as in the interface specification, section Registers: 3N is slice N's tracker, 3N+1 and
3N+2 its writeback banks, and 12 and 13 the queue banks.

Steering and the answer pipeline
--------------------------------

The home agent gets an answer for each first flit at a fixed latency, so the steering path is a fixed pipeline.
We count clock edges from the one where the request handshake completes (edge 0). The home agent launched the
flit at edge -1.

===== ================ ===================================================================================
Edge  Place            Work registered at this edge
===== ================ ===================================================================================
0     top centre       request input register
1     top centre       hash, bucket table read, top hold check, held-line filter of the top
2     station          select between the new flit and a reissued flit, output register under the partition
3     partition        ``xbar_req`` input register, decode
4     partition        tracker SRAM samples the set index, write buffer and filter matches
5     partition        bypass, tag compares, decision register (``xbar_rsp``)
6     top centre       merge of four decisions and the top's holds, home port output register
===== ================ ===================================================================================

The home agent samples the answer at edge 7. From launch at edge -1 that is 8 cycles, one inside the limit of 9
given in the requirements, section Known risks. A hold decided by the top (bucket held, no link, busy, recently
held, bad opcode, memory test or reissue) is carried with the home tag through five pipeline stages in the top
and merged at edge 6, so answers decided in the top and in a slice leave in request order and can't meet on the
port.

Two pieces of this pipeline are tight. The hash and table read were estimated at about 650 ps at SS, so they can't
share the input register's cycle, where the 400 ps input budget leaves under 500 ps. The path from a slice's
decision register to the home port register runs about 280 um from the farthest partition to the centre and through
the merge. The slice therefore drives ``xbar_rsp`` straight from its decision register with no logic after it. Both
paths are checked in the top's placed timing.

Bucket table
~~~~~~~~~~~~

The rule of the interface specification, section Bucket table, gives a bucket's link from its home link
``b[1:0]``, its degrade half ``b[2]`` and its spread index ``(b >> 3) mod n`` for the *n* candidates, where *n* is
1 to 3. Since ``(b >> 3) mod n`` equals ``((b >> 3) mod 6) mod n`` for these *n*, every bucket with the same
``b[2:0]`` and the same ``(b >> 3) mod 6`` always has the same entry. The table therefore keeps one row for each
such class, 48 in all, and bucket *b* reads row ``{(b >> 3) mod 6, b[2:0]}``. For example, buckets 1, 49, 97, 145,
193 and 241 share row 1. The holds are kept by row too, which is exact because a whole class always moves, fails
over and is released together. TABLE_ENTRY still takes a bucket number. With a row for each bucket the table and
its rule took about 18,000 more of the top's cells (section Top).

The steering read at edge 1 has a read port of its own, and it merges the holds of every row before the 48:1
select, so only three bits pass the select. One shared read port serves the snoop router's lookup, a TABLE_ENTRY
read and the head of the reissue queue, in that order. A lookup comes at most every fourth cycle, so a register
read waits at most one core cycle, and the reissue head waits for the cycles the other two take.

Tracker
-------

The tracker is the hardest unit. Each slice holds up to 64 x ``WAYS`` outstanding lines, 128 at two ways, in one
``fakeram7_64x256``. The set index is ``line[5:0]`` and the tag ``line[39:6]``. A row is one set. Way *w* takes row
bits 64 *w* + 47 to 64 *w*, and the other bits are written as zero.

========= ======================================
Bits      Way entry field
========= ======================================
33:0      tag (``line[39:6]``)
36:34     opcode
41:37     home tag
47:42     writeback index
========= ======================================

The valid bit, home tag, writeback index and writeback flag of each line are also kept in flip-flops (128 x 13
bits). A completion names its set by its line and its way by the link tag, so it retires the line from these
flip-flops without reading the SRAM. The line's upper tag is not compared on a completion, because only the SRAM
holds it. A completion whose set and way are not valid is dropped, and one naming a valid way is taken as that
way's completion. The link layer and the peer must therefore not deliver a completion for a request that was sent
before ``linkN_active`` last fell (see section Limits).

Lookup and bypass
~~~~~~~~~~~~~~~~~

A lookup reads the row at edge 4 and decides at edge 5. An accepted line's new row is written back to the SRAM
later, in a cycle without a lookup. Until then it waits in the write buffer, which holds eight whole rows (96 bits
at two ways) with their set index, because the SRAM has no write mask. Each reader of the tracker (lookups, snoop
queries and the drain walker) takes the row through a three-way bypass: the SRAM row, the youngest write buffer row
of that set, or the row in the decision register when the request one cycle ahead was to the same set. The set
matches are made at edge 4, beside the SRAM read, so only the select is left for the decision cycle. Back-to-back
requests to one set or one line therefore see each other.

A free port cycle goes to a waiting snoop query if there is one, and otherwise writes the oldest buffered row.

Decision cycle budget
~~~~~~~~~~~~~~~~~~~~~

The SRAM's Liberty view is typical only, so sign-off derates it by 10% on top of the 5% OCV.

================================================================= ==========
Item                                                              ps
================================================================= ==========
clock period                                                      1000
setup uncertainty                                                 -30
skew allowance inside the partition                               -80
decision register setup (SS)                                      -25
SRAM clock to output, 218 x 1.10 x 1.05                           -252
left for logic after the SRAM                                     613
logic estimate with 5% OCV (below)                                about 490
margin                                                            about 120
================================================================= ==========

The logic estimate uses stage delays of 30 to 45 ps read from the kit's SS LVT Liberty at light load: buffering
of the row outputs (40 ps), the bypass select (40), the XNOR of the tag bits (35), a three-level AND tree over 34
bits (120), the valid qualification (35), the way choice and the hold reasons (110), and the decision select and
its wiring (85). At two ways the way choice has two compares to select from. In the placed partition the worst
paths start elsewhere (section Floorplan), so this path is not the limit before the clock tree is built. If it
fails later, SLVT on this path comes first, then moving the hold reasons that don't need the row into edge 4.

Port use
~~~~~~~~

A line costs two port cycles, a lookup and a row write. Snoop queries and the walker take the rest. With the
hash spreading lines evenly over the buckets, a slice's share of the stream is its share of the 256 buckets. The
bucket table spreads a link's moved buckets over the full links by ``(b >> 3) mod n`` (interface specification,
section Bucket table), so the busiest full slice takes the shares below at one request a cycle.

========================================== ============== ========= ============
Case                                       Buckets of     Share of  Port cycles
                                           busiest slice  stream    per cycle
========================================== ============== ========= ============
all links live                             64             25%       0.50
one link degraded                          75             29.3%     0.59
one link failed                            86             33.6%     0.67
one failed and one degraded                112            43.75%    0.875
two links failed                           128            50%       1.00
========================================== ============== ========= ============

With one link failed the 64 moved buckets split 22, 22 and 20 over the three survivors, so each takes about a third
of the stream. With one failed and one degraded link the two full links take 32 buckets each from the failed link
and 16 each from the degraded one. This is the design point, where lookups and row writes use 0.875 of the port
cycles and leave the rest for snoop queries. With two links failed each survivor needs every port cycle at one
request a cycle, so snoop queries wait until busy holds requests (section Limits). Writebacks lower all these
figures, because the second flit of a writeback needs no lookup.

Write buffer and busy
~~~~~~~~~~~~~~~~~~~~~

The slice raises ``ctl_busy`` when six or fewer write buffer entries are free, and the top holds new requests for
that slice until it falls. Busy can only reach requests that have not yet passed the top's hold check at edge 1.
When the decision at edge 5 uses an entry, the requests already past edge 1 are the ones at edges 1 to 4 of their
own pipelines, four of them, and one more passes while busy is registered from the free count. Busy then passes
the slice's station and is registered again at the centre before the hold check, and two more requests pass in
those cycles. So up to seven requests are in flight when busy is seen, one more than the six free entries.

The slice also holds an allocating request itself when no entry is free, counting the rows of requests already
decided. This hold is the one that keeps rows from being lost, and it takes the seventh request whenever the
buffer has not written a row back in the meantime. That request is held either way, by the slice instead of by
the top. With eight entries, two rows can wait for a free port cycle before busy rises. Keeping a spare as well
would need busy at eight free entries, which would hold every request, or two more entries at about 100
flip-flops each (every entry is a whole row). The partition is signed off with its thresholds this round, so
we keep six and let the slice's hold take the seventh.

The cost is small. We counted the holds by reason with a probe in a copy of the testbench (a trial, not part
of the bench). None of the bench's runs reaches the slice's write buffer hold at commit 1446a07. The ``directed``
run's burst of 20 requests to one slice (review finding R1) has 11 requests held with busy set, as at commit
28e9b65, and ends two cycles later. A trial burst of 40 reads back to back to one slice has the slice hold 4 of
them, and ends sooner, because the later busy also lets more requests through before it rises.

============================================== ================ ================
Case                                           Commit 28e9b65   Commit 1446a07
============================================== ================ ================
``workload``, ``accepted_per_kcycle``          266.4            269.0
``degrade``, ``degraded_accepted_per_kcycle``  576.5            581.5
R1 burst, held by the top for busy             11               11
R1 burst, cycles until every request is taken  58               60
40 reads (trial), held by the top for busy     47               51
40 reads (trial), held by the slice            0                4
40 reads (trial), cycles                       111              105
============================================== ================ ================

At commit 7b6684f the bench gives 302.7 and 558.5 for the first two rows. They include the station changes of the
completions and the snoops as well, so they don't measure the cost of busy alone.

Busy is also raised when the transmit queue has four or fewer free entries, and when a snoop query has waited 16
cycles for the port.

Held-line filter
~~~~~~~~~~~~~~~~

A request to a line that was held in the last eight cycles is held too. The top records the lines it holds at
edge 1 and the slice records the lines it holds at edge 5, each in an eight-entry shift register that moves each
cycle, so both windows count request transfer cycles. The slice compares against the decision register as well
as the filter, like the tracker bypass. A hold decided in the top is seen by the top's filter and a hold decided
in a slice by that slice's filter, and a line reaches only one slice while its bucket is released.

Without the filter, a writeback held for a full set can be overtaken by a later read of the same line that finds a
way freed in between. Eight cycles is the time from launch until the home agent has seen the first answer, after
which the home agent's resend rule (interface specification, section Resending held requests) keeps its order.
The same rule keeps two requests to one line from holding each other for ever, because the home agent leaves at
least nine cycles between launches to one line.

Writeback buffer
----------------

A writeback's data is written into the entry at the head of the free list as the two flits pass edge 3 and edge 4,
bank 0 first, before the decision is known. A held writeback leaves the entry free. The entry stays in use until
the line completes on this link or, after a failure, until a survivor accepts the reissued line
(``xbar_free_valid``). A writeback that finds no free entry is held. Each bank is single-port. Ingress writes
come at a fixed pipeline position, so they take a bank before the transmitter's reads. Reissue fetches come only
after the drain, when the slice takes no requests and sends nothing, so a fetch in cycle *f* has bank 0 at
*f* + 1 and bank 1 at *f* + 2 to itself and keeps the fixed timing of the partition specification.

Link transmitter and receiver
-----------------------------

Credits and ``linkN_active`` follow the interface specification, section Link ports. The transmit credit counter
starts at zero when ``link_active`` rises and counts the link layer's grants. There is no register for initial
credits.

The transmit queue holds 16 accepted lines (header with link tag and writeback index). A writeback leaves as two
flits read from bank 0 and bank 1. Snoop replies go out ahead of queued lines. With busy raised at four free
entries, a slice at 44% of the stream rides out a credit stall of about 27 cycles (12 lines) before the top holds
its requests. Up to seven requests can still be in flight when busy is seen, so in a long stall the slice holds up
to three of them itself as transmit queue full. That hold is legal and has no other effect.

The receive buffer holds eight headers, which is the credit grant after ``link_active`` rises. A credit goes back
when a header leaves the buffer. The loop from a credit to the header that uses it and back is about seven cycles
(credit register, about two cycles in the link layer, input register, buffer write, hand-over to the top, credit
register), so eight headers carry one header a cycle. The loop length rests on the link layer answering a credit
within two cycles.

From the drain token on, a failing slice sends no request flits, and the lines in its transmit queue are dropped
from it. They are still valid in the tracker, so the walker sends them to the reissue queue, and a line can't go
out on the failing link and be reissued too.

Failover
--------

The link states (live, failing, failed) and the rules seen at the ports are in the interface specification,
section Failover. This section describes how the design carries them out.

Sequence
~~~~~~~~

1. The controller marks the link failing. In the same cycle every table row that names the link gets the link's
   failure hold and is rewritten to its alternate, so its buckets stay held but already name a survivor. From
   then on nothing is steered, reissued or released towards the failing link.
2. It sends a drain token through the reissue schedule to the slice's request path, behind the last request
   steered there, so a token can't come between the two flits of a writeback. Reissued lines and epoch tokens that
   earlier decisions still send to the slice are dropped at its station (section Reissue schedule), and the slice
   holds everything that arrives after the token.
3. When the token reaches the decision stage the walker starts. It reads every set through the bypass, sends each
   valid way as a drain entry with its home tag and writeback index, and clears its valid bit. At two ways a row
   gives two entries, so the walker reads one row a cycle and sends two entries a cycle while
   ``xbar_drain_ready`` is high.
4. The top writes the entries into the reissue queue, two a cycle. On the walker's ``ctl_drain_done`` the
   controller drops ``ctl_link_enable``, and ``linkN_active`` falls (section Drain time gives the edges).
5. The top reissues each queued line to the slice that the table names, fetching writeback data from the failed
   slice. A reissued line waits in the return buffer until the survivor decides, and goes back into the queue if it
   is held. When a survivor accepts a reissued writeback, the top frees the entry in the failed slice.
6. When no line of the failed link is queued, in the return buffer or on its way to a survivor, its failure holds
   are cleared. A bucket is released when none of its four failure holds and no move hold is set.

The buckets are rewritten when the link is marked failing, not when its drain ends, because of a deadlock that
the testbench found at four ways. Two failed links' lines filled the queue, and a third link failed. Queued lines
whose bucket still named the third link could not be reissued, so they stayed at the head of the queue, the queue
never got room, and the third drain never ended. With the rewrite at failure those lines go to the survivors and
free the room. The failure hold still keeps the rewritten buckets from taking new requests until the drained
lines are reissued.

Snoop queries waiting in the slice when the token reaches the decision stage, and any that arrive later, are
answered retry. A query reads the tracker only before the token, so it can't answer miss for a line that the
walker has moved. Holding whole buckets is a superset of holding the lines that were outstanding, and we accept
the extra holds for a rare event.

Drain time
~~~~~~~~~~

Edge 1 is the first edge that samples ``linkN_up`` low, so the edge at which ``linkN_active`` falls is the drain
time as the interface specification counts it. The edges below were measured at commit 7b6684f in a trial with
probes, on a scratch copy of the testbench's ``full_drain`` run (link 1 with a full tracker of 128 lines). The
probes are not part of the testbench.

========== ===================================================================================================
Edge       Event
========== ===================================================================================================
1          the slice registers ``linkN_up`` low (``ctl_link_up``)
2          the station registers ``ctl_link_up``
3          the controller's own copy of ``ctl_link_up`` is low, and the failure is seen (``fail_event``)
4          the controller marks the link failing, sets the failure holds, rewrites the table rows and asks for
           the drain token (``drain_token_request``), which the schedule decides in the cycle after this edge
5          the token is in the schedule's decision register (stage 1), the drain ready register is high at the
           centre
6          the token is in the station output register (``xbar_req_valid``, type drain), the ready is high at the
           partition pin
7          the token is in the partition's input register
8          the token is in the decision stage and starts the walker
10         the tracker SRAM reads set 0
11 to 74   a pair of entries each cycle in the walker's output register, taken at the pin, 64 cycles for 128
           entries
75         last pair in the station register, ``ctl_drain_done`` at the partition pin
76         last pair in the collect register, ``ctl_drain_done`` at the centre (the station's copy), and the drain
           port passes to the next failing link in this cycle
77         last pair in the queue's write register, ``link_enable`` low at the centre, DRAIN_CYCLES loaded
78         last pair written to the queue banks, ``ctl_link_enable`` low at the partition pin
79         ``linkN_active`` low
========== ===================================================================================================

A full tracker drains in 79 cycles, against the limit of 150 in the requirements. The walk itself takes 64 of them
and the rest is fixed, 15 cycles. ``linkN_active`` falls one edge after the last queue write. The drain done
reaches the centre in the cycle that the last pair reaches the collect register, and from there the enable passes
three registers to ``linkN_active`` while the pair passes two to the banks. A token waits at most one cycle for its
station (section Reissue schedule), so a single drain takes at most 80 cycles. The walker doesn't stop, because the
queue has room whenever at most one other failed link has lines in it. A failure forced through FAIL_SET is marked
failing at the edge after its forced-failure bit is set, and asks for its token at that edge.

The testbench at commit 8f8d80b (``signoff run signoff/fagnano.toml --only design,bench``, the figures from the run
logs) measured 79 cycles for a full tracker and in the ``workload`` run (``bench_drain_cycles``), and single drains
of 79 and 80 cycles over all runs. The forced failures drain in 80 cycles, because the testbench counts them from
its register write. The ``reissue`` run's second of two failures three cycles apart drained in 143 cycles
(``bench_waited_drain_cycles``) and the ``third_failure`` run's third failure in 80
(``bench_third_failure_drain_cycles``). At commit 7b6684f single drains went up to 85 cycles and the third failure
took 84, because their tokens waited six and five cycles behind reissued lines.

The worst case of two drains is a pair of links with full trackers that fail in the same cycle while a third
link's lines are being reissued (review finding D2). We measured it in a trial, a scratch copy of the testbench
with probes. Links 0 and 1 hold 128 lines each and link 2 holds 64 writebacks. Link 2 fails, and links 0 and 1
fail together once the schedule is reissuing link 2's lines, in ten rounds that move the failure across the phase
of the schedule. In one variant every line of link 2 names link 0, whose full sets hold them, so the schedule sends
a writeback to link 0 every other cycle. In the other the lines spread over the survivors.

============================================ ================= ================= =================
Second drain, in cycles at the pins          Commit 6a1fcdf    Commit d59453c    Commit 10ca376
============================================ ================= ================= =================
every reissue to the first failing link      146 to 153        146 to 153        146 to 147
reissued lines spread over the survivors     146 to 151        146 to 151        146 to 147
longest wait of a drain token                7                 7                 1
============================================ ================= ================= =================

Commit 6a1fcdf has the RTL of 7b6684f. At commit d59453c the token passes the uses already decided for its
station, which helps only while the station has a free cycle, and at commit 10ca376 the station drops them
instead (section Reissue schedule). The second drain now ends within 147 cycles, against the limit of 150.

A failure during a memory test has nothing to drain, because a test runs only with no line outstanding, but its
walker waits for the test to release the SRAM ports, so ``linkN_active`` falls only after the test ends. In a
trial at commit 7b6684f on a scratch copy of the testbench's ``mbist`` run, with ``link0_up`` falling about 100
cycles after MBIST_CONTROL was written, the drain took 2,554 cycles. Section Limits lists it.

Reissue queue
~~~~~~~~~~~~~

The queue is a first-in first-out list of 512 entries, entry *i* in bank *i* mod 2 at address *i* / 2, so two
entries written in one cycle always go to different banks.

========= =====================================================
Bits      Queue entry field
========= =====================================================
47:0      header with the home tag
53:48     writeback index in the failed slice
55:54     failed link, added by the top
61:56     table row of the line's bucket, added by the top
63:62     zero
========= =====================================================

The top writes the table row of each entry's bucket with the entry, one cycle after it collects the entry, so
that the head's table read starts from a register instead of the line's hash. On run 18's routed top the hash,
the table's 48-way select, the schedule decision and the head buffer's update took about 1.0 ns at SS in one
cycle (runs/19).

The head's readiness does not wait for the shared table port's select either. For each link the top keeps the
rows that name it and hold no move, straight from the table's registers, and the head's row index picks one bit
from each of these four; the late ``slice_busy`` of each link meets them only in the last gates. The head
buffer's entry 0 loads from entry 1 when that is valid and from the bank otherwise, so the issue decision is only
its load enable. On run 19's routed top the loop from the head buffer through the table, the schedule and back
missed setup by 75 ps at SS on 121 of its registers and by 102 ps at the return buffer's clock gates, 520 ps of it
before the decision (runs/20). Both are rewritten forms of the same logic, with the reasoning in the RTL's
comments; no formal comparison of the old and new forms was run, and the testbench's figures did not change. The
loop still missed on run 21's routed top, so the issue now comes from the schedule's decision register (section
Reissue schedule).

Each bank does one access a cycle. Drain writes come first, then writes from the return buffer, then the one reissue
read a cycle. A writeback's reissue also needs a fetch from the failed slice (at most one every two cycles) and two
cycles of the survivor's request path, and the top holds new requests for that slice in those cycles (hold reason
path taken in the interface specification, section Answers). The fetched data passes the failed slice's station
register to the centre, where an AND-OR select of the four stations' data loads the trunk register, and the trunk
takes it with the header from the queue to the survivor's station.

A line read from the queue waits in the return buffer while it is on its way to a survivor. It leaves when the
survivor accepts it, and is written back to the queue tail when the survivor holds it, after any drain writes.
Its queue place stays reserved meanwhile. The room that the walker sees is 512 less the queued lines and these
reserved places, so a held reissued line always has a place to go back to, and a third failure can't fill the
queue while lines are in flight. Without the reservation the queue and the return buffer could both fill, and
reissue would stop for good.

The schedule takes a reissued line at most every other cycle, and a line holds its return buffer entry for twelve
cycles, from the end of the schedule's stage 1 until the cycle after ``decide_valid`` (section Reissue schedule).
So at most six lines are in flight, and eight entries keep reissue going at full rate with two to spare for held
lines that wait for a write port. A trial of the bench at commit 17178d0 with a monitor on the return buffer (not
part of the testbench) saw at most seven entries in use and no cycle without room. The same trial at commit 7b6684f,
with a probe in a scratch copy of the testbench over its twelve runs, saw at most six and no cycle with the buffer
full.

Second and third failures
~~~~~~~~~~~~~~~~~~~~~~~~~

A second failure during a reissue runs the same sequence. Its lines queue behind the first link's, and the lines
that a survivor had accepted from the first failure drain with the second link's lines, with their data in its
writeback buffer. Each bucket keeps one failure hold for each link, so a bucket of the first failure is not
released while its lines are caught in the second drain.

At two ways the queue holds the lines of four full slices, so a third failure always finds room and drains in the
usual time. The testbench's ``third_failure`` run measured 80 cycles at commit 8f8d80b (84 at commit 7b6684f, where
its token waited five cycles behind reissued lines). At three or four ways the queue holds only two, and a third
failure while it holds them waits for room. Two failures seen close together drain one after the other, because the
queue takes two entries a cycle. See section Limits.

Recovery, degrade and moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A failed link recovers when ``linkN_up`` is high, its forced-failure bit is clear, and none of its lines is
queued or in flight. Its writeback buffer is then empty, because a survivor accepted every line. The controller
raises ``ctl_link_enable``, both sides grant credits, and the link's home buckets move back to it as a move.

A move (degrade, the end of a degrade, or a recovery) sets the move hold on the moving buckets and sends an epoch
token to every live slice, since a move can take buckets from any of them. Each slice snapshots its valid bits when
the token reaches the decision stage and pulses ``ctl_epoch_ack`` when every line of the snapshot has retired and
every query taken before the token has been answered. When every slice that got the token has acknowledged, the
table rows change and the move holds are cleared. A failure during a move overrides it for the failed link: moves
out of it join its failover, moves into it are dropped, and the move no longer waits for the failing slice's
acknowledge. An epoch token still on its way to the failing slice is dropped at its station. A dropped move's
buckets keep their link, lose their move hold, and go to the new alternate in a later move. This is safe because
their lines are all on the link they still name. The bench's degrade run shows it with link 1 degrading one cycle
before link 3 fails.

Note that a move can start in the very cycle that another link is marked failing, for example when one link
degrades one cycle before another fails. The move then sends its token only to the links that stay live and
waits only for them. Waiting for the failing link as well would hold the moving buckets for ever, because the
schedule sends epoch tokens only to live links, so the failing slice never acknowledges.

Snoops
~~~~~~

The snoop router takes a snoop from any slice's receiver and looks up its line's bucket on the shared table read
port. A held bucket or a failing or failed owner is answered retry by the top. Otherwise the query goes to the
owner's slice, which answers hit, miss or retry through the tracker bypass, and the reply goes back to the slice
that received the snoop. During a memory test no line is outstanding, so the router sends no query and answers miss
itself, or retry for a held bucket or an owner that is not live.

Boundary stations
-----------------

Every signal between the centre block and a slice passes a register in that slice's station, in both directions,
except the slice's decision (``xbar_rsp``). The decision goes from the slice's decision register straight to the
home port's output register and the reissue crossbar, as the answer pipeline's fixed latency needs (section Steering
and the answer pipeline). A station register drives its partition pin through buffers only, and a slice output
reaches its station register through buffers and at most the one or two gates of the register's load or valid mask.
A station is placed in the band under its partition's crossbar pins, so the long wire across the band runs from a
centre register to a station register, or back, and has the whole cycle. The first full pass had only the request
path's output register in the stations, and its routed top missed setup at SS by 113 ps on paths that ran from
centre logic straight to a partition pin (runs/21).

A station register adds one cycle in each direction. A centre register's value in cycle *t* is at the
partition pin in cycle *t* + 1, and a partition output in cycle *t* is at the centre in cycle *t* + 1. The
sections below give what each interface does with the added cycles. Two rules hold for all of them. A
ready/valid interface keeps one transfer a cycle, by a ready that the centre computes from its own room with
every transfer in flight reserved, and any buffer that this needs is shared at the centre. A slice output that
feeds more than a few gates at the centre is registered again at the centre before that logic.

The station register of the slice's reset is the slice's reset copy, driven from the core reset synchroniser, so
the slices still leave reset one cycle after the top. The station's enable register drives ``ctl_link_enable`` at
the pin. While it is low the slice clears its link state, and the link layer follows one cycle later, with
``linkN_active``. The station drops the snoops that it takes and the replies that it holds in those cycles (section
Snoops, queries and replies).

Completions
~~~~~~~~~~~

The home port grants the completion port to one slice at a time, round robin among the slices whose station
offers a completion, and the grant (``cpl_grant``) is a register. The station copies it to ``xbar_cpl_ready`` and
registers the slice's side of the transfer. A grant then takes these steps.

======= =====================================================================================================
Cycle   Step
======= =====================================================================================================
*t*     ``cpl_grant`` of slice N is high in the home port
*t* + 1 ``xbar_cpl_ready`` is high at the pin, and the slice's completion moves if ``xbar_cpl_valid`` is high
*t* + 2 ``cpl_taken`` and ``cpl_hdr`` at the home port, and the completion is written into the buffer
*t* + 3 the completion is in the ``home_cpl`` register and can leave if ``home_cpl_ready`` is high
======= =====================================================================================================

The slice holds its valid and header until they are taken and offers its next completion in the cycle after. A
slice that is granted in every cycle therefore sends one completion a cycle. Its completions pass the pin in order,
each takes the same two cycles to the buffer, and the buffer is first in first out, which keeps them in the order
that the slice offered them. Completions of different slices may pass each other, so the completions of two
requests to one line that went out on two links can reach ``home_cpl`` in either order (interface specification,
section Answers, and review finding D5).

The buffer holds four completions, the ``home_cpl`` register and a queue of three behind it. A grant is only given
while the completions held, the grants of the last three cycles and the new grant fit into the four places. The pop
of the present cycle is counted, but no later one, and the buffer has room for every grant in flight whatever
``home_cpl_ready`` does afterwards. Four places are the length of the loop. A completion granted in cycle *t*
leaves the ``home_cpl`` register in *t* + 3 at the earliest, and the decision made in that cycle gives its place to
the grant of *t* + 4. Each place thus carries one completion every four cycles, and with three places a slice
streaming completions would get three every four cycles. The testbench's directed run at commit e0a86cf returns
each burst of 100 completions from one link in 109 cycles, against 106 at commit 28e9b65 with the station bypassed
and 142 in a trial of e0a86cf with three places.

The home port sees the offer one cycle late (``cpl_offer`` is the pin's valid of the cycle before) and can grant
a slice whose last completion has just been taken. That grant finds ``xbar_cpl_valid`` low and moves nothing. Its
place is given back in the cycle after its write would have come, because the held count then does not grow.
For example, a slice with a single completion that is alone in offering gets it taken by the first of four grants,
and the other three are lost. A lost grant costs only a cycle in which another slice could have been granted.

At the centre ``cpl_offer`` feeds only the round robin in front of the grant register, and ``cpl_taken`` and
``cpl_hdr`` only the buffer's write. The header is selected by the home port's own copy of the grant two cycles
back, and ``cpl_taken`` enables the write. Two assertions in the home port check that
the queue never overflows and that a completion is only taken from the slice granted two cycles before.
Because ``home_cpl_ready`` is a late input, the room check takes the pop in its last gate.

``home_cpl_valid`` is low while the core reset is asserted. In the first cycle of a core reset the station's ready
can still be high, because the slices enter reset one cycle after the top. A completion taken in that cycle is lost
with the rest of the core's state, which is allowed because a core reset forgets every outstanding line.

Drain entries
~~~~~~~~~~~~~

The ready for the draining slice is a centre register (``drain_ready``), and the station puts it on the pin one
cycle later. A pair that the walker offers while the pin's ready is high is transferred in that cycle. The
station registers the pair and masks its valid bits with its own copy of the ready, so only transferred pairs
reach the centre. There the pair passes an AND-OR select by slice, driven by a copy of the ready two cycles
older, into the collect register, which adds the origin link. The write register then adds the table row.

========= ===========================================================================
Cycle     Drain pair
========= ===========================================================================
*t*       ``drain_ready`` high at the centre
*t* + 1   ready at the pin, pair transferred from the walker's output register
*t* + 2   pair in the station register, at the centre as ``drain_valid`` and ``drain_entry``
*t* + 3   collect register, origin link added
*t* + 4   write register, table row added, banks written at the end of the cycle
========= ===========================================================================

No buffer is added, because the queue is the buffer. Its counts take a pair from the collect register on, so
three readies can have takes that no count holds yet: the one in the station register, the one at the pin and the
one that the ready register holds now. Each counts as a take of two entries whatever the walker sends. The next
ready is given only if the places counted, two for each of those readies and two for the next take, fit in the
512 places. With the ready high all along it therefore falls once 505 places are counted, four places earlier
than before the station, and near a full queue it can drop for up to three cycles where an exact count would keep
it. This never stops a drain at two ways while a survivor is left, because the queue then holds the lines of at
most three slices (384 places).

Two counts must also hold the pairs on their way. The failure holds are released and a failed link recovers only
when ``link_lines_zero`` is high, and a memory test starts only when ``queue_empty`` is high. Both are held low
while the centre's ready register to the slice (to any slice for ``queue_empty``) is high in the present cycle or
was high in either of the two before, so a pair taken at the pin can't be missed whatever the timing of
``ctl_drain_done``. For a drained link with lines this costs nothing, because their reissue takes far longer, and
for one with none it delays the release by two cycles (the empty drain of section Snoops, queries and replies has
its enable low for four cycles, of which these are two).

A drain that waits for another starts when the grant moves to it, and its ready reaches the pin one cycle later
than before the station, so a waited drain is one cycle longer (section Limits). An assertion in the crossbar
checks that entries arrive from a slice only two cycles after its ready.

Writeback fetch and free
~~~~~~~~~~~~~~~~~~~~~~~~

The fetch register (``fetch_valid``, ``fetch_index``) is loaded with the schedule decision, so a decision in
cycle *d* has its fetch at the pin in *d* + 2. The partition gives bank 0 at the pin three cycles later and bank 1
in the cycle after (link slice partition specification, section Timing at the ports), and the station delivers
them to the centre in *d* + 6 and *d* + 7. The centre takes the data through an AND-OR select by
``fetch_data_valid`` into the trunk register, so bank 0 is on the trunk in *d* + 7 and bank 1 in *d* + 8. These
are the cycles in which the survivor's station loads the two flits (section Reissue schedule). The data path is
three cycles longer than before the stations and the partition's fetch register (the fetch station, the
partition's register and the data station).

The fetch needs no buffer, because the data comes back at a fixed latency. After the drain the failed slice's bank
port serves only fetches, and the schedule sends at most one fetch every two cycles, as the partition requires. An
assertion in the crossbar checks that fetched data arrives one cycle ahead of each flit of a reissued writeback.

The free of an accepted writeback is loaded into the free register (``free_valid``, ``free_index``) one cycle
after ``decide_valid`` and reaches the pin one cycle later. It is the last thing the top sends to the failed slice
about that line, and it reaches the pin no later than the ``ctl_link_enable`` of a recovery. The last accepted line
makes ``link_lines_zero`` high in the cycle after ``decide_valid``, together with its free register, so the enable
register that a recovery raises is loaded at the same edge as the free's station register. The slice's free map
takes a free in any cycle, so a recovered slice has its writeback buffer empty before it takes a request.

Reissue schedule
~~~~~~~~~~~~~~~~

The schedule takes a decision at most every other cycle: a drain token first, then an epoch token, then the
queue's head. The decision is registered in the stage pipeline, and each use of a station is taken from one
stage register.

======= ==========================================================================================
Stage   Use (cycles after the decision)
======= ==========================================================================================
0       decision, fetch register loaded for a writeback
1       decision register: a drain token at its station's input, the head leaves the queue for the
        return buffer (``issue``)
5       claim of the station for a new writeback's second flit (``path_claimed_writeback``), by a
        reissued first flit or an epoch token
6       claim of the station for a new flit (``path_claimed``), return buffer read for the trunk header
7       first flit or epoch token at the station's input unless its link is no longer live, bank 0 on
        the trunk
8       second flit of a writeback at the station's input if its first flit went, bank 1 on the trunk
11      survivor's decision at its pin (``xbar_rsp``), sampled by the crossbar
12      ``decide_valid`` to the return buffer
======= ==========================================================================================

The flit stage follows from the fetch (section Writeback fetch and free). A flit at the station's input in stage 7
is at the pin in stage 8, and the slice decides three cycles later, so the crossbar samples ``xbar_rsp`` in stage
11, straight from the slice's decision register like the home port.

A drain token carries no data, so it goes to its station from the decision register. The worst drain is the
tightest budget of the design, and a token at the flit stage would make every drain six cycles longer. The token is
asked for at the failure mark, the edge at which its link stops being live, so the steering sends nothing more to
that slice and the token needs no path claim. The only new flit that can still reach the station in the token's
cycle is the second flit of a writeback whose first flit was steered in the cycle before the mark, and the token
waits one cycle behind such a first flit.

Decisions taken before the mark can still have reissued lines or an epoch token on their way to the slice, up to
stage 8. They are dropped at the station's input. A first flit or an epoch token at stage 7 goes to the station
only while its link is live, and a writeback's second flit only if its first flit went. The slice would hold a line
that reached it after the token anyway, so a dropped line is treated as held: its survivor decision at stage 11
finds no answer from the slice, and the line goes back to the queue with its data still in the failed slice. The
move that sent a dropped epoch token stopped waiting for that slice at the mark (section Recovery, degrade and
moves). The token then waits only for the second flit above and for a decision in the cycle before, so the wait is
at most one cycle. The tokens of links that fail together are decided together, so the oldest of them, whose drain
comes first, never waits behind another token.

A first version of the fix (commit d59453c, review finding D2) let the token pass the uses already decided for its
station and wait only for one that lands in its own station cycle. That helps only while the station has a free
cycle. With a writeback decided to the failing slice every other cycle the station is busy in every cycle, and the
token still waited seven cycles (section Drain time gives the trial). With probes in a scratch copy of the
testbench at commit 10ca376, the ``third_failure`` and ``reissue`` runs drop three and two reissued lines, and no
run of the bench drops an epoch token. A trial on the same copy, a degrade of link 1 followed by a failure of link
3 after 0 to 14 cycles, dropped the epoch token to link 3 in 7 of its 15 rounds, and the reference model's checks
passed. Two assertions check the schedule: in the top, that no request path has two uses in one cycle, and in the
crossbar, that no drain token is asked for a live link.

Epoch tokens use the flit stage, so they stay in order with the reissued flits to a live slice. A line scheduled
before an epoch token reaches the slice before the token and is in the slice's snapshot. An earlier token would let
a move finish while a line scheduled before it was still on its way, because the slice takes its snapshot when the
token reaches its decision stage. A move's buckets stay held two cycles longer than with the token at stage 5,
where it was before the stations.

The steering keeps new requests off the cycles that the schedule has taken. It sees a claim one cycle ahead of the
station for a first flit (stage 6 for first flits and epoch tokens, stage 7 for second flits) and two cycles
ahead for a writeback, whose second flit would need the station in the following cycle (stage 5, again for first
flits and epoch tokens).

The head leaves the queue from the decision register. On run 21's routed top the loop from the head buffer's row
bits through the link select, the head's readiness, the schedule and ``issue`` to the return buffer's clock gate
enables and the head buffer's load missed setup by 81.9 ps at SS (runs/21). Now the loop ends at the decision
register, and the gate enables and the head buffer's load start from registers. This costs no cycle. The head is
replaced one cycle later, at the end of stage 1, but no decision can be taken in stage 1, so the next head is in
place for the next possible decision and the rate stays one line every other cycle. The fetch and the flits are
timed from the decision, so the line's latency is unchanged too. The bench at commit 9be70aa, which has only this
change, gives every figure of the base commit.

The head's readiness reads each slice's busy from the centre's busy register, two cycles after the slice raises it
(the station and the centre's register, section Link control and memory test). A head scheduled to a slice that has
just turned busy is decided by the slice as usual, and a hold sends the line back to the queue, so the staler busy
costs at most a retry.

Snoops, queries and replies
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router still takes one snoop at a time, round robin over the four slices, but it now sees each slice
through its station. It grants a slice by a one-cycle pulse on ``snoop_grant``, which the station turns into
``xbar_snoop_ready`` in the next cycle, and two cycles after the grant ``snoop_taken`` tells it whether the
snoop was transferred. A grant that finds nothing (the snoop was withdrawn, or the station dropped it) sends
the router back to its idle state. The query and the reply are loaded into the station's query and reply
registers by one-cycle pulses (``query_load``, ``reply_load``), and each register holds its transfer until
the slice takes it.

The table below follows a snoop that finds the router idle, with cycle *O* the first in which the slice
offers it.

======= ====================== ===========================================================================
Cycle   Place                  Event
======= ====================== ===========================================================================
O       partition pin          ``xbar_snoop_valid`` rises
O+1     centre                 ``snoop_offer``, the router picks the slice
O+2     centre                 ``snoop_grant``, the router takes the header from the station
O+3     partition pin          ``xbar_snoop_ready``, transfer; the router finds the table row
O+4     centre                 ``snoop_taken``, lookup on the shared table port
O+5     centre                 ``query_load`` (or ``reply_load`` for a retry)
O+6     partition pin          ``xbar_query_valid``, the owner's slice takes the query
O+9     partition pin          ``xbar_answer_valid``
O+10    centre                 ``answer_valid``
O+11    centre                 ``reply_load``
O+12    partition pin          ``xbar_reply_valid``, the source slice takes the reply
======= ====================== ===========================================================================

A queried snoop therefore takes 12 cycles from offer to reply at the partition pins, where it took 7 before the
stations, and a snoop answered retry by the router takes 6 (3 before). The router starts a queried snoop every
10 cycles (8 before) and a retried one every 4, as before, so a lookup still comes at most every fourth cycle.
In the testbench's degrade run the mean snoop wait, counted at the link pins, went from 50.3 to 66.9 cycles and
the longest from 142 to 183 (the bench at commits 28e9b65 and 6dd7eb6). At commit 7b6684f the bench gives 67.2 and
177.

While every slice offers a snoop, the round robin grants each of them once in any four grants. The router finishes
one snoop before it grants the next, and in the slice a reply waits only for a credit or for the second flit of a
writeback. With credits to spare the replies therefore reach the links in grant order, and no link gets more than
one reply ahead of another link that still has snoops waiting. The testbench's directed run checks this with six
snoops waiting on every link.

No buffer is added. The router's own header register holds the one snoop it is working on, and it is reserved from
the grant on, so a snoop that the slice transfers always has a place. The station's query register is always free
when the router loads it, because the router loads no query before the last one has been answered, and a slice
answers only a query it has taken. The reply register can still hold the last reply to a link whose credits have
run out, so the router loads a reply only while ``reply_pending`` of that station is low. It waits for the register
only while the reply's link is live. A link that is no longer live passes a low enable before it is used again, and
its link layer then discards the snoop, so a reply that would have to wait for such a link is dropped (review
finding D12). Before, a link that was down with no credits left held the router, and with it the snoops of every
other link, until its drain ended. In a trial on a scratch copy of the testbench, link 2 returns no transmit
credits with replies parked in its slice and station, then ``link2_up`` falls, and link 0 receives a snoop every 20
cycles during the drain. The longest snoop wait went from 90 cycles at commit 10ca376 to 25 at commit 5c3c707. No
run of the bench reaches this case.

The router takes the header in the grant cycle, from the slice's pin one cycle earlier, so that the row is found
in the transfer cycle and the lookup reads the table from a register. This is safe because the slice keeps an
offered snoop with the same header until it is taken. A snoop withdrawn while the slice's enable is low can't be
replaced in time for the transfer, since the link restarts with no credits.

A reply must not reach the slice if the slice saw its enable low at any cycle from the snoop's transfer to the
reply's transfer, because the link layer discards the snoop while ``linkN_active`` is low. The slice sees the
centre's ``link_enable`` one cycle later, through the station. Three checks cover the window.

- The station drops a snoop transferred while its copy of the enable is low.
- The router marks the snoop lost if the source's ``link_enable`` is low in any cycle from the one in which
  ``snoop_grant`` is high to the one before ``reply_load`` would be high, and then drops the reply.
- The station drops a held reply in every cycle in which the slice sees its enable low.

A failed link recovers once ``link_lines_zero`` is high and its failure holds are released. After the drain done
``link_lines_zero`` stays low while the slice's drain ready was high in the present cycle or the two before, and
the release of the holds takes one more cycle. For example, link 2 fails with an empty tracker and its forced
failure is cleared during the drain. In a trial at commit 5c3c707, a scratch copy of the testbench, the centre's
enable was then low for four cycles, and ``ctl_link_enable`` at the pin and ``link2_active`` for four cycles each,
one and two cycles later. A snoop that slice 2 transferred just before may be taken by the router after the
centre's enable has risen again, so a check that starts at the take, as the router's did without the stations, lets
its reply out on the re-enabled link. The shortest low is one cycle, for a link that names no table row when it
fails (its buckets are still moving back after a recovery), so it gets no failure hold, and whose drain port was
never granted because another link was draining. The station's drop of a held reply follows the enable that the
slice sees, so a reply loaded just before such a low is dropped as well.

The slice follows the enable at its pin. In the first cycle in which ``ctl_link_enable`` is low it sends nothing,
and at the end of that cycle it drops the reply in its reply buffer, empties its receive buffer with the snoops in
it, and withdraws an offered snoop (a transfer in that cycle is dropped by the station). While the enable stays low
it raises ``xbar_reply_ready`` and discards any reply that it takes, and it takes no header from the link. After the
enable rises its reply and receive buffers are empty. It takes a reply from the first cycle of the high enable,
sends it once ``link_active`` is high and the link layer has granted credits, and takes headers from the link once
``link_active`` is high. So the only way to a stale reply is a reply that the station offers after the rise, and
the three checks above keep that from happening for a snoop transferred before the low. We found no other hazard
in the slice's RTL (review finding D4). No formal check covers it, and the bench has no run with a fast recovery
yet (finding C2).

The query reaches the owner's slice two cycles after the table read. A drain token for a failure that the read did
not see reaches the slice's pin at least three cycles after the read, because it leaves the schedule from the
decision register (section Reissue schedule), and an epoch token for such a move at least nine cycles after it. The
slice therefore takes the query before the token, one cycle ahead at the least, and an epoch acknowledge still
waits for it. A query that did reach the slice after a drain token would only be answered retry, which is always
safe (review finding D10).

Link control and memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link control and memory test signals are levels and pulses with no handshake, so the station only adds its
register and the interface needs no buffer. The table gives each signal's timing against the centre and what the
centre does with it.

=============================== ========== ==============================================================
Signal                          Station    At the centre
=============================== ========== ==============================================================
``ctl_link_enable``             to slice   driven from the controller's register, at the pin one cycle
                                           later, and ``link_active`` follows one cycle after the pin
``ctl_link_up``                 from slice registered again in the controller before the table rule, which
                                           marks the failure and asks for the drain token
``ctl_link_degraded``           from slice registered again in the controller before the table rule
``ctl_busy``                    from slice registered again at the centre before the steering hold and the
                                           reissue head's readiness
``ctl_drain_done``              from slice straight into the link state registers and the drain grant
``ctl_epoch_ack``               from slice straight into the move's acknowledge register
``ctl_idle``                    from slice straight into the memory test sequencer's state
``mbist_start``                 to slice   driven from the sequencer's start registers, one cycle later
``mbist_done``, ``mbist_fail``  from slice straight into the sequencer, one cycle after the pin
=============================== ========== ==============================================================

``ctl_link_up`` and ``ctl_link_degraded`` feed the table rule, which rewrites every row in one cycle, so they get a
second register in the controller. A failure of ``linkN_up`` is then marked at edge 4 (section Drain time) and a
degrade starts its move two cycles later than before. The copies of ``ctl_link_up`` are not reset anywhere. The
controller's last reset edge is two cycles after ``core_rst_n`` rises, and it loads the link states from its copy,
which is three registers behind the pin (slice, station and controller), so the links' state at a core reset is the
pin as it was two cycles before ``core_rst_n`` rises. The other status bits leave reset with the slices, one cycle
after the top, and reach the controller's copy four cycles after the top's reset ends. The controller therefore
sees only forced failures in its first four cycles, where it used to wait two.

The second register adds a cycle to every failure of ``linkN_up``. The drain token is asked for at the failure
mark, as for a forced failure, and the schedule decides it in the next cycle. The request steered last to the link
is then in the steering register, so it reaches the station one cycle ahead of the token. Commit 1446a07 asked for
the token from the station's copy, one cycle ahead of the mark, to save that cycle. The token then met a new
request steered in the cycle before the mark (the top's path assertion failed in ``mixed`` runs), since after the
reissue path's change the token leaves the schedule from its decision register. The early request was therefore
left out at the merge of the control change (commit a9aeedf).

``ctl_busy`` feeds the steering's hold and the reissue head's readiness, so it also gets a second register, at the
centre, and is two cycles staler than before. Section Write buffer and busy gives what that costs the early
throttle (review finding C6) and why the slice's threshold stays. ``ctl_drain_done``, ``ctl_epoch_ack`` and
``ctl_idle`` each feed only the gates in front of one group of registers (the link states and the drain grant, the
move's acknowledge register, the sequencer's state), so we take them straight from the station to keep the drain
short.

The worst drain is the second of two failures in one cycle (review finding C4). Its chain crosses a station five
times: ``ctl_link_up``, the first slice's ``ctl_drain_done``, the drain ready, its own ``ctl_drain_done`` and
``ctl_link_enable``. The drain port now passes to the next failing link in the cycle that the first link's
``ctl_drain_done`` arrives, and the done link's grant falls in that cycle. The crossbar merges the entries of every
port that is ready, so two grants must never be high together. A failing slice with nothing to drain walks its sets
without a ready and pulses ``ctl_drain_done`` while an older drain runs. Its grant was never high, so the older
drain keeps the port. With the handoff in the done cycle the first slice's last pair is taken at the pin in cycle
*L*, its ``ctl_drain_done`` is registered at *L* + 1 and reaches the centre at *L* + 2, the ready register is loaded
at *L* + 3 and reaches the pin through the station at *L* + 4, and the second slice's first pair is taken in cycle
*L* + 4. The trial copy of the ``reissue`` run at commit 7b6684f (section Drain time) shows these cycles.

We also looked at granting the next link from the centre's count of collected entries, before the first slice's
``ctl_drain_done``. The centre would need the number of lines that the walker will send, and it doesn't have it,
because completions retire lines in the slice before the centre sees them, and a completion can wait in the receive
buffer for as long as ``home_cpl_ready`` stays low. In the worst case, a last line in set 63, such a count would
gain one cycle over the done at most. The grant therefore stays on ``ctl_drain_done``.

================================================ ========== ========== ========== ========== ==========
Drain, in cycles at the pins, at commit          28e9b65    0d85e2c    1446a07    7b6684f    10ca376
================================================ ========== ========== ========== ========== ==========
full tracker (``full_drain``)                    79         83         82         79         79
worst single drain over the bench                82         84         84         85         80
second of two, three cycles apart (``reissue``)  142        147        145        143        143
second of two in one cycle (trial)               145                   148        146        146 to 147
full tracker at ``WAYS`` = 4 (trial)             143                   146        143
================================================ ========== ========== ========== ========== ==========

Commit 0d85e2c has the second registers without the early token and the handoff, and commit 1446a07 adds both.
Commit 7b6684f is the merged design, with the drain token leaving the schedule from its decision register (section
Reissue schedule), the drain interface behind its station and no early token. The third row is the bench's
``waited_drain_cycles``. The trials are copies of the ``reissue`` and ``full_drain`` runs, with the three cycles
between the two failures removed or ``WAYS`` set to 4, and at commit 7b6684f they are the scratch copies with
probes of section Drain time. The drain station adds its ready register to the handoff, one cycle, and its entry
register does not lengthen the drain, because ``linkN_active`` follows the done, which reaches the centre with the
last pair. The second of two failures in one cycle ends 67 cycles after the first, in 146 cycles, within the 150 of
the requirements. The worst single drain at commit 7b6684f is a token that waited six cycles behind reissued lines
(section Drain time). At commit 10ca376 the one-cycle trial is the set of section Drain time, ten phases with a
third link's lines being reissued, and the ``WAYS`` = 4 trial was not run again.

DRAIN_CYCLES must equal the drain time at the pins (review finding C5). The controller loads a link's count with 4
at the failure mark of a ``linkN_up`` failure, the fourth edge to see the pin low, and adds 3 when the drain done
arrives, for the enable register, the station and the slice's ``link_active``. A forced failure counts from the
core's forced-failure bit, as before. In the trial with probes at commit 7b6684f the ``full_drain`` run loaded
DRAIN_CYCLES with 79, the same as the pins, and the run's own check of the register passes in the bench.

The memory test start passes the station too, and done and fail come back one cycle later, together, since the slice
holds its fail bits until the next start. If the core sees the start in cycle *s*, the sequencer holds every request
and every reissue from cycle *s* + 1 and checks at cycle *s* + 9. The last request that passed the hold check is at
the station at edge *s* + 2 and decided at *s* + 5, its slice's ``ctl_idle`` falls at *s* + 6, and the station's
copy at *s* + 7, two cycles before the check. A reissued line keeps its queue place until the survivor accepts it.
The freed place and the survivor's ``ctl_idle`` both reach the sequencer two cycles after the survivor's decision
register, so the check never sees both the queue empty and the survivor idle while the line is in flight. The margin
for reissued lines is zero cycles, and it holds for any schedule length because both paths start at the survivor's
decision. The ``mbist`` run passes with a test on an idle unit, a refused test and a test with stuck bits.

Registers and memory test
-------------------------

The register map is in the interface specification, section Registers. The register file runs on ``axi_clk`` and
the forced-failure bits are kept in the core domain, so a reset of the register port alone leaves them in force.

The memory test sequencer starts when MBIST_CONTROL is written. From the next core cycle it holds every request and
schedules no reissue, and nine cycles after the core sees the write it starts the test only if every slice reports
idle and the queue and return buffer are empty (section Link control and memory test shows that this covers every
request in flight). Otherwise it sets ``refused``. While the test runs the top holds all requests. The sequencer
then pulses ``mbist_start`` to the four slices and starts the top's two engines, one for each queue bank. Every
engine runs March C- (ten operations a word). A slice tests its three 64-word SRAMs together in about 640 cycles,
and the queue banks take about 2,560 cycles, so a test takes about 2.6 us. The results of all 14 SRAMs are collected
into MBIST_STATUS.

Clocks, modes and resets
------------------------

========== ============ ================================================================================
Clock      Period       Notes
========== ============ ================================================================================
core_clk   1.0 ns       pin at the centre of the south edge
axi_clk    2.0 ns       pin on the west edge, synchronous and edge-aligned with ``core_clk`` at the pins
========== ============ ================================================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps for both clocks in both modes.

====== ============================================================================================
Mode   Conditions
====== ============================================================================================
func   ``test_mode`` and ``scan_en`` low, clocks as above
shift  ``test_mode`` and ``scan_en`` high, both clocks at 10 ns (100 MHz)
====== ============================================================================================

Crossings between the two clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``axi_clk`` are timed as synchronous clocks, with no exception between them, so each path
between them is a one-cycle path at 1 ns. Signals cross without synchronisers, but two rules apply because the
clocks differ by a factor of two.

A command from the register file (a FAIL_SET or FAIL_CLEAR write, a memory test start) is one ``axi_clk``
cycle long, which the core would see twice. The core acts on its rising edge only, so it acts once. The register
port takes at most one write every two ``axi_clk`` cycles, so two commands can't merge.

An event from the core (link marked failing, drain done, memory test done, bad opcode) lasts one ``core_clk`` cycle
and could fall between ``axi_clk`` edges. The core stretches it to two cycles, which contain one ``axi_clk`` edge,
and the register file sets the status bit. Two events of one kind that come so close together set the bit once,
which is all a status bit records. Counters and status are sampled directly.

Resets
~~~~~~

What a reset of each domain alone does at the ports is given in the interface specification, section Resets.
Inside, ``core_rst_n`` and ``axi_rst_n`` each feed one synchroniser in the top (``reset_sync``, a ``sync_cell`` of
two flip-flops with an asynchronous clear). Its output asserts as soon as the pin falls and releases two cycles of
its own clock after the pin rises. Every other flip-flop takes its reset as a synchronous one, inside its clocked
block.

======================= ======================================= ==================================================
Reset                   Source                                  Flip-flops
======================= ======================================= ==================================================
``core_reset_n``        ``u_core_reset``                        the centre block and the stations
``axi_reset_n``         ``u_axi_reset``                         the register file and the AXI4-Lite port
``slice_rst_n``         each station's register of              its partition (``core_rst_n`` at the partition)
                        ``core_reset_n``
``forced_rst_n``        ``core_reset_n`` or ``axi_reset_n``     the forced-failure bits, kept through a reset of
                                                                either domain alone
======================= ======================================= ==================================================

The station's register is the slice's reset copy, so the slices enter and leave reset one cycle after the top,
and ``linkN_active`` is low from the second edge after ``core_rst_n`` falls. Some ``axi_clk`` flip-flops of the
register file's read path also take ``core_reset_n``, so that a read returns zero while the core is in reset.

The reset's assertion is an open item (review finding D3). An earlier revision of this section described a second
synchroniser for each domain, without an asynchronous clear, for the partitions, for the top's flip-flops that
drive a partition input and for those that drive the other domain. It was never built. As built, ``core_reset_n``
asserts asynchronously and is used as a synchronous reset by the centre and the stations, so it can change at any
point of a cycle, also just before an edge. In the cycle in which it asserts, a flip-flop may take the reset at
that edge or only at the next, and one that samples the change close to the edge can go metastable. A station
register can therefore sample a centre flip-flop in the cycle in which the reset asserts and put on its partition
pin, for one cycle, a value that neither the old state nor the reset gives. The station's reset copy samples
``core_reset_n`` itself in that cycle. The same holds across the domains: the register file's ``axi_clk``
flip-flops that take ``core_reset_n``, and the core's forced-failure bits, which take the OR of both resets. A core
reset forgets the core's state anyway, so what can go wrong is confined to what must behave at the start of a
reset: ``home_req_ready``, ``linkN_active``, an AXI4-Lite read that is in flight when the core reset asserts, and
the forced-failure bits. Nothing checks this yet. The testbench changes the reset pins 0.2 of a cycle after an
edge, so no reset asserts close to an edge in the bench, and the sign-off command's crossing check was not run for
this change. A fix needs a change of the reset structure and is left for a later change.

The synchronisers stay in the reset path in ``test_mode``. The reset pins are held high during shift, so two
cycles after the shift clock starts every reset is released, and it stays released while the chains shift.

Clock tree
----------

============================================ ============= ======================================================
Quantity                                     Limit         Notes
============================================ ============= ======================================================
insertion delay, top pin to a partition pin  245 ps        balanced trunk from the centre of the south edge
insertion delay inside a partition           350 ps        from the partition's clock pin
insertion delay, top pin to any flop or SRAM 595 ps        245 + 350
skew inside a partition                      80 ps
skew across the hierarchy                    100 ps        all core and AXI flip-flops, measured from flat timing
============================================ ============= ======================================================

The ``core_clk`` trunk runs from the centre of the south edge to the four partition clock pins, at the middle of
each partition's south edge, and to the stations and the centre block. The top's own flip-flops are balanced to
the partitions' flip-flops, at about 595 ps. The ``axi_clk`` tree at the west end is given the same insertion
delay and balanced within 100 ps of the core flip-flops that it exchanges data with, because the two clocks are
timed as synchronous. A short separate tree would leave about 400 ps of skew on the crossings. The ring stop and
the link layers are built to the same latency.

In the partition the tree stage balances the SRAMs' clock pins with the flip-flops as well, since the skew
limit counts them: an SRAM clocked more than 62 ps ahead of the latest flip-flop at the tree stage gets one
buffer more ahead of its own clock buffer. Routing moved the tracker SRAM about 7 ps further ahead in run 17,
where without this step it ended 82.7 ps ahead of the latest flip-flop (runs/17, runs/18).

At the top two edits follow the tree builder. A sink more than 30 um from its leaf buffer moves to the nearest
leaf of the same tree, since the builder's clustering had hung flip-flops up to 288 um apart on one leaf net.
The tree's inner buffers in the band's upper strip move to 14 um below the partitions' lower edge: on
global-route wires the inner nets in that strip, crowded with the stations' cells and the wires to the
partitions' pins, took three to five times the delay of inner nets of the same length lower in the band, and
the leaf nets there, which global routing treats as signal nets on M2 to M4, detoured below the strip. On the
placed partition's views the two edits took the latest top flip-flop on global-route wires from 598.5 to
575.0 ps at SS, and the spread of the top's flip-flops from 107 to 85 ps (runs/18, estimates).

The top balances its flip-flops against the partitions' flip-flops and SRAMs at the latency that the
partition's timing view gives for them (flow/abstract.tcl writes it into the view). The view's own clock tree
paths are not used for this, since they also end at the clock gates: on run 18's first routed partition they gave
183.3 to 263.2 ps at SS, where the flip-flops and SRAMs came at 260.4 to 322.7 ps from an ideal clock edge at the
pin, and 284.2 to 345.5 ps behind the port's driving cell. The views of runs 13 to 17 were written without the
routed wires, which the extraction left out of the timer in that session, so they carried no wire delay at all,
and the top balanced its flip-flops about 70 ps ahead of the partitions' on top of the intended lead (runs/18).

The tree stage balances with placement parasitics, which put the wires of the top's clock well off their routed
values (runs 12 and 14). After the first global route the top's clock is therefore balanced again on global
route parasitics (``flow/top_clock_rebalance.tcl``): a clock gate's branch whose flip-flops come early is delayed
ahead of the gate to the mean of the ungated flip-flops, which also gives the gate's enable that much more time,
and a partition pin that comes early is delayed to the latest one. The top's tree as a whole is not moved
against the partitions there, since the routed wires moved the two apart in opposite directions. The branch to
the partitions' clock pins keeps a free track on each side of its wires, so that its neighbours add no
capacitance that global routing can't see.

The stations' registers that capture the partitions' outputs (479 a station) lose hold between the global route
stage and the routed wires: from the tree stage on the partitions' clock branch and the register tree part at the
port and drift apart, the partitions' pins earlier and the station leaves later, and the routed wires took about
30 ps more of those registers' hold than global route parasitics showed (runs 23 and 25). The global route stage's
hold repair therefore holds each register that a path from a partition's output reaches within 45 ps of hold
slack to 35 ps more margin, by that much more hold uncertainty on its clock pin for that repair only. The repair
may use the kit's hold buffers (HB1xp67 to HB4xp67, which the flow's weak-drive pattern bars elsewhere): at FF the
HB4 takes 34 to 48 ps where the BUFx2 chosen otherwise takes 13 to 19 ps. The uncertainty on a clock pin counts
against every check of the register, so the scan input of such a register, which a register of the same station
drives and the drift does not reach, is left out of that repair and held to the plain margin by a second repair
after it; with it in, the repair stopped gaining at -14.1 ps on such a scan input and went on inserting buffers
(runs/27). A step that clocked these registers earlier instead (``flow/top_station_clock.tcl``, run 26 at commit
40dbf5b) met their hold but moved it to the scan shift paths that they launch and made the register tree later
(runs/26); the flow no longer runs it.

Timing ECO
----------

Setup and hold are repaired with both corners loaded after the tree and again on global-route parasitics. What
the extracted wires of the routed database still miss is repaired by an ECO stage on that database
(``flow/eco.tcl`` and ``flow/eco_apply.tcl``, between detailed route and the final stage). It changes cells only
to another threshold flavour of the same function and drive. In the kit these share size, pins and blockages and
differ only in their implant layers, so every wire stays as routed and nothing is routed again.

- Clock tree, in the partition: the clock buffers on the way to a flop later than the 350 ps limit less 3 ps go
  to SLVT, each the nearest to the root whose every sink stays later than 307 ps, so that no sink becomes the
  earliest. The tree is timed again after each round.
- Setup: the resizer's threshold swap towards SLVT on the failing paths, to 2 ps of slack.
- Slew: the driver of a net over its slew limit goes to SLVT.
- Hold: a cell of a failing path goes one flavour slower (SLVT to LVT, LVT to RVT) where the setup slack through
  it stays at least 2 ps, to 3 ps of hold slack; then a second session does the same in shift mode, slowing only
  cells that had at least 40 ps of setup slack in function mode.

The extraction and the resizer both rewrite wires in their session (the resizer deletes the wires of every net it
touches, and a first version of the stage lost 153 nets that way, which the sign-off command's LVS found). The
deciding sessions therefore only write the list of swaps, and a third session applies it to the routed database
and stops if a cell moved, came, went or changed its size or pins, or if any net's wire changed.

A miss that needs a larger cell or a buffer goes back to the stages before detailed routing. An electrical ECO
with an incremental route on the routed partition was tried and stopped in the detailed router (runs/13).

Port budgets
------------

Port delays are set against the mean clock arrival at the registers, with a minimum of zero. The registers on
port paths are kept near the mean arrival so that the budget holds for each of them.

========================================== ============= ============= =====================
Ports                                      Input delay   Output delay  Clock
========================================== ============= ============= =====================
``home_*``                                 400 ps        400 ps        ``core_clk``
``linkN_*``                                450 ps        450 ps        ``core_clk``
``s_axi_*``, ``irq``                       1000 ps       1000 ps       ``axi_clk``
``test_mode``, ``scan_*``                  100 ps        100 ps        ``core_clk``, func
``scan_en``, ``scan_in``, ``scan_out``     5 ns          5 ns          either clock, shift
========================================== ============= ============= =====================

The test ports carry no traffic in function, so we give them the 450 ps of the partitions' own scan ports less the
wire across the band to the farthest partition.

The partition's budgets are derived from the top's floorplan. The ``link_`` pins face the top's own link pins
across the strip on the north edge, so they take the top's link budget. Every other signal pin faces a register of
the partition's station, in the 10 um strip of the band under the partition (section Boundary stations), except
``xbar_rsp``, the one interface without a station register. The decision goes straight to the home port's output
register and the reissue crossbar in the centre block, up to 280 um away along the band, so its budget keeps the
centre derivation.

=================================================== ============= ============= ================================
Partition ports                                     Input delay   Output delay  Derivation
=================================================== ============= ============= ================================
``link_*``                                          450 ps        450 ps        as the top's link ports
``xbar_req_*``                                      150 ps                      station register: clock to
                                                                                output 60, buffer and 20 um 50,
                                                                                margin 40
other signal inputs, ``core_rst_n``                 300 ps                      station register: clock to
                                                                                output 60, buffer and 20 um 50,
                                                                                margin 190
``xbar_rsp_*``                                                    400 ps        280 um to the centre 200, merge
                                                                                logic 75, setup 25, skew across
                                                                                the hierarchy 100, margin 0
other ``xbar_*``, ``ctl_*``, ``mbist_*`` outputs                  400 ps        buffer and 20 um 50, load or
                                                                                mask gates 80, setup 25,
                                                                                margin 245
``test_mode``, ``scan_*``                           450 ps        450 ps        func, as the link ports
``scan_en``, ``scan_in``, ``scan_out``              4,000 ps      4,000 ps      shift, 40% of the 10 ns period
=================================================== ============= ============= ================================

The budgets were derived for a centre register 280 um away, before every interface passed its station. They are
unchanged, and against the station registers they leave the margins above, 190 ps on the inputs and 245 ps on the
outputs. The 30 ps setup uncertainty is in the partition's own constraints, so the partition's paths to and from
its pins take it and the budgets need not hold it again. The skew between the partition's flip-flops and the
register at the other end does come out of the budget. The station registers' margins hold the full 100 ps of
section Clock tree, except the request path's 40 ps, which holds only a station register clocked within 40 ps of
the mean, as the first paragraph of this section asks of every register on a port path. For ``xbar_rsp`` the 100 ps
that the derivation before the stations gave as margin is all skew, so its path has no margin of its own (review
finding D9). The load or mask gates are the one or two gates in front of a station register (a valid masked with
the ready copy, or a held register's load and clear), at the stage delays of section Decision cycle budget. The
request path's 150 ps leaves its 40 ps as before, since its station register was already under the partition. The
top has not been placed with every interface behind its station yet, so these margins are derived and not measured.

The inputs of both levels are driven by ``BUFx4_ASAP7_75t_L``. The partition's outputs are loaded with 4 fF (a
buffer input and 20 um of wire), and its link outputs with 10 fF, as the top's outputs. The outputs include
``xbar_rsp``, so the 400 ps also bounds the decision path to the home port register (section Steering and the answer
pipeline). All of these budgets are checked again in the top's placed timing.

The centre registers that feed the memory test start, the ready of each drain port and the writeback fetch and free
indices hold one copy for each partition, so that each copy can be placed near its own station, and the slice's core
reset copy is now the station's own register. The copies are kept through synthesis, which would otherwise merge
them. Run 18 had one register for all four (or one shared with the centre's own logic), placed in the centre, and
the paths from it into ``u_slice0`` missed setup by up to 176 ps at SS on the routed top (runs/19).

Before the stations, the 400 ps after a partition's outputs left room for merge logic and a register, not for a
count. The reissue queue's place and line counts were therefore made to lag the drain take by one cycle, with the
entries in the crossbar's collect stage added wherever a count is read, and the testbench's figures did not change
(runs/19). That select still missed on run 19's routed top, where the drain valid from ``u_slice0`` reached the
centre at 775 ps and the ready registers 206 ps late at SS, because the ready of the next cycle waited for the
number of entries taken in this one. Since run 20 the crossbar counts a cycle in which a drain port is ready as a
take of two entries, whatever the partition sends, so the ready starts from registers only, and the testbench's
figures did not change then either (runs/20). With the stations the drain outputs go only to the station register,
the counts take a pair from the collect register on, two cycles after the take at the pin, and the queue gives the
room for none to three readies in flight (section Drain entries).

Floorplan
---------

Partition
~~~~~~~~~

The partition is 2:1, wide along the north edge, at 54% utilization of its core by cells and SRAMs. At two ways
the synthesis gives 3,448 um2 of cells (0.138 um2 a cell), replacing the 6,124 flip-flops by scan flip-flops adds
446 um2, and the three SRAMs take 3 x 33.25 x 46.8 = 4,668 um2, 8,562 um2 in all. At 54% that is 15,860 um2,
which at 2:1 gives a core of 178.09 x 89.10 um once the width is snapped to the site and the height to pairs of
rows. With a 1.08 um margin on every side the partition is 180.25 x 91.26 um.

Each SRAM has its 521 signal pins on one 46.8 um edge, so no two pin edges may face each other across a narrow
gap. The SRAMs stand upright at mid-height, with a 2 um halo.

================== =============================== ============= =========================
SRAM               Place                           Orientation   Pin edge faces
================== =============================== ============= =========================
writeback bank 0   against the west edge           MY            east
tracker            east of centre                  R0            west
writeback bank 1   against the east edge           R0            west
================== =============================== ============= =========================

The eastern channel, faced by one pin edge, is kept at 25.0 um, and the western one, faced by two, takes the rest,
53.3 um (178.09 - 3 x 33.25 - 25.0). The tracker's compare and bypass logic sits in the western channel beside its
pins. At least 18.5 um of rows remain above and below the SRAMs. That is a little under the
(89.10 - 46.8) / 2 - 2 = 19.2 um of a centred SRAM, because an SRAM's origin must sit where the rows and the M4
tracks meet, every 2.16 um. The ``link_`` pins (359) are spread along the north edge. The ``xbar_``, ``ctl_``,
``mbist_``, test and reset pins (938) are along the south edge. On every other M5 track they take about 90 um of
its 178 um. ``core_clk`` is at the middle of the south edge.

Placed at SS with its scan flip-flops and clock gates, the partition has 25,874 cells. Its worst setup slack is
-6.5 ps and its total negative slack -27.9 ps, estimates before the clock tree. The failing paths start at the
walker's set register and pass the completion retire, which compares a completion's set with the walker's, on
their way to the credit, free-list and transmit counters.

Top
~~~

The die follows from the partition's width. The four partitions stand in a row against the north edge with
channels of at most 12 um between them (4 x 180.25 + 3 x 12 = 757), at x = 0, 192.25, 384.5 and 576.75 um. A strip
of about 5 um above them holds the link port buffers, and the band along the south edge was planned at 60 um,
for a die of about 757 x 156 um (60 + 91.26 + 5). The queue SRAMs block M1 to M4, and with a 59.4 um band the
wires that pass above them overflowed at the first global route, so the band became 83.16 um where they stand
(die 759.56 x 179.82 um). The top's first detailed route on that floorplan stalled (runs/10), and the band is now
111.24 um with the SRAMs moved out of the centre, for a die of 759.56 x 207.90 um (the top's floorplan stage, log
line FLW-0051).

The band holds a station under each partition, the centre block (home port, steering, controller, snoop router,
reissue queue) under the middle channel at x = 378.5 um, and the register, memory test and test logic at the west
end. Each station is held by a placement group in a 10 um strip of the band under its partition (with 20 um
strips the detailed placer could not legalise a repair buffer that fell over a partition's edge, DPL-0036). A region alone
holds nothing, since the placers keep a region's cells only through a group of it, and in run 21 half of
u_station0's cells lay outside its strip, up to 202 um away. Groups made run 21's placed top worse (-142.5 against
-60.9 ps at SS, runs/21), when the stations also held centre logic. Now they hold only their registers, and the
placed top of run 22 met function-mode setup at SS within 1 ps with them. The band's height is set by the horizontal wires beside the centre
block. The plan counted the new-request trunk and the reissue trunk (304 bits each) and about 400 narrower wires
for drain entries, completions, snoops and control, about 1,000 in all. The placed top had 1,404 nets across a
vertical cut of the band at x = 280 um and 1,864 at x = 380 um, mostly nets inside the centre block, which spreads
over about 200 um. The band is sized for 1,900 wires at 60% of the M4 and M6 tracks (20.8 and 15.6 a micron, less a
quarter of M4 for local wiring and the 14% of M6 under straps), 109.1 um.

The stations change the fetch data's wiring (review finding D13). Before them the fetched data ran on one trunk
from station to station. Now each station registers its slice's 256 data bits and sends them to the centre, where
an AND-OR select of the four loads the trunk register, and the trunk runs from the centre to the stations. A cut of
the band beside the centre block therefore crosses the data of the two stations on that side, up to 512 wires that
the count above does not have, and 1,864 and 512 make 2,376 against the 1,900 that the band is sized for. The top
with the stations was globally routed in run 23 with no overflow at this band height, so the height was kept; the
cut count itself was not measured again.

The two queue SRAMs (42 um tall, blocking M1 to M4) first stood against the south edge on either side of the home
pins, where the centre block's own wiring needs those layers. Both now stand at the east end of the band (R0, pins
facing west, 12 um apart), and their wires to the reissue queue run along the band.

====== =================================================================== =================================
Edge   Pins                                                                Place
====== =================================================================== =================================
north  ``linkN_*`` (359 a link)                                            above partition N
south  ``home_*``, ``core_clk``, ``core_rst_n`` (365)                      about 35 um at x = 378.5 um,
                                                                           ``core_clk`` in the middle
west   ``s_axi_*``, ``irq``, ``axi_clk``, ``axi_rst_n`` (109), test (42)   within the band
====== =================================================================== =================================

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 0dfa10d. From that netlist, at 54% utilization, the outline is:

============ ================================================== ==================== ============
Level        Derivation                                         Die                  Area
============ ================================================== ==================== ============
link_slice   cells, scan and SRAMs (3,451 + 446 + 4,668 um2)    180.25 x 91.26 um    16,450 um2
             over 0.54 give a 178.09 x 89.10 um core at 2:1,
             with a 1.08 um margin
fagnano      four partitions and three 11.99 um channels        759.56 x 207.90 um   157,913 um2
             across, partition, strip and 111.24 um band down
============ ================================================== ==================== ============

The partition's synthesis gives 24,972 cells (3,451 um2) and the top's own logic 24,546 cells (4,498 um2), both at
the slow corner with LVT cells only. The top's outline was 759.56 x 179.82 um (136,585 um2) at the freeze and grew
with the band after the first detailed route of the top (section Top).

Power grid
----------

The requirements set static IR drop at most 3% per rail at 1.25 times the failover workload's power (three links
streaming writebacks at full rate while the fourth slice drains and reissues). Static drop scales with current, so
at the workload's power the limit is 3 / 1.25 = 2.4%. The drops of the two levels add, so we share it as 1.6%
for the top (bumps to the partition pins and the band's cells) and 0.8% inside a partition. IR analysis uses
2.5 mW for each active ``fakeram7_64x256`` and 1.8 mW for each ``fakeram_256x64``, so its results are estimates.

Bumps stand on a 50 um grid centred on the die, with VDD and VSS alternating in both directions. For the die of
759.56 x 207.90 um (section Top) that is 15 columns and 4 rows, 60 bumps. In the top's IR analysis they are the
feed points on M9: the flow writes them from the grid it built, and the sign-off configuration takes them from
there (make top-sources; make top-sources-check compares the two).

====== ============ =========================================== ========= ================ ==================
Layer  Direction    Where                                       Width     Pitch, each net  Joins
====== ============ =========================================== ========= ================ ==================
M9     vertical     whole die, a pair under each bump column    1.9 um    12.5 um          bumps to M8
M8     horizontal   whole die                                   1.9 um    6 um             M9 to M7
M7     vertical     whole die                                   0.544 um  5.4 um           M8 to M6
M6     horizontal   partitions (their supply pins) and band     0.288 um  5.4 um           M7 to M5
M5     vertical     partitions and band                         0.12 um   5.4 um           rails and SRAM M4
                                                                                           pins to M6
M1, M2 horizontal   every row                                   0.018 um  0.54 um          cells
====== ============ =========================================== ========= ================ ==================

The first grid of the top had M9 only under the bump columns (1.6 um at 50 um), M8 at 1.6 um and 25 um and M7
at 10.8 um. On the routed top of run 14 it dropped 3.13% on VDD at a partition and 4.51% on VSS at a queue SRAM
at the workload's power in the sign-off IR check, against 1.6%: M8 and M9 at those pitches spread each bump's
current too thinly, and the partitions' current, which enters the grid at their M6 pins, ran up to 5.4 um along
M6 to the nearest M7 strap. M8 and M9 carry no signal, so they became dense, at 1.9 um just under the kit's
2 um width limit, and M7 went to 5.4 um (it was 5.6% used by the top's signals after global route). The
project's IR check on run 14's databases with such a grid gave 1.01% on VDD and 1.32% on VSS (2.0 um straps;
runs/16). The first grid passed the top's DRC in its first whole sign-off run (runs/15); the new M7 to M9 straps
have not been through a DRC run yet. The M5 straps are needed because the rails, the SRAMs' M4 supply pins and
M6 all run horizontally.

A rough check of the partition, for an assumed 15 mW (7.5 mW in the SRAMs and as much again in the logic, an
estimate until the first power run) at the typical corner's 0.7 V, gives 1.35 uA/um2 over the 15,870 um2 core. A
rail pair fed by M5 straps every 5.4 um drops about 0.09 mV, the single-cut via stack from M2 to M5 about 0.27 mV,
and an M5 strap between M6 straps 5.4 um apart about 0.09 mV. That is about 0.45 mV (0.06%) against the partition's
5.6 mV (0.8%), so the pitch can open up if M5 or M6 tracks run short. The straps take about 7% of the M5 tracks and
14% of the M6 tracks. The top's share is left to the IR run of the top.

SLVT cells are kept to at most 35% of the cells at each level. Synthesis maps to LVT, and timing repair may swap
to SLVT. A script of the project counts them on the final netlist.

Test
----

Full scan uses 20 chains, and no chain crosses between ``core_clk`` and ``axi_clk``.

================ ======== =========== ======================== =====================================
Level            Chains   Clock       Top ports                Length (flip-flops)
================ ======== =========== ======================== =====================================
``u_sliceN``     4        core_clk    ``scan_in[4N+3:4N]``     1,532, 1,533, 1,533, 1,533
top              3        core_clk    ``scan_in[18:16]``       2,393, 2,393, 2,394
top              1        axi_clk     ``scan_in[19]``          92
================ ======== =========== ======================== =====================================

Each partition stitches its four chains between its ``scan_in`` and ``scan_out`` ports. The lengths are those
that the placement stages stitched, the partition's at commit c497cbb (run 22) and the top's in run 23. The top's
chains grew from about 1,560 to 2,394 with the stations' 2,613 flip-flops (review finding D13). A
load then takes about 2,400 shift cycles, 24 us at 100 MHz, set by the top's chains. Clock gates use the kit's ICG
cell (``ICGx1_ASAP7_75t_L`` and larger) with the test enable (``SE``) tied to ``scan_en``. Memory test is described
in section Registers and memory test, and is run on the final netlist as well as the RTL.

Protocol models
---------------

Two Murphi models check the protocol before its RTL, and ``make model`` runs them outside CI.

- The protocol model covers the messages between the home agent, the top, the slices and the link layers:
  requests with the resend rule, the bucket table with failure and move holds, drain, reissue queue, return buffer,
  release, recovery, degrade and snoops. It is sized at the smallest case where requests collide, two lines in two
  buckets on three links, so that a second failure still leaves a survivor.
- The tracker model follows one slice's pipeline cycle by cycle with all its tables: the tracker rows, the write
  buffer, the decision register bypass, the held-line filter, busy, the walker and snoop queries, with only the
  stalls and bypasses given here.

They check that a line is outstanding in one place at most, that no accepted request is lost, that a bucket is
held while its lines are away, that a later request to a line is not performed ahead of an earlier one, that a
miss is answered only when the unit holds no copy of the line, and that every request completes. A separate
document describes the models, the decisions their writing needed, what they leave out and their results. Each
counterexample becomes a testbench case.

Limits
------

- The requirements accept 2 to 8 tracker ways, but the design accepts 2 to 4, and the specification takes two
  (section Tracker ways). A full tracker holds 64 x ``WAYS`` lines, which the walker sends in 32 x ``WAYS``
  cycles. The rest of a drain is 15 fixed cycles, measured in section Drain time, and a token wait of at most one
  cycle (section Reissue schedule), so a full tracker drains in 80 cycles at two ways, 112 at three, 144 at four
  and 176 at five, against the limit of 150 (review finding D7). The figures for three to five ways are derived
  and not measured. A trial of the testbench with ``WAYS`` set to 4 drained a full tracker in 143 cycles at commit
  7b6684f, where its ``third_failure`` run also had a single drain of 148 cycles from a token that waited five
  cycles, which the token can no longer do. The SRAM row and the link tag's two way bits hold four ways. The queue
  holds two full slices only up to four ways, and at four ways a drain behind another failed link's 256 queued
  lines fills it to the last place. Near a full queue the drain ready can drop for up to three cycles at a time
  (section Drain entries), so that case can take longer than 144 cycles. It was not measured.
- At three or four ways a third failure while the queue holds the lines of two failed links waits for room, and
  its drain can exceed 150 cycles. A trial of the ``third_failure`` run with ``WAYS`` set to 4 measured 936 cycles
  at commit 7b6684f. At two ways the queue always has room.
- Two failures seen less than a drain apart drain one after the other, because the queue takes two entries a
  cycle. At two ways the second drain ends 67 cycles after the first. At commit 8f8d80b the ``reissue`` run
  measures 143 cycles for two failures three cycles apart. Two full trackers failing in the same cycle while a
  third link's lines are reissued drain the second in at most 147 cycles in the trial of section Drain time at
  commit 10ca376, where the first token waits at most one cycle. At commit 6a1fcdf the same trial gave 153, with
  the token seven cycles behind reissued writebacks. A third failure in that
  window, or two failures at three or four ways, exceeds 150 cycles.
- With two links failed each survivor takes half the stream, which needs every tracker port cycle at one request
  a cycle, so snoop queries wait until busy holds requests (section Port use). With three links failed the one
  survivor takes the whole stream and accepts at most one request every two cycles.
- Completions are matched by set and way, not by the whole line (section Tracker).
- With no live link, lines stay queued and all requests are held.
- A failure during a memory test drains only after the test ends (section Drain time), so its drain time is the
  rest of the test plus the usual latency. The test is run with the unit idle, so nothing is lost.
