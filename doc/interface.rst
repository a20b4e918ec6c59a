Fagnano-LFS interface
=====================

Fagnano-LFS sits between the home agent's ring stop and four coherent link layers. It takes one request flit a
cycle on the home port, steers it by the line address to one of four link slices, answers accept or hold at a
fixed latency, and returns completions to the home agent. When a link fails, the lines outstanding on it are
drained and reissued on the surviving links. This document gives what is seen at the ports and the registers,
and is the reference for the testbench and the reference model.

Every port is synchronous to ``core_clk`` except the AXI4-Lite port, ``irq`` and the test ports. All inputs are
sampled and all outputs are driven on the rising edge.

Flits and headers
-----------------

A flit is 304 bits: a 48-bit header in bits 303:256 and 256 data bits in bits 255:0. The header is laid out as
follows.

========== ======== ==============================================================
Bits       Field    Meaning
========== ======== ==============================================================
39:0       line     line address (byte address bits 45:6)
42:40      opcode   see the opcode table
47:43      tag      home tag on the home port, link tag on the link ports
========== ======== ==============================================================

====== ============= ======================================================================
Code   Opcode        Use
====== ============= ======================================================================
0      read          home request, one flit, data ignored
1      read_own      home request, one flit, data ignored
2      writeback     home request, two flits (data bits 255:0, then bits 511:256)
3      snoop         received from a link layer
4      completion    received from a link layer, returned to the home agent
5      snoop_hit     snoop reply sent on a link: the line is outstanding here
6      snoop_miss    snoop reply sent on a link: the line is not outstanding here
7      snoop_retry   snoop reply sent on a link: ownership of the line is moving, ask again
====== ============= ======================================================================

The set index of a line is ``line[5:0]`` and its tag in the tracker is ``line[39:6]``. The bucket of a line is
the XOR of the five 8-bit fields of the line address::

    bucket = line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32]

Ports
-----

Home port (south edge)
~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ======= ==================================================================
Port                 Dir   Width   Description
==================== ===== ======= ==================================================================
``core_clk``         in    1       core clock, 1.0 GHz
``core_rst_n``       in    1       core reset, active low, asynchronous assertion
``home_req_valid``   in    1       request flit valid
``home_req_ready``   out   1       low only while the core is in reset
``home_req_flit``    in    304     request flit
``home_rsp_valid``   out   1       answer valid
``home_rsp_tag``     out   5       home tag of the answered request
``home_rsp_hold``    out   1       1: held, the home agent must send it again; 0: accepted
``home_cpl_valid``   out   1       completion valid
``home_cpl_ready``   in    1       home agent takes the completion
``home_cpl_hdr``     out   48      completion header (opcode completion, home tag, line)
==================== ===== ======= ==================================================================

Link ports (north edge, N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ======= ================================================================
Port                    Dir   Width   Description
======================= ===== ======= ================================================================
``linkN_tx_valid``      out   1       flit to the link layer, uses one credit
``linkN_tx_flit``       out   304     flit
``linkN_tx_credit``     in    1       one credit returned by the link layer in each cycle it is high
``linkN_rx_valid``      in    1       header from the link layer, uses one credit
``linkN_rx_hdr``        in    48      completion or snoop header
``linkN_rx_credit``     out   1       one credit granted to the link layer in each cycle it is high
``linkN_up``            in    1       link layer is trained and usable
``linkN_degraded``      in    1       link runs on half its lanes
``linkN_active``        out   1       the logic behind this link port is out of reset and the link is in use
======================= ===== ======= ================================================================

AXI4-Lite and interrupt (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port is an AXI4-Lite slave with 12-bit addresses and 32-bit data, clocked by ``axi_clk`` at
500 MHz. ``axi_clk`` is synchronous and edge-aligned with ``core_clk``: every rising edge of ``axi_clk`` is a
rising edge of ``core_clk``. Ports: ``axi_clk``, ``axi_rst_n`` (active low, asynchronous assertion),
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]`` and ``irq`` (active high, level, ``axi_clk`` domain).

Test (west edge)
~~~~~~~~~~~~~~~~

``test_mode``, ``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``. In functional mode ``test_mode`` and
``scan_en`` are low. ``scan_out`` is low in the RTL; the chains are stitched in the layout.

Home port
---------

Requests
~~~~~~~~

A request is transferred in a cycle where ``home_req_valid`` and ``home_req_ready`` are both high.
``home_req_ready`` is high whenever ``core_rst_n`` has been high for two cycles, so the home agent can send one
flit every cycle. Only read, read_own and writeback are legal request opcodes. A writeback is two flits: the
second flit must be sent in the cycle right after the first, and its header bits are ignored. Any other opcode
in a first flit is answered hold, sets the ``bad_opcode`` interrupt status bit, and has no other effect.

Answers
~~~~~~~

Every first flit gets exactly one answer, in order, with ``home_rsp_valid`` high exactly seven cycles after the
transfer cycle: a request transferred in cycle *t* is answered in cycle *t* + 7, and the home agent samples the
answer on the edge that ends that cycle, eight cycles after it launched the request. The second flit of a
writeback gets no answer of its own and shares the decision of its first flit.

An accepted request has been given to a link slice, and a completion for it will come back on the completion
port, except after a core reset. A held request has had no effect, and the home agent sends it again later.

A request is held by any of these reasons.

======================================= =============================================================
Reason                                  Condition
======================================= =============================================================
bucket held                             its bucket has a failure hold or a move hold set
no link                                 the link that its bucket names is failing or failed
slice busy                              the slice of that link signals busy
line recently held                      a request to the same line was held in the last eight cycles
line outstanding                        the line is already outstanding in its slice's tracker
set full                                every way of the line's set in that slice is in use
writeback buffer full                   a writeback finds no free entry in the slice's writeback buffer
write buffer full                       the slice's tracker write buffer has no free entry
transmit queue full                     the slice's transmit queue has no free entry
bad opcode                              the opcode is not a request opcode
memory test                             a memory test is running
path taken                              a reissued line or a drain or epoch token takes that slice's request path
======================================= =============================================================

Slice busy is not seen at the ports. A slice is busy while six or fewer of its eight tracker write buffer entries
are free, while four or fewer of its 16 transmit queue entries are free, or while a snoop query has waited 16
cycles for its tracker, and the top's hold check at edge 1 follows that condition three cycles late (the slice's
busy register, its station and the top's own register).

Requests to one line are performed on the links in the order in which they were accepted. A second request to a
line is held while the first is outstanding: in its slice by the line outstanding reason until the slice retires
the first, after the link's completion for it has arrived on ``linkN_rx``, or by its bucket's hold while a failover
or a move takes the line to another link. The completion still has to reach ``home_cpl`` after that, and it waits
there as long as ``home_cpl_ready`` is low, so the second request can be accepted before the first's completion is
returned. Completions of one link are returned in the order in which the link delivered them, and completions of
different links in any order, so two completions of one line can be returned in either order when the requests went
out on different links.

Resending held requests
~~~~~~~~~~~~~~~~~~~~~~~

Because a line held in the last eight cycles holds later requests to that line, the home agent must resend the
requests to one line oldest first, only after all answers for that line have returned, and at least nine cycles
after its last launch to that line. While an older request to a line waits to be resent, the home agent launches
no other request to that line, new or resent. With these rules two requests to one line can't keep each other
held, and a later request can't be accepted ahead of an earlier held one.

Completions
~~~~~~~~~~~

A completion is transferred in a cycle where ``home_cpl_valid`` and ``home_cpl_ready`` are both high. An offered
completion stays offered, with the same ``home_cpl_hdr``, until it is taken. Its header has opcode completion, the
home tag of the accepted request, and its line. Completions from different links come in any order. The link layer
returns exactly one completion for each request it has taken, one for both flits of a writeback, and none for a
request sent before ``linkN_active`` last fell. A completion whose set and link tag name no outstanding line on that
link is dropped. While ``home_cpl_ready`` is low, completions wait and the link receive credits are returned more
slowly.

Link ports
----------

Credits
~~~~~~~

``linkN_active`` is low while the core is in reset and while link N is failed (from the end of its drain until it
recovers). While it is low the link layer must send nothing on ``linkN_rx_valid``, must discard any flit it holds
from this side, and clears its credit counts, and this side clears its own. In the cycle after ``linkN_active``
rises, each side starts with zero credits for the other. This side then grants its receive buffer depth of eight
headers by raising ``linkN_rx_credit`` for eight cycles, and the link layer grants its own receive depth (2 to
16 flits) by pulses on ``linkN_tx_credit``. Each flit on ``linkN_tx_valid`` uses one credit, and a credit is
returned on ``linkN_rx_credit`` for each received header once it leaves the receive buffer.

Transmit
~~~~~~~~

An accepted read or read_own goes out as one flit with data bits zero. An accepted writeback goes out as two flits
in consecutive cycles, the first with data bits 255:0 and the second with bits 511:256, both with the same header.
The header on the link has the line and opcode of the request and a link tag in place of the home tag: bits 44:43
of the header carry the tracker way that holds the line and bits 47:45 are zero. Requests on one link go out in the
order in which they were accepted. Snoop replies go out ahead of waiting requests.

Receive
~~~~~~~

A completion header returns the line and the link tag of a request sent on the same link. It retires that line, and
the completion is sent to the home agent with the home tag in place of the link tag. A snoop header carries the
line and a peer tag. Its reply (snoop_hit, snoop_miss or snoop_retry, data zero) goes out on the same link with the
same line and peer tag. A snoop received on a link that is then marked failing may get no reply. Its reply is
dropped if the link's last reply is still waiting for credits, and everything still waiting is discarded when
``linkN_active`` falls. No reply goes out after ``linkN_active`` has risen again for a snoop received before it
fell.

Snoops
~~~~~~

A snoop asks whether a line is outstanding on this side. The owner of a line is the slice of the link that its
bucket names. The answer is:

===================================================================== ==============
Case                                                                  Reply
===================================================================== ==============
bucket held (failure or move), or the owner is failing or failed       snoop_retry
snoop waiting in a slice when the slice's drain token arrives          snoop_retry
line outstanding in the owner's tracker or its write buffer           snoop_hit
otherwise                                                             snoop_miss
===================================================================== ==============

A snoop and a request to the same line in the same slice are decided in the order in which the slice's tracker
port takes them, and the order is free. The answer is the state of the line at that point.

Failover
--------

Link states
~~~~~~~~~~~

Each link is in one of three states.

========== ======================================================================================
State      Meaning
========== ======================================================================================
live       in use; its buckets steer to it
failing    ``linkN_up`` has fallen or a failure is forced by register; its slice drains
failed     its drain has ended; ``linkN_active`` is low until it recovers
========== ======================================================================================

A live link fails when ``linkN_up`` is low or the link's forced-failure bit is set. From then on nothing is steered,
reissued or released towards it. A failing link's slice finishes the requests already on their way to it, and then
holds every request that reaches it. Its drain walker sends every outstanding line to the reissue queue, and
``linkN_active`` falls once the walker has read every set and the last line has been written to the queue, at the
earliest one clock edge after the edge that writes the last line. The drain time is counted from the cycle in which
``linkN_up`` is first seen low (or the forced-failure bit is set, the fourth core cycle after the cycle in which
both the address and the data of the FAIL_SET write have been transferred, or after the cycle in which an earlier
write's response is taken, if that is later) to the cycle in which ``linkN_active`` falls, and is at most 150 cycles
for a full tracker (64 x ``WAYS`` lines, 128 at two ways) when no other drain is running and at most one other
failed link still has lines in the queue. If ``linkN_up`` falls from the cycle before ``core_rst_n`` rises to the
second cycle after it, the drain time is counted from the third cycle after ``core_rst_n`` rises. Drains run one at
a time, in the order in which the links failed, so a link that fails while another drains waits for it.

When a link is marked failing, its buckets are rewritten at once to the surviving links (the alternates of section
Bucket table) and stay held by their failure holds. The queued lines are reissued to
the slices that the rewritten table names, writeback data included. A reissued line that is held goes back to the
queue. When the drain has ended and no line of the failed link is queued or on its way to a survivor, its buckets
are released, and the
survivors own ordering and snoops for those lines from then on. A completion for a reissued line comes back from
the survivor with the original home tag. The home agent sees no change except completions coming from another
link and requests to those buckets being held while the failover runs.

A second failure during a reissue is handled the same way, and its lines queue behind the first link's lines. A
bucket keeps a separate failure hold for each failed link and is released only when all of them are clear. A third
failure while the queue holds the lines of two links waits for room in the queue, and its drain can then take more
than 150 cycles. With no link live, every request is held. If every link has failed and each of them still has lines
queued, no line can leave the queue and no failed link can recover, so only a core reset restarts the unit. A failed
link with no line queued or in flight recovers as usual and takes the queued lines.

A failed link recovers when ``linkN_up`` is high, its forced-failure bit is clear, and none of its lines is queued
or on its way to a survivor. ``linkN_active`` then rises and the credits are granted again. ``linkN_up`` reaches the
link states three registers late, so ``linkN_active`` can still rise up to five cycles after ``linkN_up`` has
fallen, and the link then fails again at once with nothing to drain.

Bucket table
~~~~~~~~~~~~

Bucket *b* has the home link ``b mod 4``. The table names the link chosen as follows, from the link states:

- if the home link is live and not degraded, the home link;
- if the home link is live and degraded, the home link when bit 2 of *b* is 0, else the alternate;
- if the home link is failing or failed, the alternate.

The candidates are the links ``home+1``, ``home+2`` and ``home+3`` (mod 4), in that order, that are live and not
degraded, or if there is none, those that are live. The alternate is candidate number ``(b >> 3) mod n`` of the *n*
candidates, so the moved buckets are spread over the candidates. With no candidate the bucket stays on its home link
if that is live, and is unchanged otherwise.

For example, with link 3 failed and link 2 degraded, link 3's 64 buckets go 32 each to links 0 and 1, and the 32
buckets that link 2 gives up go 16 each to links 0 and 1, so links 0 and 1 hold 112 buckets each and link 2 holds
32.

An entry that names a failed link, because no link was live when it was rewritten, follows the rule above as soon
as a link is live again.

A change of a live link's buckets to another live link (degrade, recovery, or the end of a degrade) is a move. A
bucket that still has a failure hold doesn't move until the hold is released. The moving buckets are held, each
slice is asked to finish every line outstanding at that point, and when all four have done so the table is rewritten
and the move holds are released. Moves run one at a time, and a move that becomes due while another runs starts when
it ends. A failure overrides a move that involves the failed link: moves out of it become part of its failover. A
move into it that has already started (its buckets held and the slices asked) ends at the new alternate instead,
because its buckets have been held since it started. A move into it that has not started when the link is marked
failing is dropped: its buckets stay on the link they name, without a move hold, and a later move takes them to the
new alternate. Until then requests to them are steered to the link they name, which still owns their lines.

Registers
---------

Registers are 32 bits wide at word addresses, and address bits 1:0 are ignored. Reads of an unused address return
zero, writes to it are ignored, and every response is OKAY. Writes with ``wstrb`` not all ones are treated as full
writes. Fields not listed read zero.

======= ================ ====== =================================================================================
Offset  Name             Access Fields
======= ================ ====== =================================================================================
0x000   ID               RO     0x4C465331
0x004   FAIL_SET         W1S    [3:0] force link N failed; reads the forced-failure bits
0x008   FAIL_CLEAR       W1C    [3:0] clear the forced failure of link N; reads the forced-failure bits
0x00C   LINK_STATUS      RO     link N in bits 8N+5:8N: [0] up, [1] degraded, [2] forced, [3] failing,
                                [4] failed, [5] active
0x010   IRQ_STATUS       W1C    [3:0] link N marked failing, [7:4] drain of link N done,
                                [8] memory test done, [9] bad opcode
0x014   IRQ_ENABLE       RW     same bits; ``irq`` is high while any enabled status bit is set
0x018   QUEUE_STATUS     RO     [9:0] lines in the reissue queue, [19:16] lines in the return buffer
0x01C   DRAIN_CYCLES     RO     [15:0] drain time of the last drain, in core cycles
0x020   STEERED          RO     first flits taken on the home port, modulo 2^32
0x024   ACCEPTED         RO     first flits answered accept
0x028   HELD             RO     first flits answered hold
0x02C   REISSUED         RO     reissued lines accepted by a survivor
0x030   TABLE_INDEX      RW     [7:0] bucket to read
0x034   TABLE_ENTRY      RO     entry of that bucket: [1:0] link, [5:2] failure hold of link 0 to 3, [6] move hold
0x040   MBIST_CONTROL    W1S    [0] start a memory test of all 14 SRAMs; reads zero
0x044   MBIST_STATUS     RO     [0] running, [1] done, [2] refused, [29:16] SRAM n failed
======= ================ ====== =================================================================================

SRAM numbers for ``MBIST_STATUS``: 3N is slice N's tracker SRAM, 3N+1 and 3N+2 its writeback banks 0 and 1, and 12
and 13 are the reissue queue's banks 0 and 1.

A memory test runs a March C- test on every SRAM and destroys their contents. It is refused (``refused`` set,
nothing run) unless every slice is idle (no line outstanding, nothing queued) and the reissue queue is empty. While
it runs, every request is held and a start written to MBIST_CONTROL is ignored. ``done`` and the
``memory test done`` interrupt bit are set when it ends, with the failed SRAMs in bits 29:16.

IRQ_STATUS, IRQ_ENABLE and TABLE_INDEX are kept in the register port. A reset of the register port clears them,
and a core reset keeps them. The forced-failure bits, LINK_STATUS, QUEUE_STATUS, DRAIN_CYCLES, the counters,
TABLE_ENTRY and MBIST_STATUS are read from the core. They read zero while the core is in reset, and a reset of the
register port keeps them.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asserted asynchronously and released synchronously inside the block, two
cycles of their own clock after the pin rises. The link slices see the core reset through a further register, so
``linkN_active`` falls within three cycles after ``core_rst_n`` falls and the slices leave reset one cycle after the
top's own logic. No port accepts a transfer while the logic behind it is in reset:
``home_req_ready`` and every ``linkN_active`` are low while the core is in reset, and ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low while the register port is in reset. No response is offered during a
reset either: ``home_rsp_valid`` and ``home_cpl_valid`` are low from the moment ``core_rst_n`` falls, and
``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` from the moment ``axi_rst_n`` falls.

A reset of the core alone clears the slices, the reissue queue, the bucket table (to every bucket on its home link,
no holds) and the link states (every link live unless its ``linkN_up`` is low or its forced-failure bit is set, in
which case it starts failed with nothing to drain). The link states are taken from ``linkN_up`` as it was two cycles
before ``core_rst_n`` rises, and a change after that is handled after the reset like any other failure or recovery.
Every outstanding line is forgotten and no completion is sent for it. DRAIN_CYCLES and the counters restart from
zero. A link that starts failed after a core reset sets no interrupt status bit.

A write to FAIL_SET or FAIL_CLEAR while the core alone is in reset is taken, and changes the forced-failure bits at
once. A write whose response has returned before ``core_rst_n`` rises is in the link states at the end of the
reset. One that completes later, but before the reset ends, is seen either there or as a forced failure or its
clearing just after the reset. A write to MBIST_CONTROL while the core is in reset is taken and starts no test, and
MBIST_STATUS reads zero until the reset ends. A core reset stops a running memory test, and MBIST_STATUS then reads
zero. A reset of the register port alone does not stop it, and its end sets ``done`` and, unless the register port
is still in reset then, IRQ_STATUS bit 8.

A reset of the register port alone clears the AXI4-Lite port and the registers kept there, and leaves the core
running on its current table. A forced failure is kept in the core and stays in force until it is cleared by a write
to FAIL_CLEAR after the reset. IRQ_ENABLE is cleared, so ``irq`` is low.

The first cycle after a reset ends can carry a transfer: a request can be sent in the first cycle in which
``home_req_ready`` is high, an AXI4-Lite access in the first cycle in which its ready is high, and a link credit in
the cycle after ``linkN_active`` rises.
