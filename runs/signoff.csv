name,figure,value
fagnano,bench_accepted_per_kcycle,302.7
fagnano,bench_cycles,4854
fagnano,bench_degraded_accepted_per_kcycle,558.5
fagnano,bench_degraded_snoop_wait_max,177
fagnano,bench_degraded_snoop_wait_mean,67.2
fagnano,bench_drain_cycles,79
fagnano,bench_failover_end_ns,2832.5
fagnano,bench_failover_start_ns,2651.5
fagnano,bench_steered_per_kcycle,1000
fagnano,bench_third_failure_drain_cycles,80
fagnano,bench_waited_drain_cycles,147
fagnano,cell_area_um2,6854.51
fagnano,core_area_um2,155828
fagnano,die_area_um2,157913
fagnano,excepted_endpoints,16
fagnano,exceptions,6
fagnano,hold_slack_ns,-0.037048
fagnano,max_delays_ns,1
fagnano,period_ns,1
fagnano,power_mw,132.252
fagnano,setup_slack_ns,-0.021083
fagnano,synth_cells,31345
fagnano,timed_endpoints,35874
fagnano,wire_length_um,1.36239e+06
link_slice,bench_accepted_per_kcycle,302.7
link_slice,bench_cycles,4854
link_slice,bench_degraded_accepted_per_kcycle,558.5
link_slice,bench_degraded_snoop_wait_max,177
link_slice,bench_degraded_snoop_wait_mean,67.2
link_slice,bench_drain_cycles,79
link_slice,bench_failover_end_ns,2832.5
link_slice,bench_failover_start_ns,2651.5
link_slice,bench_steered_per_kcycle,1000
link_slice,bench_third_failure_drain_cycles,80
link_slice,bench_waited_drain_cycles,147
link_slice,cell_area_um2,4715.16
link_slice,core_area_um2,15868
link_slice,die_area_um2,16449.8
link_slice,excepted_endpoints,0
link_slice,exceptions,4
link_slice,hold_slack_ns,0.001714
link_slice,period_ns,1
link_slice,power_mw,22.0469
link_slice,setup_slack_ns,0.019913
link_slice,synth_cells,24972
link_slice,timed_endpoints,28016
link_slice,wire_length_um,306879
