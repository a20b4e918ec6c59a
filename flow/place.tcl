source flow/session.tcl
source flow/scan.tcl

read_libraries $place_corner
read_db $results/2_pdn.odb
read_constraints constraints/$design.func.sdc

# The flow leaves the scan enable free, so that shift paths are timed and later get hold repair.
unset_case_analysis [get_ports $scan_enable]

source $kit_dir/setRC.tcl
set_dont_use $place_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pin in the middle of the south edge, on an M5 track
set die [$block getDieArea]
set middle [expr {([$die xMax] + [$die xMin]) / 2}]
set middle [expr {(($middle - 12) / 48) * 48 + 12}]
place_pin -pin_name $clock_port -layer $pin_layer -location [list [expr {double($middle) / $dbu}] 0] \
  -pin_size {0.024 0.084} -force_to_die_boundary

# pin sides
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] isSpecial] || $name eq $clock_port} continue
  if {[matches $north_pins $name]} {
    lappend north $name
  } elseif {[matches $south_pins $name]} {
    lappend south $name
  } else {
    utl::error FLW 40 "port $name has no side in the settings"
  }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

# A level with a pin plan of its own (the top) replaces the two sides here.
if {[info exists pin_plan]} {
  source $pin_plan
}

repair_tie_fanout -separation 2 [get_lib_pins [lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 2 [get_lib_pins [lindex $tie_high 0]/[lindex $tie_high 1]]

# Placement without pins gives the flops the locations that the chains are stitched by. The ports then get
# their buffers, scan ports included, and the pins go near their logic.
global_placement -skip_io -density $place_density
scan_stitch
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks
remove_buffers
buffer_ports
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup
# The repairs put some of their buffers on a station's nets into its group, wherever they stand, and the
# legaliser can't bring one from the middle of the band into the strip. A group keeps only its station's cells.
if {[info exists station_groups]} {
  foreach {slice station} $station_groups {
    set group [$block findGroup $station]
    foreach inst [$group getInsts] {
      if {![string match $station/* [$inst getName]] && ![string match $station.* [$inst getName]]} {
        $group removeInst $inst
      }
    }
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers need their supply pins joined before the grid is checked.
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 42 "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/3_place_$net.rpt
}

estimate_parasitics -placement
require_constrained

# timing with estimated wires
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $results/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/3_place_hold.rpt
report_design_area

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
utl::info FLW 43 [format "placed: %d cells, %.1f%% SLVT, worst setup slack %.1f ps, total negative slack %.1f ps" \
  $cells [expr {100.0 * $slvt / $cells}] $worst $total]
if {$worst < $setup_slack_target} {
  utl::warn FLW 44 "worst setup slack $worst ps misses the placement target of $setup_slack_target ps"
}
if {$slvt > $slvt_share_limit * $cells} {
  utl::warn FLW 45 "SLVT cells exceed [expr {100 * $slvt_share_limit}]% of the cells"
}

write_stage 3_place
