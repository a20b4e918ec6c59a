Runs
====

One row for each run that decided something. Slack is at SS (setup) and, where given, FF (hold), in ps; area is
the cell area without SRAMs. Figures before routing rest on estimated parasitics and are estimates.

=== ============ ========== ============== ======= ======= ============= ========= ===== ========== =========================
No  Level        Commit     Stage reached  WNS     TNS     Hold          Overflow  DRC   Area um2   Record
=== ============ ========== ============== ======= ======= ============= ========= ===== ========== =========================
1   link_slice   7b0ca12    placement      -3.0    -11.5   +7.5 (ideal)  --        --    5,030      01_slice_first_placement
2   link_slice   acb2b9f    synthesis      --      --      --            --        --    3,332      02_tracker_ways
3   fagnano      55dc419    bench          --      --      --            --        --    --         03_bench_third_failure
4   link_slice   4bdd00b    placement      -6.5    -27.9   --            --        --    3,448      04_slice_place_two_ways
5   link_slice   4bdd00b    clock tree     -1.4    -1.4    17.5 / 3.1    --        --    4,615      04_slice_place_two_ways
6   fagnano      4bdd00b    placement      -34.7   -37.4   --            --        --    --         05_top_placement
7   link_slice   4bdd00b    global route   +0.4    0.0     16.1 / 7.9    0         --    4,634      06_slice_global_route
=== ============ ========== ============== ======= ======= ============= ========= ===== ========== =========================
