source flow/session.tcl

read_routed_stage $results/5_1_grt.odb

# detailed route, from the guides in the global route's database. A marker report every five iterations shows
# where a slow run is stuck.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
if {![grt::have_routes]} {
  utl::error FLW 76 "5_1_grt.odb holds no global route"
}
detailed_route -output_drc $results/5_route_drc.rpt -output_maze $results/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::info FLW 70 "detailed route: $markers markers"
if {$markers > 0} {
  # A route with markers left is kept for an ECO round on it, under a name that the next stage doesn't read.
  write_db $results/5_route_markers.odb
  utl::error FLW 71 "$markers routing markers left, see 5_route_drc.rpt and 5_route_markers.odb"
}
check_antennas -report_file $results/5_route_antennas.rpt

# Every signal net with two or more pins must be routed.
set open [unrouted_nets]
if {$open} {
  utl::error FLW 72 "$open nets have no wires after detailed route"
}

report_design_area
write_stage 5_route
