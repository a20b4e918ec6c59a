Link slice partition
====================

The link slice ``link_slice`` is hardened once and placed four times (``u_slice0`` to ``u_slice3``). It tracks
the lines outstanding on one link, keeps their writeback data, talks to its link layer with credits, and drains its
tracker when its link fails. This document gives its ports and their timing, which the top and the slice must agree
on. Every port is synchronous to ``core_clk``. ``core_rst_n`` at the partition is a synchronous reset, active low,
already synchronised in the top.

Parameter ``WAYS`` (2 to 4, 2 in this design) sets the tracker ways per set. The tracker SRAM row has four 64-bit
fields, and way *w* keeps its 48-bit entry in the low bits of field *w*.

Ports
-----

========================== ===== ===== =========================================================================
Port                       Dir   Width Description
========================== ===== ===== =========================================================================
``core_clk``               in    1     core clock
``core_rst_n``             in    1     synchronous reset, active low
``test_mode``              in    1     test mode, low in function
``scan_en``                in    1     scan shift enable
``scan_in``                in    4     scan chain inputs
``scan_out``               out   4     scan chain outputs, low in the RTL
``link_tx_valid``          out   1     as ``linkN_tx_valid`` at the top
``link_tx_flit``           out   304   as ``linkN_tx_flit``
``link_tx_credit``         in    1     as ``linkN_tx_credit``
``link_rx_valid``          in    1     as ``linkN_rx_valid``
``link_rx_hdr``            in    48    as ``linkN_rx_hdr``
``link_rx_credit``         out   1     as ``linkN_rx_credit``
``link_up``                in    1     as ``linkN_up``
``link_degraded``          in    1     as ``linkN_degraded``
``link_active``            out   1     as ``linkN_active``: ``ctl_link_enable`` registered, low in reset
``xbar_req_valid``         in    1     request path from the station
``xbar_req_type``          in    3     0 new first flit, 1 second flit, 2 reissued first flit, 3 drain token,
                                       4 epoch token
``xbar_req_flit``          in    304   flit (tokens: ignored)
``xbar_rsp_valid``         out   1     decision, exactly three cycles after a new or reissued first flit
``xbar_rsp_hold``          out   1     1 held, 0 accepted
``xbar_cpl_valid``         out   1     completion for the home agent
``xbar_cpl_hdr``           out   48    its header, home tag restored
``xbar_cpl_ready``         in    1     top takes the completion
``xbar_drain_valid``       out   2     drain entries valid (bit 0 entry 0, bit 1 entry 1; bit 1 only with bit 0)
``xbar_drain_entry``       out   128   two drain entries of 64 bits: [47:0] header with home tag, [53:48]
                                       writeback index, [63:54] zero
``xbar_drain_ready``       in    1     the queue can take two entries in this cycle
``xbar_fetch_valid``       in    1     read the writeback data of a drained line
``xbar_fetch_index``       in    6     its writeback index
``xbar_fetch_data_valid``  out   1     a data beat of a fetch
``xbar_fetch_data``        out   256   beat: bank 0 (bits 255:0 of the line), then bank 1 in the next cycle
``xbar_free_valid``        in    1     a survivor has accepted a drained writeback: free its entry
``xbar_free_index``        in    6     its writeback index
``xbar_snoop_valid``       out   1     a snoop received on this link, for the snoop router
``xbar_snoop_hdr``         out   48    its header
``xbar_snoop_ready``       in    1     the router takes it
``xbar_query_valid``       in    1     a snoop to be answered by this slice's tracker
``xbar_query_hdr``         in    48    its header
``xbar_query_ready``       out   1     the slice takes it
``xbar_answer_valid``      out   1     the answer to a query
``xbar_answer_code``       out   2     0 miss, 1 hit, 2 retry
``xbar_reply_valid``       in    1     a snoop reply to send on this link
``xbar_reply_hdr``         in    48    its header (opcode snoop_hit, snoop_miss or snoop_retry)
``xbar_reply_ready``       out   1     the slice takes it
``ctl_link_enable``        in    1     the top's enable of this link; ``link_active`` follows it one cycle later
``ctl_link_up``            out   1     ``link_up`` registered, in reset too (the top takes the link states at reset from it)
``ctl_link_degraded``      out   1     ``link_degraded`` registered
``ctl_busy``               out   1     the top must hold new requests for this slice
``ctl_drain_done``         out   1     one-cycle pulse: the walker has sent its last entry
``ctl_epoch_ack``          out   1     one-cycle pulse: every line outstanding at the epoch token has retired
``ctl_idle``               out   1     no line outstanding, write buffer and transmit queue empty (a line in the
                                       drain walker's output register is not counted)
``mbist_start``            in    1     one-cycle pulse: run March C- on the three SRAMs
``mbist_done``             out   1     one-cycle pulse at the end of the test
``mbist_fail``             out   3     SRAMs that failed (0 tracker, 1 bank 0, 2 bank 1), held until the next start
========================== ===== ===== =========================================================================

Timing at the ports
-------------------

Every output is driven from a register. A first flit on ``xbar_req`` in cycle *c* is decided with ``xbar_rsp_valid``
in cycle *c* + 3. The second flit of a writeback follows its first flit in cycle *c* + 1, and tokens and reissued
flits never come between them. A token gets no decision.

Requests that reach the slice after a drain token are held. When the token reaches the decision stage the walker
starts. It reads every set, sends each valid way as a drain entry and clears its valid bit, at up to two entries a
cycle while ``xbar_drain_ready`` is high. ``ctl_drain_done`` is high for one cycle, the cycle after the first one
in which the walker has finished set 63 and its output register is empty or has its pair transferred. When the last
pair is transferred in that cycle, the done follows its transfer by one cycle. From the cycle after the token
enters the slice, any query waiting in the slice and any query that arrives later is answered retry. Completions
that arrive for lines the walker has cleared are dropped, and so is a completion that arrives in the cycle in which
the walker sends its way: that line is reissued. While the walker runs, no write buffer row is written to the
tracker SRAM, so the row it holds stays current while it waits for ``xbar_drain_ready``. The slice
stays drained, holding every request, until ``ctl_link_enable`` has fallen and risen again.

From the first cycle in which ``ctl_link_enable`` is low the slice sends nothing on the link, and at the end of that
cycle it drops a reply held in its reply buffer and empties its receive buffer, snoops and completions alike. While
the enable stays low, ``xbar_reply_ready`` is high, a reply that the slice takes is discarded, and no header is
taken from the link. After the enable rises both buffers are empty. A reply taken from the first cycle of the high
enable on is kept and sent once ``link_active`` is high and the link layer has granted credits, and headers are
taken once ``link_active`` is high. The top must therefore not offer, after the rise, a reply to a snoop that the
slice offered before the low.

The top fetches a drained writeback's data only after ``ctl_drain_done``. A fetch in cycle *f* gives bank 0 in
cycle *f* + 3 and bank 1 in cycle *f* + 4, with ``xbar_fetch_data_valid`` high in both. The fetch is registered at
the pin before it reaches the bank port, so no partition input drives a clock-gate enable in the cycle that it
arrives (the first full pass had the fetch at the bank port and the transmitter's header gate in that cycle). The
top sends at most one fetch every two cycles.

An epoch token snapshots the valid bits when it reaches the decision stage. ``ctl_epoch_ack`` pulses once every
line of the snapshot has retired (by completion or by the walker) and every query that arrived before the token has
been answered.

``ctl_busy`` is high when six or fewer write buffer entries are free, when the transmit queue has four or fewer
free entries, or when a query has waited 16 cycles for the tracker port.

A query taken in cycle *q* is answered with ``xbar_answer_valid`` in cycle *q* + 3 if no first flit is in the
slice's input register in cycle *q* + 1, and one cycle later for each such cycle in a row. After 16 of them the
slice raises ``ctl_busy``, so the top's reaction to busy bounds the wait. With the top at commit 5c3c707 the answer
comes at most 26 cycles after the take, a figure derived from both RTLs and not measured. A slice takes at most one
query at a time and answers queries in order.

A completion header from the link is retired in the slice and offered on ``xbar_cpl``. A snoop header from the link
is offered on ``xbar_snoop``. The receive buffer entry and its credit are freed when the header has been taken.

An offered snoop stays on ``xbar_snoop`` with the same header until it is taken. It is withdrawn in the cycle after
``ctl_link_enable`` is low, and no snoop is offered while ``link_active`` is low. The top uses the header that
the pin carries two cycles before the transfer and relies on this.

``mbist_start`` is given only while the slice is idle and the top holds every request. The test takes the SRAM
ports for its whole run.
