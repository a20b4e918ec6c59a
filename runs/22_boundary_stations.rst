Boundary stations: every wire between the centre and a partition registered (run 22)
=====================================================================================

Run 21 left the top's setup at SS at -113.0 ps (flat -169.1 ps), on paths that ran from centre logic straight to
a partition pin across the band. Six top builds with local fixes had stayed between -113 and -206 ps, so this
run changed the design: every signal between the centre block and a slice now passes a register in that slice's
station, in both directions (specification, section Boundary stations). This record gives what was changed, how
it was checked, and the top's first placement and tree with the stations. The top was not routed in this run.

RTL
---

- Stations (``slice_station``, replacing ``request_station``): a register for every signal in both directions,
  the slice's reset copy, the station's copy of ``ctl_link_enable``, and the query and reply registers that hold
  a transfer until the slice takes it. Only the bits that the partition drives are registered (a completion's
  tag and line, 54 bits of a drain entry). At the first floorplan, the full-width registers gave 92 endpoints
  with no timing, behind the partition's tied outputs.
- Completions: the home port grants one slice at a time, from the room in a shared four-place buffer with every
  grant in flight reserved.
- Drain entries, fetch and free: the walker's room reserves three readies in flight, the fetched data is on the
  trunk seven cycles after the decision, and the queue head leaves from the schedule's decision register (the
  head loop of -81.9 ps in run 21 now ends at a register). A drain token leaves at stage 1. A reissued line or
  epoch token for a link that is no longer live is dropped at its station and comes back as held.
- Snoops: the router grants by one-cycle pulses, loads queries and replies into the stations, and marks a snoop
  lost if its link's enable is low at any time from the grant to the reply's load.
- Control: ``link_up``, ``degraded`` and ``busy`` are registered again at the centre, and the drain port passes to
  the next failing link in the cycle that the drain done arrives. An early drain token request, one cycle before
  the failure mark, was tried and left out: the path assertion failed in the ``mixed`` runs, because the token
  met a new request steered in the cycle before the mark.
- Partition: the fetch is registered at the pin before the bank port (fetch data now three and four cycles after
  the fetch), so no partition input drives a clock-gate enable in the cycle it arrives.
- Test ports: the partitions' chain outputs are held low while ``scan_en`` is low, so in function no path runs
  from a partition across the die to ``scan_out`` (run 21: ``scan_out[14]`` -39.8 ps).

Checks of the RTL
-----------------

The bench (``signoff run signoff/fagnano.toml --only design,bench,mutants,coverage -j 4``) at b61a5f5 passes its
12 runs in 33 s, coverage passes (lines 100%, branches 99.6%), and mutants catch 29 of 30 and 17 of 20 in control
logic (survivors 23, 94, 98 and 105; 94, one step of the snoop router's round robin stuck at 0, is new)::

    figures: bench_steered_per_kcycle=1000 bench_accepted_per_kcycle=302.7 ... bench_drain_cycles=79
    bench_third_failure_drain_cycles=80 ... bench_waited_drain_cycles=147

The drain goal is now judged on the worst case: every drain prints ``drain_cycles``, and the ``reissue`` and
``reissue_rows`` runs fail two links together while a third link's writebacks are reissued, at ten offsets
(``bench_max_drain_cycles`` 147 against 150; 150 to 153 on the RTL before the drop of lines to a failed link).
The plan's review of the change (C1 to C7) and an independent review of the changed specification (D1 to D14)
are in the design review document, each with the run that covers it. D3 (the core reset asserts
asynchronously and is used as a synchronous reset by the centre and the stations) stays open. The protocol
models, unchanged, pass (``make model`` at 43367ca, rumur installed from the distribution's packages).

Partition
---------

The partition's first build with the fetch register (at 4666b88, eight threads) routed with no marker and gave
SS setup +20.1 ps and FF hold +3.8 ps, but its die came out 180.306 um wide, over the outline frozen at RTL freeze
(``die_area_um2`` 16,455 against the goal of 16,450). The floorplan now keeps the frozen outline
(``core_outline`` in the partition's settings; the derived utilization is 54.0%, as planned)::

    [INFO FLW-0016] frozen core 178.092 x 89.100 um: utilization 54.0% against 54.0% planned

The rebuild at c497cbb (eight threads, 1 h 52 min to GDS, then its views) routed with no marker::

    [INFO FLW-0063] SS: flops 284.5 to 339.1 ps, mean 311.6; SRAMs 305.0, 294.6, 306.0 ps; latency 339.1 ps, skew 54.6 ps
    [INFO FLW-0064] 6_final: SS setup 20.3/0.0 ps, hold 8.9/0.0 ps; FF setup 297.3/0.0 ps, hold -1.6/-1.6 ps; 33357 cells, 4718 um2, utilization 59.5%

``signoff run signoff/link_slice.toml -j 6`` on it (without ``--record``): SIGNOFF FAIL, 25 checks passing
(setup +20.3 ps at SS, hold +2.4 ps at FF, power 22.05 mW, ``die_area_um2`` 16,450; DRC, LVS, IR, equivalence,
routing and mutants among them) and three failing:

- clocks: clock slew at TT 63.2 ps on 9 of 6,131 pins against 60 ps, worst
  ``u_transmitter/g_queue[10].stored[21]_reg/CLK`` (run 18's tree met it). Open; the partition's tree or ECO
  stage is the place to fix it, in its next build.
- gatesim: every run from a random start stopped at the first clock edge on the crossbar's ``a_take``
  assertion, before the reset had acted (the reset synchroniser started high and the pin gave it no falling
  edge). The bench now drops the reset pins 1 ps after time 0, and ``signoff run
  signoff/link_slice.toml --only gatesim`` on the same netlists with the top's RTL of 7a5f962 passes 24 of 24.
- record: the figures moved from those recorded in runs/signoff.csv for run 18 (bench figures of the new
  design, power 22.05 against 21.50 mW), as they must after a design change; the run was not made with
  ``--record``, so nothing was written.

Top
---

The top was built at c497cbb and, after the failure below, at 6ba0e40, with the partition's views from the 180.306 um build
(placement, tree and global route are estimates for that reason; the top's die came out 759.618 um wide).

- Synthesis: 31,351 cells against the ceiling of 32,000 (25,632 before the change, at eb0afa0).
- The stations are held by placement groups in strips under their partitions (``flow/top_stations.tcl``). With
  20 um strips the legaliser stopped on one buffer that the repairs had put over ``u_slice0``'s lower edge,
  30 um from a legal row below the strip (DPL-0036, ``wire21983``, found in a copy of the stage that wrote its
  database before legalising). The strips are now 10 um high; 452 um2 of cells a station fill a quarter of one.
  A step that keeps only a station's own cells in its group was added to the placement script on a first
  guess of the cause, before that copy showed the buffer in no group; it stays as a guard.
- Placement: function-mode setup at SS with ``scan_en`` held low, on placement parasitics, is -0.9 ps with a
  total of -0.9 ps (run 21: -60.9 ps). The worst paths are now inside the centre (the snoop router's load
  registers, the fetch valid from the schedule's decision), not across the band::

      u_snoop_router/reply_load[3]_reg/D      947.8  948.6   -0.9 (VIOLATED)
      u_snoop_router/query_load[3]_reg/D      942.0  931.8   10.1 (MET)
      u_reissue_crossbar/fetch_valid[0]_reg/D 914.4  903.2   11.2 (MET)

  The flow's own figure (-77.6 ps) is the ``scan_en`` paths, which the flow leaves free.

- Tree stage: the tree was built and balanced (skew rounds at a flop mean of 439.9 to 442.9 ps and a latest flop
  at 554.2 ps at SS, on placement parasitics), and the partitions' clock branch was made (15 buffers). The
  latency balance that follows, which delays the top's flops or the branch until they meet the partitions',
  then ran for more than 100 minutes on one thread without printing its first round; a stack sample showed the
  timer's required-time search with clock reconvergence pessimism. It was stopped after 93 minutes, so the
  stage, global route and the rest were not reached. Why the balance's timing updates are so
  much slower with the stations than in run 21 was not found.

The placed top is in runs/fagnano_place.png: the stations in their strips under the partitions, the centre
block in the middle of the band, the queue SRAMs at the east end.

Not run
-------

Detailed route, ECO, the top's sign-off and the project's flat, clock and IR checks were not run on the new
design. The partition mirrored (MY) with its crossbar pins gathered towards the centre, and a smaller band, were
not tried. FLW-0114 was seen to fail on a bad input in a one-off trial: a clock buffer named with two
backslashes, which the timer can't name, on the partition's tree database::

    [ERROR FLW-0114] clock rebalance: no timing pin for probe\\/Y
