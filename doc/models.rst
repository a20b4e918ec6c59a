Protocol and tracker models
===========================

Two Murphi models check the parts of Fagnano-LFS where requests meet: the message
protocol between the home agent, the top and the link slices, with failover, bucket
moves and snoops, and the tracker pipeline inside one slice, cycle by cycle. Each
model is kept at the smallest size at which requests collide. The models are checked
with rumur (the Debian package), whose generated C is compiled with
``cc -O2 -mcx16`` and run on four threads.

``make model`` builds and runs both models in the configurations listed under
Results and fails if any run finds an error, misses a cover, or prints no state
count. Outputs and logs go to ``build/model/``. Every design rule that a model
depends on is a constant in its source, true in the design except for one tie in the
tracker model (Tracker pipeline model, What we had to decide). ``make model-hazards``
sets each one false in turn and expects the counterexample given under
Counterexamples, so each check is seen to fail on a bad design.

Message protocol model
----------------------

The model (``model/protocol.m``) has no notion of time. Its agents are the home
agent, the top, three link slices and the far side of their links.

- The home agent sends requests to two lines. Line 0 gets two requests, in order,
  and line 1 gets one. It keeps one request a line in flight, as the resend rule
  gives it, and sends a held request again later.
- The top has a bucket table of two buckets, each with its link, a failure hold for
  each link and a move hold. Line *l* is in bucket *l*, and bucket *b* has home link
  *b* mod 3, so link 2 owns no bucket at reset and serves as the alternate. The top
  also has the link states, a reissue queue of one place, a return buffer of one
  entry and the snoop router.
- Each slice has its request path from the top (new first flits, reissued lines,
  drain tokens and epoch tokens, decided in order), a tracker that can hold both
  lines, the drain walker and the epoch snapshot.
- The far side completes the lines sent on a link in any order. A link that fails
  with ``linkN_up`` low delivers nothing more, and a link whose failure is forced
  keeps delivering until ``linkN_active`` falls.

The events are requests with accept or hold, completions, link failures (the drain
token, the walker, the table rewrite, reissue, held reissued lines through the return
buffer, release), recoveries, a degrade with its bucket move and epoch
acknowledges, and snoops answered hit, miss or retry. A message that a state does
not expect stops the run.

The properties are:

=============================================== ==================================================
Property                                        Meaning
=============================================== ==================================================
a line is outstanding in one place at most      ownership: trackers, request paths, queue and
                                                return buffer together hold at most one copy
no accepted request is lost                     every accepted request is in exactly one place
                                                until its completion returns, and nowhere after
bucket held while its line is away from the     a line in the queue, the return buffer or on its
trackers                                        way to a survivor has its bucket held
line accepted while outstanding elsewhere       no second copy of a line is accepted
line performed out of order                     the far side never performs a request to a line
                                                after a later one (the data check)
completion returned twice, completion retires   each request completes to the home agent once
a later request
snoop answered miss for an outstanding line     a miss means the unit holds no copy of the line
deadlock                                        every state with work left has an enabled rule
every request completes                         from every reachable state, a state where every
                                                request has completed can be reached
=============================================== ==================================================

The model runs in two configurations, because together they exceed five minutes.
The moves configuration has two failures, a degrade and one bucket move. The
failures configuration has three failures, so every link can be down at once, and no
move. Both have one snoop, and a link can recover after each failure.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

- The reissue queue has one place instead of two full slices. The queue then fills
  at the second failure, where the design's fills at the third.
- A degraded home link gives away the buckets with bit 2 set. With two buckets we
  split on bit 0 instead and give away the buckets with bit 0 clear, so that a
  degrade of link 0 moves bucket 0, where line 0 and its two requests are.
- Every hold for a resource (busy, a full set, a full buffer or transmit queue, the
  reissue using the request path) is one hold that is always possible. A request
  that the top holds changes no state and is not a step of the model.
- An accepted line goes on its link at once. A line that the transmitter had not
  started when the drain token came is the same as a copy that the link layer
  discards.
- The snoop router reads the table and hands the query to the owner in one step. In the
  design the query passes the owner's station and reaches the slice two cycles after the
  table read, while a drain token for a change that the read did not see reaches the slice
  at least three cycles after it, and an epoch token at least nine, so no token can come
  between the two and the single step loses no case. A query that a drain token did
  overtake would only be answered retry, which is always safe. Which link received the
  snoop, and the dropping of its reply when that link's enable falls meanwhile, are timing
  of the link layer and are not in the model.
- Epoch tokens go to all three slices, and a drained slice acknowledges at once.
- Each slice's request path is in order, and a failure puts the drain token behind every
  message already on it. In the design, a reissued line or an epoch token that has not
  reached the failing slice's station at the failure mark is dropped there, and the drain
  token goes ahead of it (specification, section Reissue schedule, since commit 10ca376). A
  dropped line goes back to the queue, which is the model's hold of a reissued line, so the
  model has that case. The design's move has also stopped waiting for the failing slice at
  the mark since before that change, while the model's move waits for the slice's snapshot
  to clear, which its walker does. The model does not cover a move that ends before the
  failing slice's walk (review finding D2).
- A move starts whenever a live link's bucket differs from the table rule, one move
  at a time, and the table rule is applied again when the move ends.
- A reissue starts only from the head of the queue, to a live link, and only with a
  return-buffer entry free for every reissued line in flight, so a held line always
  has an entry to go to.
- The walkers of two failing links may interleave, which includes the design's
  drains one at a time in the order of failure.
- The alternate of a bucket is candidate number (*b* >> 3) mod *n*, which is the first
  candidate for both buckets of the model.
- A waiting query is answered retry when the drain token is decided. The design
  answers retry from the cycle after the token enters the slice, which is earlier.
  Retry is always a safe answer, so the model's hit and miss answers include every one
  that the design gives.
- A release is a step of its own, and a link may release after it has recovered.

Left out
~~~~~~~~

Writeback data, opcodes and the writeback buffers, credits, the transmit and receive
order on a link, the completion merge, registers, resets, memory test, the drain-time
bound and busy timing are not in this model. The timing of requests to one line (the
held-line filters and the resend rule) is in the tracker model.

Tracker pipeline model
----------------------

The model (``model/tracker.m``) follows one slice's tracker one clock cycle at a
time. The tracker has two sets of two ways (``WAYS`` = 2). Lines X, Y and Z are in
set 0 and line V in set 1, so three lines collide in one set. Tags are in the SRAM
rows and valid bits in flip-flops. The write buffer has one entry, so it fills with
two sets, and busy is high while that entry is in use (the design's six or fewer of
eight entries free).

A request offered to the top is checked against busy and the top's held-line filter
in the cycle it reaches the slice port. The input register takes it, the SRAM is read
in the next cycle, and the decision follows in the cycle after, three cycles from the
port as in the design. The decision reads the row from the write buffer when it holds
the set, else from the SRAM, and writes the updated row to the write buffer at the
decision edge, where the next lookup sees it. The write buffer writes a row to the
SRAM only in a cycle where the port is free. The SRAM port serves, in this order, the
lookup in the input register, the walker, a snoop query and a write-buffer write.

The slice holds a request after the drain token, for its own held-line filter, for a
line already outstanding, for a full set and for a full write buffer. Completions
clear valid bits and never read the SRAM. A snoop query reads its set through the
write buffer. The drain token starts the walker at the decision stage. The walker
reads one set at a time, takes the write buffer's row when the data arrives, and sends
the set's valid ways together when the reissue queue is ready, clearing their valid
bits.

In each cycle the environment may offer the top nothing, a request to Y, Z or V, the
home agent's writeback W or read R of line X (in that order), or, once both have
completed, the drain token. It may also complete any valid way, send a snoop query
for X or V, and hold the queue's ready low.

The held-line filters hold line X for three decision cycles after a hold (the
design's eight), and the home agent's resend gap is four cycles (the design's nine).
As in the design, the window covers the cycles from a launch to its answer and the gap
is one more. The home agent resends a held request by the resend rule: oldest first,
after every answer for the line, and at least four cycles after its last launch to
the line.

=============================================== ==================================================
Property                                        Meaning
=============================================== ==================================================
SRAM and write buffer hold every valid way      the row that every reader sees has the true tag
                                                in each valid way
line accepted while outstanding                 a line is never accepted twice
read accepted ahead of the writeback            R is never accepted before W
snoop answer differs from the tracker           a snoop answers hit exactly when the line is
                                                outstanding
walker sent a wrong line, line both completed   the walker sends every outstanding line once,
and drained, walker leaves nothing behind       and nothing is left valid after it
requests finish and the walk ends               from every reachable state, W and R can both
                                                complete and the walk can end (no deadlock or
                                                livelock)
=============================================== ==================================================

The model runs twice. In the first run the home agent resends at the earliest cycle
that the rule allows, and the liveness property is checked. In the second the home
agent is lazy: it may resend at any later cycle and may send R for the first time at
any time, except while W waits to be resent. That run checks the safety properties
only, because a home agent that may wait could always wait its way out of a livelock
and the liveness check would prove nothing.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

- The top checks a request in the cycle it reaches the slice port. The design has two
  registers in between, so busy reaches the top later there. The slice's own hold for
  a full write buffer makes the delay irrelevant to correctness.
- The filters follow line X only. They hold the other lines too in the design, and
  letting those through here only adds behaviour.
- The order of the SRAM port's users, and the tie of a completion in the walker's
  send cycle. In the design the walker sends the way and the completion is dropped,
  so the line is reissued and completes once, from the survivor (link slice partition
  specification, section Timing at the ports). The model checks the other rule
  instead. With ``COMPLETION_BEFORE_WALKER`` set, the completion retires the line and
  the walker skips that way, which also gives the home agent exactly one completion.
  The walker_before_completion run turns this rule off, and the design's rule is not
  checked.
- The walker gives the port to a lookup, reads one set at a time and sends a whole set
  (two entries) in one cycle.
- The drain token is offered only after the home agent's requests have completed, so
  that the liveness property covers both the requests and the walk.
- As in the protocol model, queries are answered retry from the token's decision
  rather than from the cycle after it enters the slice.

Left out
~~~~~~~~

Epoch tokens, reissued first flits (they take the same path as new ones), second
flits of writebacks, the transmit queue, the writeback buffer, the home tag and
writeback index flip-flops, busy for a query that has waited, and the memory test are
not in this model.

Results
-------

Run on the shared 15-core machine with four threads each, by ``make model``. The
times are for the check alone, without rumur and the C compiler (about 20 s a run).

======================= ================================================ ========== =========== ======
Run                     Configuration                                    States     Rules fired Time
======================= ================================================ ========== =========== ======
protocol_moves          2 failures, 1 degrade, 1 move, 1 snoop            1,533,012  7,264,017   124 s
protocol_failures       3 failures, 1 snoop                              1,207,853  5,619,595    90 s
tracker                 home agent resends at the earliest legal cycle      276,419  3,616,375    87 s
tracker_lazy_home       lazy home agent, safety properties only             308,132  5,231,943    13 s
======================= ================================================ ========== =========== ======

All four runs find no error and reach every cover. They have not been run since the drain
token's change at commits d59453c and 10ca376, because rumur was not installed on the
machine of that change, and the model itself was not changed. ``make model`` took 5.9
minutes in all. An earlier revision of the protocol model with every event in one run reached
19.6 million states in 21 minutes, which is why the events are split between two
configurations.

The all-links-down deadlock below needs three lines. The protocol model with three
lines, three failures, no snoop and ``LAST_RESORT_RECOVERY`` set (``LINES=3 REQUESTS=1
FAILURES=3 MOVES=0 DEGRADES=0 SNOOPS=0 LAST_RESORT_RECOVERY=true``) was run once by
hand: 2,494,150 states in 162 s. No property failed, and the only errors reported were
the three snoop covers, which a run without snoops can't reach. It is not part of
``make model``.

``make model-hazards`` took 9.3 minutes. Most counterexamples come within seconds,
and the two livelocks need the whole tracker state space (98 s and 154 s).

Counterexamples
---------------

Each row is a run of ``make model-hazards``: the rule that it turns off, and a
failing case that the model found. The four threads race, so a repeated run may find
another case of the same fault, and each run accepts any of the errors listed for it
in ``model/model.mk``.

Message protocol
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Run
     - Rule turned off
     - Failing case
   * - no_hold_per_link
     - a failure hold for each failed link
     - Links 0, 1 and 2 fail in turn, and line 1 is queued from link 1. Link 2 had
       nothing outstanding, ends its drain and releases. With one hold bit per
       bucket that release also opens bucket 1, while its line waits in the queue.
   * - no_reserved_place
     - a queue place stays reserved for a reissued line until a survivor accepts it
     - Line 0 leaves the queue for a survivor, which holds it, so it goes to the
       return buffer. Meanwhile a walker takes the freed place for line 1. The return
       buffer can't go back into the full queue, and the head can't be reissued with
       no return-buffer entry free: deadlock.
   * - release_before_flight
     - release only when no line is queued, returned or on its way
     - Link 0's only line has left the queue for link 2 when bucket 0 is released,
       so a new request to that line could be accepted ahead of it.
   * - release_before_drain
     - release only after the drain has ended
     - Link 1 fails with line 1 outstanding. Before its walker has sent anything the
       queue holds no line of link 1, and the release opens bucket 1 while line 1
       still has to be drained.
   * - no_link_discard
     - the link layer discards what it holds when ``linkN_active`` falls
     - A line accepted on link 1 just before its failure is still with the link layer
       after the drain. Link 1 recovers, the line is reissued to it and accepted, and
       the link now holds two copies. In another case the old copy is delivered after
       a later request to the same line, which is then performed out of order.
   * - reissue_into_failing
     - nothing is reissued to a failing link, and a slice holds everything after its
       drain token
     - With every link failing, bucket 1 still names link 1. Line 1, drained from
       link 1, is reissued to link 1 and accepted behind its token. Either rule alone
       prevents this, since turning off one of them finds nothing.
   * - no_retry_after_token
     - a snoop waiting in a slice when its drain token arrives is answered retry
     - A query for line 1 waits in slice 1 when link 1 fails. The walker moves line 1
       to the queue, and the query, answered from the tracker, says miss for a line
       the unit still owns.
   * - epoch_ignores_query
     - the epoch acknowledge waits for queries taken before the token
     - A query for line 1 waits in slice 0, which owns bucket 1 while link 1 is down.
       Link 1 recovers and bucket 1 moves back. The move ends without waiting for the
       query, line 1 is accepted on link 1, and slice 0 then answers miss.
   * - rewrite_at_drain_end
     - a failing link's buckets are rewritten when it fails
     - Line 0 is queued from link 0, whose drain rewrote bucket 0 to link 1. Link 1
       fails with line 1 outstanding and the queue full. The head waits for link 1 to
       end its drain, and link 1's walker waits for a queue place: deadlock, although
       link 2 is live.
   * - no_stale_rewrite
     - an entry that names a link that is not live follows the table rule once a
       link is live
     - All three links fail, so bucket 1 keeps naming link 1. Links 0 and 2 recover,
       but line 1 stays queued for link 1, which can't recover while its line is
       queued: deadlock.
   * - move_before_release
     - a move does not start on a bucket with a failure hold
     - Bucket 0 is still held for a failover, with line 0 queued, when a degrade
       starts a move of bucket 0. Line 0 is reissued to the old owner after that
       slice took its epoch token, so the snapshot misses it. The move ends, and the
       new owner answers a snoop miss (or accepts a new request) for line 0 while it
       is outstanding on the old owner.
   * - move_survives_failure
     - a failure takes the moving buckets of the failed link into its failover
     - Bucket 0 moves away from a degraded link 1 when link 1 fails. Line 0 is
       reissued to link 2 after link 2's epoch token. The move then ends, sends
       bucket 0 to the recovered link 0, and a new request to line 0 is accepted
       there while line 0 is outstanding on link 2.
   * - all_links_down
     - none, this is the limit of the section Link states
     - Three lines. Link 0's line is queued, then links 1 and 2 fail with a line
       each and wait for the full queue. Link 0 can't recover while its line is
       queued, and links 1 and 2 can't while they drain: deadlock, even with every
       link up again.

Tracker pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Run
     - Rule turned off
     - Failing case
   * - no_top_filter
     - the top holds a line that it held in the last window
     - W is held by the top because the slice is busy. A cycle later busy has
       fallen, R passes the top, and the slice accepts R ahead of W.
   * - no_slice_filter
     - the slice holds a line that it held in the last window
     - Y and Z fill set 0, so W is held for a full set. In the same cycle a
       completion frees Y's way, and R, decided one cycle later, is accepted ahead
       of W.
   * - younger_overtakes
     - no first launch to a line while an older request to it waits to be resent
     - W is held by the top. The lazy home agent waits past the resend gap and
       sends R for the first time before it resends W. R is outside every filter
       window and is accepted ahead of W.
   * - early_resend
     - resend oldest first, after every answer, counted from the last launch to the
       line
     - W is held for a full set and R behind it by the filter. Each is resent as
       soon as the gap from its own launch has passed, so each resend lands inside
       the window of the other's last hold. The two keep each other held for ever.
   * - no_resend_gap
     - at least the resend gap after the last launch
     - A request resent as soon as its answer is in is decided inside the window of
       its own hold and is held again, for ever.
   * - no_lookup_bypass
     - the decision reads the row from the write buffer
     - Two requests to set 0 are decided in consecutive cycles. The second one's SRAM
       row is older than the first one's buffered row, so the second misses the first
       line. The same line is then accepted twice, and another line's new row leaves
       out the first line's tag and replaces the buffered row.
   * - no_own_buffer_hold
     - the slice holds a request that finds no write-buffer entry
     - The write buffer holds set 1's row when a request to set 0 is decided. The
       top checked busy before the buffer filled, so the request is accepted with no
       entry for its row, and the row is lost.
   * - buffer_drops_new_row
     - an entry written to the SRAM in the cycle of a decision to its set stays, with
       the new row
     - A decision updates set 0's row in the cycle that row is written to the SRAM.
       Freeing the entry after the write loses the new tag.
   * - no_snoop_bypass
     - a snoop query reads the row through the write buffer
     - W is accepted while a query for X waits for the port. The query then reads
       the SRAM row, which does not hold X yet, and answers miss.
   * - walker_bypass_at_send
     - the walker takes the write buffer's row when its read data arrives
     - The walker reads set 0 while its newer row is in the write buffer and then
       waits for the queue. The buffer writes that row to the SRAM and frees the
       entry meanwhile, so the walker sends from the old SRAM row.
   * - walker_before_completion
     - the model's own tie, not the design's: a completion in the walker's send cycle
       retires the line, and the walker skips that way
     - A completion arrives for the way that the walker sends in the same cycle. The
       line is completed to the home agent and also drained for reissue.

Rules beyond the specifications
-------------------------------

The models need these rules, which the interface specification and the partition
specification do not state.

- An entry that names a link that is not live, because no link was live when it was
  rewritten, follows the table rule as soon as a link is live again (the interface
  specification, section Bucket table). The section Link states implies it where a
  recovered link "takes the queued lines", and no_stale_rewrite shows the deadlock
  without it.
- A bucket with a failure hold does not start a move, and moves once it is released
  (section Bucket table).
- A failed link's buckets are released only after its drain has ended (section Link
  states).
- A reissue starts only while the return buffer has a free entry for every reissued
  line in flight (section Link states).
- The home agent launches no request to a line, new or resent, while an older request
  to that line waits to be resent (section Resending held requests).
- The drain walker takes the write buffer's row for a set when its SRAM data arrives
  and keeps it while ``xbar_drain_ready`` is low (the partition specification, section
  Timing at the ports).

The section Link states accepts that a unit whose links have all failed, each with
lines still queued, can only be restarted by a core reset. The all_links_down run
shows that the same holds when some of the links are still failing, with their
walkers waiting for room in a full queue, so the limit should name that case too. The
constant ``LAST_RESORT_RECOVERY`` in the protocol model lets a failed link recover
with lines of its own queued while no link is live, and those lines are then reissued
to it. With it, the three-line run above has no deadlock. It would need the slice to
keep the writeback data of its queued lines through the recovery.

The models also confirm these rules of the specifications, since each one turned off
gives a counterexample: the failure hold for each failed link, the reserved queue
place, the release after every reissued line is accepted, the discard when
``linkN_active`` falls, the retry for a snoop that waits when the drain token
arrives, the epoch acknowledge after earlier queries, the rewrite of a failing link's
buckets when it fails, the failure that overrides a move, both held-line filters, the
resend rule, the hold for a full write buffer and the reads through the write buffer.
