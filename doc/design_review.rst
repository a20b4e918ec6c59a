Design review
=============

The architecture plan was reviewed against the requirements before design work began, by working concrete cases
through it. Rows R1 to R17 are its findings, each fixed in the plan and carried into the specification. Rows S1 to
S6 are further cases worked through the interface specification, which settles each of them. Rows B1 to B4 are
faults found later by the bench and the protocol model, and fixed in the design or settled in the interface
specification.

The testbench runs are named by their ``+test`` argument: ``workload``, ``full_drain``, ``third_failure``,
``directed``, ``degrade``, ``reissue``, ``reissue_rows``, ``resets``, ``mbist``, and ``mixed`` with seeds 2, 3 and 4.
``reissue_rows`` fails each link once towards each other link as the only survivor (the other two degraded), with
lines in all twelve of the failed link's table rows, so every row is reissued to each link but its home. In every run
the reference model checks the answer latency, the link that each line goes out on and the order of the requests
to each line. ``make model`` runs the protocol model and the tracker model.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The write buffer fills at a decision, busy reaches the top's hold check some cycles later, and the requests
       already steered to the slice are accepted with no free entry, so their rows are lost and a second request
       to the same line is accepted.
     - serious
     - The slice holds an allocating request itself when no entry is free, counting rows already decided. Busy is
       raised at six free entries as an early throttle (specification, section Write buffer and busy).
     - ``directed`` (burst to one slice longer than the write buffer), make model (tracker model)
   * - R2
     - Completions read the home tag and writeback index from the tracker SRAM, so a line costs three port cycles
       and a slice at 40% of the stream runs out of port cycles and starves snoops.
     - serious
     - Valid bit, home tag and writeback index of every line are kept in flip-flops, so a line costs two port
       cycles. A snoop query that waits 16 cycles raises busy.
     - ``degrade`` (one failed and one degraded link at one request a cycle with snoops, which reports the
       accepted rate and the snoop wait)
   * - R3
     - A writeback held for a full set is overtaken by a read of the same line, handed over two cycles later, that
       finds a way freed in between or a bucket released in between, so the read sees stale data at the peer.
     - serious
     - A request to a line held in the last eight cycles is held too, in the top and in the slice (interface
       specification, section Answers).
     - ``directed`` (across a freed way and across a released bucket), make model (tracker model)
   * - R4
     - A snoop query reads the tracker SRAM before a buffered row is written, and answers hit for a completed line
       or miss for an outstanding one.
     - serious
     - Lookups, queries and the walker all read through the write buffer and decision register bypass.
     - ``directed`` (snoop to a line allocated in the cycles before), make model (tracker model)
   * - R5
     - The last queued line of a failed link is reissued and held by the survivor after the queue shows no line
       of that link, the bucket is released, and a later read of the line is accepted ahead of it.
     - serious
     - Buckets are released only when no line of the failed link is queued, in the return buffer or on its way to
       a survivor.
     - ``reissue`` (survivor's writeback buffer full during reissue), make model (protocol model)
   * - R6
     - A second link fails while the first link's lines are reissued to it, a line sent after the drain token is
       lost behind the walker, and held reissued lines find no queue write slot during the drain.
     - serious
     - A failing link gets nothing steered, reissued or released towards it. The slice holds everything behind
       its token. An eight-entry return buffer takes held lines, and the walker pauses when the queue has no room.
     - ``reissue`` (second failure during a reissue, with the survivors out of credits), make model (protocol
       model)
   * - R7
     - A third failure before the first two links' lines leave the queue needs 768 places in a 512-entry queue,
       so its drain can't end within 150 cycles.
     - serious
     - The walker waits for room. The 150-cycle drain holds with at most one other failed link's lines queued,
       and the specification lists the third failure in section Limits. At the two ways now taken the queue holds
       four full trackers, so the third drain no longer waits.
     - ``third_failure``, which reports the third drain under a figure of its own
       (``third_failure_drain_cycles``), apart from ``drain_cycles``
   * - R8
     - A link fails during a degrade that moves its buckets, so its epoch never completes and both the move and the
       failover stall, or a move points a bucket at a dead slice.
     - serious
     - A failure overrides a move that involves the failed link. Moves out of it join its failover, and moves
       into it go to the alternate.
     - ``degrade`` (failure during a move, in both directions), make model (protocol model)
   * - R9
     - The failed slice frees a writeback entry only on a completion that never comes, so after recovery every
       writeback to it is held, or a recovery during reissue overwrites queued data.
     - serious
     - The failed slice frees an entry when a survivor accepts the reissued line, and the walker clears valid
       bits. Recovery waits until no line of the link is queued or in flight.
     - ``reissue`` (failure, reissue and recovery, then writebacks to the recovered links)
   * - R10
     - A core reset alone in mid-traffic lets the link layer keep sending on its credits, and after the reset old
       credits still arrive while the counter reloads its initial credits, so the count overflows.
     - serious
     - ``linkN_active`` for each link. The link layer stops and clears its credits while it is low, each side
       grants its buffer depth after it rises, and the transmit counter starts at zero.
     - ``resets`` (core reset alone in mid-traffic, transfer in the first cycle after it)
   * - R11
     - Counted from the home agent's launch edge the answer took nine cycles, at the limit, and the hash and table
       read can't move into the input port's cycle (about 655 ps against 478 ps).
     - serious
     - The station's answer register is removed. The decision register drives the path to the home port
       register, which gives eight cycles from launch to sampling.
     - Answer latency check in every run, which ``directed`` shows to reject a one-cycle-late copy of the
       answers, and placed timing of the decision to home port path
   * - R12
     - Writeback SRAMs at the quarter points face the tracker SRAM across 9.25 um gaps with 1,024 pins to escape,
       about 95% of the tracks left after the straps.
     - serious
     - Writeback SRAMs stand against the west and east edges facing inward, and the tracker east of centre
       facing west, which leaves channels of 53.3 and 25.0 um at two ways.
     - Global route of the partition with no overflow, with its congestion map kept in the run record
   * - R13
     - The ``axi_clk`` tree had no latency target, about 150 ps against 545 ps for the core flip-flops, so the
       crossings saw about 400 ps of skew and needed heavy hold repair at FF.
     - serious
     - ``axi_clk`` gets the core's insertion delay and is balanced within 100 ps of the core flip-flops it
       exchanges data with.
     - Skew script over the register to core pairs after clock tree synthesis, hold buffer count in the run
       record
   * - R14
     - Three 304-bit trunks in the top band need about 58 um of M6 alone, more than the 55 um band.
     - minor
     - Reissue data runs station to station on one shared trunk. The band height comes from a track count on M4
       and M6, with the queue SRAMs clear of the trunks.
     - Global route of the top with no overflow
   * - R15
     - The rows beside the partition's SRAMs were given as at least 19 um, but with the 2 um halo they are 17.1 um.
     - minor
     - Corrected. The row heights are derived from the floorplan, at least 18.5 um at two ways.
     - Floorplan check of the row heights beside the SRAMs
   * - R16
     - The partition grid named only M6 straps, but the M1 and M2 rails, the SRAMs' M4 supply pins and M6 all run
       horizontally, so nothing joins them.
     - minor
     - Vertical M5 straps join the rails and the SRAM pins to the M6 straps.
     - Sign-off grid and IR checks of the partition
   * - R17
     - The requirements accept 2 to 8 ways, but above four ways a full tracker can't drain in 150 cycles through
       two single-port queue SRAMs.
     - minor
     - None in the design. ``WAYS`` is limited to 2 to 4, the specification takes two, and the conflict with the
       requirements is listed.
     - Specification, sections Tracker ways and Limits
   * - S1
     - Two requests to one line keep each other held for ever through the held-line filter, each resent inside
       the other's eight-cycle window.
     - serious
     - Settled by the home agent's resend rule (interface specification, section Resending held requests). The
       home agent resends oldest first, after all answers for the line, and at least nine cycles after its last
       launch to that line, so a resent request is outside every window.
     - ``directed`` (writeback held for a full set and a read of the same line four cycles later), the home
       agent model's resends in every run, make model (protocol model)
   * - S2
     - A hold, or a failure and its drain token, falls between the two flits of a writeback.
     - serious
     - Settled in the interface specification, section Requests, and the link slice partition specification,
       section Timing at the ports. The first flit gets the one decision, the second follows in the next cycle,
       and no token or reissued flit comes between them.
     - ``workload`` (one flit a cycle, all writebacks, while link 3 fails), make model (tracker model)
   * - S3
     - A snoop waiting in a failing slice reads the tracker after the walker has removed its line and is answered
       miss.
     - serious
     - Settled in the interface specification, section Snoops. Queries waiting when the drain token arrives, and
       any later ones, are answered retry, and an epoch acknowledgement waits for queries taken before its token.
     - ``directed`` (snoops on a link during its forced failure), ``degrade``, ``mixed``, make model (tracker
       model)
   * - S4
     - After a second failure a bucket is released by the first failover while a writeback of that bucket, caught
       in the second drain, is still queued.
     - serious
     - Settled in the interface specification, section Failover. Every bucket keeps a failure hold for each failed
       link (TABLE_ENTRY bits 5:2) and is released only when all are clear.
     - ``reissue`` (second failure during a reissue), make model (protocol model)
   * - S5
     - After a recovery the link credits start from stale counts on one side or the other.
     - serious
     - Settled in the interface specification, section Credits. ``linkN_active`` is low from the end of the drain
       until recovery, both sides clear their counts and grant again after it rises, and there is no
       initial-credit register.
     - ``full_drain``, ``reissue`` and ``resets`` (recoveries and core resets, each followed by traffic)
   * - S6
     - A third failure fills the queue while reissued lines are in flight, the return buffer fills with held
       lines that have no place in the queue, and reissue stops for good.
     - serious
     - Settled by the interface specification's rule that a third failure waits for room in the queue. Each
       reissued line keeps its queue place reserved until a survivor accepts it (specification, section Reissue
       queue).
     - ``reissue`` (held reissued lines go back to the queue during a second drain), make model (protocol
       model). At two ways the queue can't fill, so ``third_failure`` no longer reaches this case.
   * - B1
     - With the buckets of a failing link rewritten only at the end of its drain, a third link fails while the
       queue holds two failed links' lines. Queued lines whose bucket names the failing link stay at the queue
       head, the third drain never gets room, and failover stops.
     - serious
     - A failing link's table rows are rewritten to their alternates in the cycle it is marked failing, still
       held by its failure hold (specification, section Sequence).
     - ``third_failure``, which found it at four ways. A trial run of it at four ways passes with the fix. At two
       ways the queue has room for the third drain, so the run no longer reaches the case.
   * - B2
     - A move starts in the cycle in which another link is marked failing, as when one link degrades one cycle
       before another fails. The move waits for an epoch acknowledge from the failing link, which gets no epoch
       token, so the move never finishes and its buckets stay held.
     - serious
     - The move's epoch token and its wait for acknowledges cover only the links that stay live (specification,
       section Recovery, degrade and moves).
     - ``degrade``, which has a degrade one cycle and 48 cycles before a failure. A trial case of the first
       failed without the fix and passed with it.
   * - B3
     - A bucket that still has a failure hold starts a move. A queued line reissued to the bucket's link after
       the epoch token is missing from that slice's snapshot, so the move ends while the line is outstanding
       and, after release, the line can be accepted on a second link.
     - serious
     - A bucket with a failure hold doesn't move until the hold is released (interface specification, section
       Bucket table).
     - make model (protocol model), which found it; ``degrade`` and ``reissue`` pass with the rule.
   * - B4
     - A move into a link that fails is cancelled after it has started, although its buckets have been held
       since it started and could go straight to the new alternate.
     - minor
     - A started move ends at the new alternate; only a move not yet started when the link is marked failing is
       dropped and redone later (interface specification, section Bucket table).
     - ``degrade`` (degrade 48 cycles and one cycle before a failure).

Boundary stations
-----------------

The change that puts a station register on every signal between the centre block and a slice was reviewed twice.
Rows C1 to C7 are the findings of the plan's review before the change. Rows D1 to D14 are the findings of an
independent review of the specification at commit 7b6684f, in that review's order, with its list of vague
statements as D14. The cases that the review found sound are not listed. The bench is ``signoff run
signoff/fagnano.toml --only design,bench``, and a trial is a run of a scratch copy of the testbench with probes,
which is not part of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - With ``xbar_rsp`` registered in the station, the answer would be sampled at edge 8, and a writeback's
       held-line filter entry would expire before a read of the same line overtakes it.
     - serious
     - The answer stays at edge 7. ``xbar_rsp`` goes from the slice's decision register straight to the home port
       and the crossbar, the one interface without a station register (specification, section Boundary
       stations).
     - The bench's latency check on every answer, and the held-line cases of ``directed``
   * - C2
     - A snoop that the station takes just after a fast failure and recovery gets a reply on the re-enabled link.
     - serious
     - The stations drop snoops and replies while their enable copy is low, and the router's lost check runs from
       the grant to the reply's load (specification, section Snoops, queries and replies).
     - The fast-recovery sweeps of ``directed`` and ``full_drain`` (snoops 1 to 18 cycles before the fall, in
       three forms), which fail on a slice that keeps its replies across the disable
   * - C3
     - Paths that a station register doesn't cut: the queue head's loop, the fetch valid into slice 0's clock
       gate, and slice outputs that feed centre logic.
     - serious
     - The head is issued from the schedule's decision register, the fetch is registered in the partition, and
       ``link_up``, ``degraded`` and ``busy`` are registered again at the centre.
     - Every bench run, and run 23's top: none of these paths is among the twelve worst ``core_clk`` endpoints
       after global route, which are drain entry collects in the reissue crossbar and one partition scan input.
   * - C4
     - The drain bound with two failures in one cycle.
     - serious
     - Drain tokens leave the schedule at stage 1, and the drain port passes to the next link in the cycle that
       the drain done arrives.
     - ``reissue`` (waited drain 143 at commit 7b6684f) and a trial of both failures in one cycle (146 at commit
       7b6684f). Since D2, the trial of the specification, section Drain time (at most 147 at commit 10ca376).
   * - C5
     - The slice's reset copy and the timings of the ports that moved.
     - minor
     - The station register is the slice's reset copy, and the interface specification gives the timing of
       ``linkN_active``.
     - ``resets``
   * - C6
     - Busy reaches the top's hold check two cycles later, so seven requests can be in flight against six free
       entries.
     - minor
     - The slice's threshold is unchanged, since the partition keeps its design this round, and the slice's own
       hold takes the seventh request (specification, section Write buffer and busy).
     - The R1 burst of ``directed``
   * - C7
     - Skid buffers on every ready/valid interface would exceed the cell ceiling.
     - minor
     - No skid buffers. A ready is granted from the centre's room with every transfer in flight reserved.
     - The top's synthesis: 31,351 cells at commit 43367ca's RTL against the 32,000 ceiling (25,632 before the
       change, at eb0afa0).
   * - D1
     - The early drain token, asked from the station's copy of ``link_up`` one cycle before the failure mark, can
       meet a new request at the failing slice's station, and parts of the specification still described it.
     - serious
     - The early request was left out at the merge a9aeedf, after the path assertion failed in ``mixed`` runs.
       The token is asked at the failure mark, and the specification says so (sections Reissue schedule and Link
       control and memory test).
     - The path assertion ``a_path`` in every bench run
   * - D2
     - A drain token waits up to seven cycles behind reissued flits and epoch tokens already decided for its
       station. Two links with full trackers that fail in one cycle while a third link's lines are reissued then
       end the second drain after 150 cycles.
     - serious
     - A reissued line or epoch token for a slice that is no longer live is dropped at its station, the line goes
       back to the queue as held, and the tokens of links that fail together are decided together, so a token
       waits at most one cycle (commit 10ca376). Letting the token pass the uses already decided (commit d59453c)
       did not help while the station was busy in every cycle.
     - The trial of the specification, section Drain time: 153 cycles at commits 6a1fcdf and d59453c, at most 147
       at commit 10ca376. A trial of a degrade before a failure, which drops an epoch token in 7 of 15 rounds. The
       assertions ``a_path`` and ``a_drain_not_live`` in every bench run. The worst-drain rounds of ``reissue``
       and ``reissue_rows`` (at most 147 cycles at commit b61a5f5; 150 to 153 on the RTL of commit 6a1fcdf) and
       the dropped epoch token of ``degrade``. The protocol models, unchanged, pass at commit 43367ca.
   * - D3
     - The specification described two synchronisers for each reset, and the RTL has one. The core reset asserts
       asynchronously and is a synchronous reset of the centre and the stations, so a station register can sample
       a centre flip-flop in the cycle in which the reset asserts.
     - serious
     - None in this change. The specification, section Resets, describes the reset as built and keeps the
       assertion as an open item.
     - Not yet covered. The bench changes the reset pins away from clock edges, and the crossing check was not
       run.
   * - D4
     - Nothing said what the slice does with a reply it holds and with the snoops in its receive buffer while
       ``ctl_link_enable`` is low and after it rises.
     - serious
     - Read from the slice's RTL and given in the link slice partition specification, section Timing at the
       ports. Both are dropped at the end of the first low cycle, and nothing is taken while the enable is low.
       No hazard found. The rule that this puts on the top is kept by the three checks of the specification,
       section Snoops, queries and replies.
     - The fast-recovery sweeps of row C2
   * - D5
     - The interface held a second request to a line until the first's completion had been returned, but the
       slice retires the line when the link's completion arrives, and across a failover the completions of one
       line can be returned out of order.
     - serious
     - The rule is given as the design keeps it (interface specification, section Answers): requests to one line
       are performed in order on the links, and the completions of one line from two links can be returned in
       either order.
     - The reference model's order check on the links in every bench run
   * - D6
     - Edge cases of the early drain token.
     - not rated
     - None needed, since the early request was removed (row D1).
     - ``a_path`` in every bench run
   * - D7
     - Limits gave 11 fixed cycles and a token wait of seven for the drain, so the legal ways were not derived from
       the measured latency.
     - minor
     - Limits derive the ways from the 15 fixed cycles of section Drain time and the one-cycle wait since D2: 144
       cycles for a full tracker at four ways, derived, so the range stays 2 to 4.
     - ``full_drain`` at two ways (79 at commit 8f8d80b), and the ``WAYS`` = 4 trial at commit 7b6684f (143),
       not run again after D2. A drain at four ways behind another full slice's queued lines is not yet covered.
   * - D8
     - The Drain time table left out the stations of ``ctl_drain_done`` and ``ctl_link_enable``, and the interface
       gave ``linkN_active`` "a few cycles after" the last queue write.
     - minor
     - Both given, at commits 45a2966 and 6a1fcdf: edges 75 to 78 of the table, and ``linkN_active`` at the
       earliest one edge after the last queue write.
     - The trial with probes at commit 7b6684f of the specification, section Drain time
   * - D9
     - ``xbar_rsp`` is the one partition output left without a station register, and its 400 ps budget leaves
       nothing for the skew across the hierarchy. The input budgets' derivation was stale.
     - minor
     - The specification, section Port budgets, names it as the exception and takes the skew out of every
       budget. The decision's path has no margin left, and the setup uncertainty is counted in the partition's
       own constraints.
     - Timed on the top of run 23 at SS in function mode: the paths through ``u_sliceN/xbar_rsp_*`` to the home
       port's and the crossbar's registers have +120.5 ps of slack after the tree stage (placement parasitics)
       and +55.2 ps after global route (``u_slice0`` into ``decide_hold``, the worst of the four). The routed
       figure is in the run record of run 23.
   * - D10
     - A drain token for a failure that a snoop's table read missed was said to reach the slice at least seven
       cycles after the read, which is false with the token at stage 1.
     - minor
     - Corrected to three cycles for a drain token and nine for an epoch token, in the specification and the
       models document. A query that a drain token overtook would only be answered retry.
     - Derived from the RTL. Not yet covered by a test of its own.
   * - D11
     - The fast recovery examples gave the enable low for two cycles and for one, a station comment described a
       development state, and the link layer was said to discard everything one cycle before it does.
     - minor
     - The specification gives the recovery's conditions, the measured low and the case of a one-cycle low, and
       the station's comments and section Boundary stations describe the enable as the slice sees it.
     - A trial at commit 5c3c707: four cycles low at the centre, at the pin and on ``link2_active``. The
       one-cycle low is not yet covered.
   * - D12
     - A reply to a link that is down waits in the station without credits, and the router waits on
       ``reply_pending``, so the snoops of every live link stall for up to a drain time.
     - minor
     - The router drops a reply that would have to wait for a link that is no longer live (commit 5c3c707). It
       already dropped a reply whose link's enable had been low.
     - A trial at commit 5c3c707: longest snoop wait 90 cycles at commit 10ca376 and 25 with the fix. The bench
       passes with its figures unchanged. The reply stall of ``full_drain`` (longest link 0 snoop wait 25
       cycles at commit b61a5f5; the case fails on the RTL of commit 10ca376 with 90).
   * - D13
     - The flip-flop counts, the cell total and the scan chain lengths left out the station flip-flops, and the
       fetched data now meets at an AND-OR select in the centre instead of a trunk between the stations.
     - minor
     - Generic counts at commit 5c3c707 in the specification, sections Top and Test (7,369 top flip-flops, about
       127,000 cells, chains of about 2,420), marked as estimates. The fetch data's wires, up to 512 at a cut
       beside the centre against a band sized for 1,900, are an open item for the top's next placement.
     - The top's synthesis of run 22 (31,351 cells of its own, 131,239 for the unit) and the chains stitched at
       placement (2,393 to 2,394 on ``core_clk``, 92 on ``axi_clk``; the specification, section Test). Run 23's
       global route of the top had no overflow with the band at 111.24 um; the cut itself was not counted.
   * - D14
     - Statements without a timing or a bound: the busy hold at the ports, the query answer's latency, the cycle of
       ``ctl_drain_done``, the lost check's window, the drain ready's three cycles, ``path_claimed_writeback`` for
       epoch tokens, the link states at a core reset, and register writes while the core alone is in reset.
     - not rated
     - Each given in register terms or with its bound, in the interface specification (sections Answers and
       Resets), the link slice partition specification (section Timing at the ports) and the specification
       (sections Drain entries, Reissue schedule, Snoops, queries and replies, and Link control and memory test).
     - The link states at a core reset in a trial recorded at commit 6a1fcdf. The rest is derived from the RTL
       and not yet covered by tests of their own.
