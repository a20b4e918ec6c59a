# Snoop during a fast failure and recovery

A snoop received on a link shortly before `linkN_active` falls must get no reply once the link is active
again, even when the link recovers one or two cycles after its drain. The link layer discards the snoop
while `linkN_active` is low, so a later reply would answer a snoop that the peer no longer has. The case
covers review finding C2 and is meant for the testbench (`tb/`), where it is not yet written.

## Setup

- Completions come back 8 to 40 cycles after their request, no random snoops, the home agent idle.
- Link 2's tracker is empty in every round, so its drain has a fixed length.
- F is the first cycle in which `link2_active` is low. Cycles are counted in `core_clk` at the top ports.

## Round

1. Write FAIL_SET = 0x4 starting in cycle W.
2. 20 cycles after that write has completed, write FAIL_CLEAR = 0x4, which falls inside the drain.
3. In the snoop's cycle (below), send one snoop header on `link2_rx` (opcode snoop, a new peer tag).
4. Wait for `link2_active` to fall and rise again, then for the table and the links to settle.

F − W is fixed for a given bench. A first round without a snoop measures it as D, and later rounds send
their snoop at W + D − k. At commit 6dd7eb6 D was 85 or 86, depending on the phase of `axi_clk`.

Each round is run for k from 24 down to 0 and for two lines:

| Line | Path in the top | Reply when one is due |
| --- | --- | --- |
| a line in a bucket of home link 0 (such as `line_for(0, 30)`) | queried in slice 0 | snoop_miss |
| a line in a bucket of home link 2 (such as `line_for(2, 30)`) | held by link 2's failure, retry from the router | snoop_retry |

## Variants

| Variant | How | `link2_active` |
| --- | --- | --- |
| two-cycle low | the round as above | low in F and F+1, high from F+2 |
| one-cycle low | before the round, withhold link 0's completions, accept 3 reads on link 0, and run one round without a snoop. Link 2's buckets then start to move back and wait for link 0's lines, so in the next round link 2 names no table row, gets no failure hold and recovers at once. Release link 0's completions after the round. | low in F only, high from F+1 |
| parked replies | stop link 2's transmit credit returns, send 24 snoops on link 2 every 14 cycles (both lines in turn), then run one round without a snoop, and resume the credits after `link2_active` rises | low in F and F+1 |

In the parked variant link 2 uses its 16 transmit credits on the first 16 replies. The next replies then wait
in the slice's reply buffer, in the station's reply register and in the router, and the remaining snoops in
the receive buffer.

## Expected result

- No snoop reply (opcodes 5 to 7) goes out on `link2_tx` from cycle F on for a snoop received before F. The
  reference model's check for a reply with no snoop waiting covers this, and it must not fire.
- A snoop received early enough is answered before F. Every snoop that the link agent sends after
  `link2_active` rises is answered once, with the rule of the interface specification, section Snoops.
- Nothing else changes: the drain time, the interrupt status and the table at the end are as in any forced
  failure with an empty tracker.

For reference, a trial of this case at commit 6dd7eb6 (with STATION_STAGED at 6'b010000 and also at 6'b110000)
gave these cycles at the link 2 ports, for the same results in both variants:

| Snoop on `link2_rx` | Retry line | Queried line |
| --- | --- | --- |
| F−24 to F−17 | reply at F−k+10 | reply at F−k+16 |
| F−16 to F−11 | reply at F−k+10 | no reply |
| F−10 to F−1 | no reply | no reply |
| planned for F, sent by the link agent at F+4 (F+3 in the one-cycle variant) | 10 cycles later | 16 cycles later |

These cycles are this design's latencies and not part of the specification, so the testbench should check only
the rule above.

## Why the range of k matters

The same trial failed on three weakened designs, each time with a reply to a dropped snoop after F:

| Weakened design | Failing snoops |
| --- | --- |
| the router watches the source's enable from its lookup instead of its grant | F−6, one-cycle low |
| the router watches it only from the cycle after the station reports the take (the case of C2) | F−6 and F−7 in both variants |
| the station drops a held reply by its own enable copy while the slice's enable bypasses the station | F−14 and F−8, one-cycle low |

So the sweep must include k from about 5 to 16 in both variants. The trial ran for 46,380 cycles, more than
the bench's default watchdog of 40,000, and the bench already has its twelve runs, so the case has to fit into an
existing run with a shorter sweep (k from 4 to 18 takes about 15 rounds of 300 cycles and 15 of 520 cycles for
each line).
