# Placed top level: the planned critical paths, global routing congestion and a picture of the layout

source flow/session.tcl

read_libraries $place_corner
read_db $::env(FLOW_CHECK_DB)
read_constraints constraints/$design.func.sdc
unset_case_analysis [get_ports $scan_enable]
source $kit_dir/setRC.tcl
estimate_parasitics -placement

# Decision register in each partition to the home port's answer register
set report $results/3_place_paths.rpt
file delete $report
foreach slice [lsort [lmap inst [get_cells -filter "ref_name == $slice_master" *] {get_full_name $inst}]] {
  report_checks -path_delay max -through [get_pins $slice/xbar_rsp_*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

# Steering: request input register, hash and bucket table read, then the registers of edge 1
report_checks -path_delay max -from [get_cells u_home_port/in_*_reg*] -to [get_pins u_steering/*_reg*/D] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
utl::info FLW 85 "paths in $report"

# Congestion at global routing, without repair, with the routing stage's layers and adjustment
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
if {[info exists upper_layer_adjustment]} {
  set_global_routing_layer_adjustment {*}$upper_layer_adjustment
}
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $results/3_place_congestion.rpt \
  -verbose

# Pictures of the placed top and of its routing congestion. Cells are drawn only above a few pixels, so the
# resolution is fine. Batch mode takes the display settings as options.
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false}]
save_image -resolution 0.15 {*}$hidden $results/3_place_layout.png
save_image -resolution 0.15 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} $results/3_place_congestion.png
utl::info FLW 86 "pictures in $results/3_place_layout.png and $results/3_place_congestion.png"
