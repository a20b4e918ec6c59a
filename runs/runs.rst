Runs
====

One row for each run that decided something. Slack is at SS (setup) and, where given, FF (hold), in ps; area is
the cell area without SRAMs. Figures before routing rest on estimated parasitics and are estimates.

=== ============ ========== ============== ======= ======== ============= ========= ====== ========== ==============================
No  Level        Commit     Stage reached  WNS     TNS      Hold          Overflow  DRC    Area um2   Record
=== ============ ========== ============== ======= ======== ============= ========= ====== ========== ==============================
1   link_slice   7b0ca12    placement      -3.0    -11.5    +7.5 (ideal)  --        --     5,030      01_slice_first_placement
2   link_slice   acb2b9f    synthesis      --      --       --            --        --     3,332      02_tracker_ways
3   fagnano      55dc419    bench          --      --       --            --        --     --         03_bench_third_failure
4   link_slice   4bdd00b    placement      -6.5    -27.9    --            --        --     3,448      04_slice_place_two_ways
5   link_slice   4bdd00b    clock tree     -1.4    -1.4     17.5 / 3.1    --        --     4,615      04_slice_place_two_ways
6   fagnano      4bdd00b    placement      -34.7   -37.4    --            --        --     --         05_top_placement
7   link_slice   4bdd00b    global route   +0.4    0.0      16.1 / 7.9    0         --     4,634      06_slice_global_route
8   link_slice   4bdd00b    detailed route --      --       --            --        2,549  4,634      07_slice_rows_and_tree
9   link_slice   f5a7045    clock tree     +0.8    0.0      9.8 / 6.1     --        --     4,663      07_slice_rows_and_tree
10  link_slice   f5a7045    global route   -0.1    -0.1     3.4 / 4.9     0         --     4,690      07_slice_rows_and_tree
11  fagnano      0dfa10d    placement      +1.2    0.0      --            --        --     --         07_slice_rows_and_tree
12  link_slice   f5a7045    detailed route -48.6   -2,458   4.4 / -2.6    0         0      4,690      07_slice_rows_and_tree
13  fagnano      b653025    clock tree     -0.9    -0.9     12.8 / 6.7    --        --     4,243      08_top_tree_and_global_route
14  fagnano      b653025    global route   +0.5    0.0      17.7 / 10.0   0         --     4,260      08_top_tree_and_global_route
15  link_slice   f5a7045    sign-off       -48.6   -2,458   4.0 / -2.6    --        0      4,690      07_slice_rows_and_tree
16  fagnano      7594e11    clock tree     +3.2    0.0      18.5 / 8.0    --        --     4,187      10_top_route_attempt
17  fagnano      7594e11    global route   +1.3    0.0      19.6 / 0.8    0         --     4,213      10_top_route_attempt
18  fagnano      7594e11    detailed route --      --       --            0         94,118 4,213      10_top_route_attempt
19  link_slice   ef65857    ECO            +2.5    0.0      5.6 / 3.4     --        0      4,690      09_slice_eco
20  link_slice   ef65857    sign-off       +2.5    0.0      9.3 / 3.4     --        0      4,690      09_slice_eco
21  fagnano      d4f70f6    placement      0.0     0.0      --            607       --     --         11_top_floorplan_band
22  fagnano      d4f70f6    clock tree     +1.9    0.0      11.6 / 8.7    --        --     4,267      11_top_floorplan_band
23  fagnano      a079194    global route   -355.7  -174,162 -101 / -101   0         --     4,267      11_top_floorplan_band
24  fagnano      4f4a0c7    clock tree     +1.1    0.0      11.6 / 8.7    --        --     4,273      12_top_clock_routing
25  fagnano      4f4a0c7    global route   -101.4  -10,523  17.0 / 2.8    0         --     4,574      12_top_clock_routing
26  link_slice   4f4a0c7    electrical ECO --      --       --            --        --     4,690      13_slice_electrical_eco
27  fagnano      4f4a0c7    detailed route --      --       --            0         0      4,574      14_top_route
28  fagnano      e252782    ECO            -154.9  -7,954   -9.3 / -29.1  --        0      4,574      14_top_route
29  fagnano      75242fd    sign-off       -154.9  -8,031   -1.5 / -24.5  --        0      4,574      15_top_signoff_and_clock_rebalance
30  fagnano      48f247b    global route   -72.2   -7,627   14.4 / -9.2   0         --     5,518      15_top_signoff_and_clock_rebalance
31  fagnano      48f247b    detailed route -169.0  -20,966  -4.3 / -32.8  0         0      5,518      15_top_signoff_and_clock_rebalance
32  fagnano      48f247b    ECO            -157.0  -15,145  6.6 / -29.6   --        0      5,518      16_top_grid_and_lead
33  fagnano      155f431    clock tree     +2.9    0.0      12.9 / 8.5    --        --     4,363      16_top_grid_and_lead
34  fagnano      155f431    global route   -59.8   -3,873   17.5 / 5.5    0         --     5,568      16_top_grid_and_lead
35  fagnano      155f431    detailed route -129.1  -9,466   -25.7 / -28.9 0         0      5,568      16_top_grid_and_lead
36  fagnano      155f431    ECO            -118.9  -1,325   -12.5 / -25.9 --        0      5,568      16_top_grid_and_lead
37  link_slice   bce936e    global route   -0.8    -1.3     11.0 / 7.1    0         --     4,687      17_clean_rebuild
38  link_slice   bce936e    detailed route -33.6   -2,654   3.3 / -8.6    0         0      4,687      17_clean_rebuild
39  link_slice   bce936e    sign-off       -1.5    -3.0     -- / 2.7      --        0      4,687      17_clean_rebuild
40  link_slice   ae5eeb4    sign-off       +6.8    0.0      -- / 2.7      --        0      4,687      17_clean_rebuild
41  fagnano      bce936e    global route   -87.5   -11,725  10.9 / -3.4   0         --     5,472      17_clean_rebuild
42  link_slice   cabe835+   sign-off       --      --       --            --        0      4,693      18_latency_views_fanout
43  link_slice   c6d2d07    global route   -0.4    -0.4     13.2 / 8.0    0         --     4,713      18_latency_views_fanout
44  link_slice   cabe835+   sign-off       -5.3    -11.8    --            --        0      4,713      18_latency_views_fanout
45  link_slice   c6d2d07    sign-off       +21.7   0.0      -- / 3.1      --        0      4,713      18_latency_views_fanout
46  fagnano      c6d2d07    clock tree     -113.7  -8,763   9.7 / 8.4     --        --     4,404      18_latency_views_fanout
47  fagnano      c6d2d07    global route   -179.3  -33,244  11.7 / -4.0   0         --     5,170      18_latency_views_fanout
48  fagnano      c6d2d07    ECO            -176.1  -24,268  11.7 / -4.1   --        0      5,170      18_latency_views_fanout
49  fagnano      0e245cf    sign-off       -176.1  -24,190  -- / -4.1     --        0      5,170      18_latency_views_fanout
50  fagnano      74efa06+   clock tree     -203.5  -12,279  10.6 / 8.9    --        --     4,674      19_top_centre_registers
51  fagnano      fc7bb7f    clock tree     -133.7  -941     12.5 / 7.7    --        --     4,615      19_top_centre_registers
52  fagnano      fc7bb7f    global route   -199.4  -18,864  2.4 / -1.1    0         --     5,268      19_top_centre_registers
53  fagnano      fc7bb7f    ECO            -206.4  -8,865   4.7 / -17.6   --        0      5,268      19_top_centre_registers
54  fagnano      fc7bb7f    sign-off       -206.4  -8,623   -- / -17.6    --        0      5,268      19_top_centre_registers
55  fagnano      eb0afa0    clock tree     -101.8  -10,636  11.8 / 8.2    --        --     4,727      20_top_drain_ready_tree_edges
56  fagnano      581ccc6    global route   -115.7  -12,108  11.1 / 6.6    0         --     5,274      20_top_drain_ready_tree_edges
57  fagnano      581ccc6    ECO            -123.6  -3,326   5.7 / -11.0   --        0      5,274      20_top_drain_ready_tree_edges
58  fagnano      581ccc6    sign-off       -123.6  -3,290   -- / -6.1     --        0      5,274      20_top_drain_ready_tree_edges
59  link_slice   be7865b    sign-off       +21.7   0.0      -- / +3.1     --        0      4,713      21_make_signoff_rebuild
60  fagnano      be7865b    global route   -115.8  -13,060  11.1 / 6.6    0         --     5,287      21_make_signoff_rebuild
61  fagnano      be7865b    ECO            -113.0  -4,955   7.4 / -8.4    --        0      5,287      21_make_signoff_rebuild
62  fagnano      be7865b    sign-off       -113.0  -4,917   -- / -4.6     --        0      5,287      21_make_signoff_rebuild
63  link_slice   4666b88    final          +20.1   0.0      6.3 / 3.8     --        0      4,696      22_boundary_stations
64  link_slice   c497cbb    sign-off       +20.3   0.0      -- / +2.4     --        0      4,718      22_boundary_stations
65  fagnano      6ba0e40    placement      -0.9    -0.9     --            --        --     5,564      22_boundary_stations
66  link_slice   58ce7bf    sign-off       +19.9   0.0      -- / +1.7     0         0      4,715      23_tree_loops_and_clock_leaves
67  fagnano      00204e9    global route   -120.5  -2,138   +10.9 / -6.6  0         --     6,855      23_tree_loops_and_clock_leaves
68  fagnano      58ce7bf    final          -25.5   -57.2    -19.8 / -23.7 --        0      6,855      23_tree_loops_and_clock_leaves
69  fagnano      58ce7bf    sign-off       -21.1   -43.9    -36.4 / -37.0 --        0      6,855      23_tree_loops_and_clock_leaves
70  link_slice   f9109ff    sign-off       +19.9   0.0      -- / +1.7     0         0      4,715      24_register_port_reset
71  fagnano      f36586a    tree           +2.3    0.0      +15.6 / +5.3  --        --     6,806      24_register_port_reset
72  fagnano      f36586a    grt unrepaired -261.1  -18,280  -49.7 / -42.8 0         --     6,826      25_top_hold_repair_and_bench_time
73  fagnano      40dbf5b    global route   -189.9  -1,688   +19.4 / +4.1  0         --     7,445      26_station_capture_clock
74  link_slice   c571f8f    sign-off       +19.9   0.0      -- / +1.7     0         0      4,715      27_top_margin_repair_scan_inputs
75  fagnano      c571f8f    clock tree     +3.9    0.0      +12.3 / +8.5  --        --     6,483      27_top_margin_repair_scan_inputs
76  fagnano      d36989e    global route   -47.7   -133.9   +4.4 / -2.1   0         --     6,987      27_top_margin_repair_scan_inputs
=== ============ ========== ============== ======= ======== ============= ========= ====== ========== ==============================
