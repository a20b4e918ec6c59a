source flow/session.tcl

read_corner_libraries
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
free_scan_enable
source $kit_dir/setRC.tcl
set_dont_use $place_dont_use
set block [ord::get_db_block]

# Overflow left by global routing, from its congestion table and its report of overflowed places
proc check_overflow {text report} {
  if {[file exists $report]} {
    set file [open $report]
    set places [regexp -all -line {^violation type:} [read $file]]
    close $file
    if {$places} {
      utl::error FLW 73 "global route left overflow in $places places, see [file tail $report]"
    }
  }
  if {$text eq ""} return
  set table {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)}
  if {![regexp -line $table $text -> horizontal vertical total]} {
    utl::error FLW 74 "no congestion table in the global route's output"
  }
  utl::info FLW 75 "global route overflow: $total"
  if {$total > 0} {
    utl::error FLW 73 "global route left an overflow of $total"
  }
}

# Nets between the north strip and the band at a level with partitions. Over a partition only M7 runs
# upright, and its supply straps leave no track in some columns. Global routing of the placed top left one such
# net in a strap column over u_slice1 (overflow 161). A buffer in the nearest channel takes each of them round.
if {[info exists slice_master]} {
  set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set channels [lmap left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    expr {([lindex $left 2] + [lindex $right 0]) / 2}
  }]
  lassign [lindex $slices 0] slice_left slice_bottom slice_right slice_top
  set crossings {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set above 0
    set below 0
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[[$iterm getInst] isBlock]} continue
      incr above [expr {$y >= $slice_top}]
      incr below [expr {$y < $slice_bottom}]
      lappend xs $x
    }
    if {$above && $below} {
      lappend crossings [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    }
  }
  # insert_buffer crashes here (in its name uniquifier), so the buffer goes in through the database.
  set dbu [$block getDbUnitsPerMicron]
  set channel_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index 0
  foreach crossing $crossings {
    lassign $crossing net x
    set channel [lindex [lsort -real -index 1 [lmap centre $channels {list $centre [expr {abs($centre - $x)}]}]] 0 0]
    set buffer [odb::dbInst_create $block $channel_master channel_buffer_[incr index]]
    set output [odb::dbNet_create $block channel_net_$index]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        $bterm disconnect
        $bterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $channel [expr {($slice_bottom + $slice_top) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 77 "[$net getName] crosses the partitions: buffered in the channel at x = [format %.1f \
      [expr {double($channel) / $dbu}]] um"
  }
  global_connect

  # Global routing stopped with GRT-0183 (heap underflow in 3D maze routing) on a signal net at the top. The
  # tree's non-default rules come off, as that error went away without them elsewhere.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  detailed_placement

  # The partitions' clock branch keeps a free track on either side: {net pattern, spacing by layer (um)}
  if {[info exists branch_ndr]} {
    lassign $branch_ndr pattern spacing
    create_ndr -name clock_branch -spacing $spacing
    set count 0
    foreach net [$block getNets] {
      if {[string match $pattern [$net getName]]} {
        assign_ndr -ndr clock_branch -net [$net getName]
        incr count
      }
    }
    utl::info FLW 78 "$count partition clock branch nets spaced by $spacing"
  }
}

# Nets over the slew or capacitance limit are buffered first on placement parasitics, where no route has to
# follow each new buffer. Done after global route alone, with the routes updated for each buffer, the top's
# repair of its partitions' inputs ran for over 45 minutes without finishing.
# A level may ask for larger margins here than after global route (pre_grt_slew_margin, pre_grt_cap_margin).
estimate_parasitics -placement
if {[info exists pre_grt_slew_margin]} {
  repair_design -slew_margin $pre_grt_slew_margin -cap_margin $pre_grt_cap_margin
} elseif {[info exists grt_slew_margin]} {
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
} else {
  repair_design
}
detailed_placement

# global route
# global_route stops with an error on any overflow left after its own repair, so detailed routing never starts
# from an overflowed guide. Without -resistance_aware, clock branches between the channels detour round the
# tracker SRAM on M4 instead of crossing it on M6, which added 40 ps of latency at the slow corner.
set resistance_aware [expr {$grt_resistance_aware ? "-resistance_aware" : ""}]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
if {[info exists upper_layer_adjustment]} {
  set_global_routing_layer_adjustment {*}$upper_layer_adjustment
}
file delete {*}[glob -nocomplain $results/5_route_congestion*.rpt]
utl::teeStringBegin
global_route {*}$resistance_aware -congestion_report_file $results/5_route_congestion.rpt -verbose
check_overflow [utl::teeStringEnd] $results/5_route_congestion.rpt
estimate_parasitics -global_routing
report_clock_tree
report_stage_summary 5_global_route

# The top balances its clock again on these wires (flow/top_clock_rebalance.tcl).
if {[info exists grt_clock_plan]} {
  source flow/clock_procs.tcl
  source $grt_clock_plan
  # The buffers went in through the database, whose edits leave the estimator's record of nets to update
  # behind (repair_design then stopped with EST-0104). A placement estimate clears it; the global route one
  # then comes back.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  report_clock_tree
  report_stage_summary 5_global_route_rebalanced
}

# repair with global route parasitics
# A level may ask for slew and capacitance margins (percent) here: on the routed top of run 14, pins that this
# repair had left at the 320 ps limit came to 390 to 410 ps after extraction.
if {[info exists grt_slew_margin]} {
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
} else {
  repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$resistance_aware -congestion_report_file $results/5_route_congestion_repair.rpt
check_overflow "" $results/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
# A level may hold some output ports to a larger hold margin for the hold repair only, by a minimum output
# delay that much below the SDC's: {ports clock margin sdc} (ps), where sdc is the minimum output delay that the
# SDC gives them and that is set again after the repair.
if {[info exists output_hold_margin]} {
  lassign $output_hold_margin ports clock margin sdc_min
  set_output_delay {*}[at_mean_arrival $clock] -min [expr {$sdc_min - $margin}] [get_ports $ports]
  utl::info FLW 116 "hold margin $margin ps on [llength [get_ports $ports]] output ports"
}
# A level with partitions may hold the registers that capture the partitions' outputs to a larger hold margin
# for the repair only, by that much more hold uncertainty on their clock pins: {clock sdc margin} (ps), where
# sdc is the clock's hold uncertainty in the SDC, which a pin's uncertainty replaces.
set margin_clock_pins {}
set margin_scan_cells {}
if {[info exists partition_hold_margin] && [info exists slice_master]} {
  lassign $partition_hold_margin margin_clock margin_sdc margin_extra
  set partition_outputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend partition_outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
  }
  set near_paths [find_timing_paths -path_delay min -through $partition_outputs -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$hold_margin + $margin_extra}]]
  set near_endpoints {}
  foreach path $near_paths {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    lappend near_endpoints [get_full_name $endpoint]
    set capture [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock == 1"]
    if {[llength $capture] == 1 && [get_full_name [get_property $path endpoint_clock]] eq $margin_clock} {
      lappend margin_clock_pins $capture
    }
  }
  set margin_clock_pins [lsort -unique $margin_clock_pins]
  set near_endpoints [lsort -unique $near_endpoints]
  # The paths found above are not read again: a change of the constraints frees them.
  if {[llength $margin_clock_pins]} {
    set_clock_uncertainty -hold [expr {$margin_sdc + $margin_extra}] $margin_clock_pins
  }
  utl::info FLW 138 "hold margin $margin_extra ps more on [llength $margin_clock_pins] registers behind the partitions"
  # The margin is for the partitions' outputs. A scan input of those registers that no path from a partition
  # reaches is left out of this repair, since the margin on its clock pin would count against it too: in run 27's
  # trial on the placed partition's views the repair stopped gaining at -14.1 ps on such a scan input (fed by a
  # register of the same station) and went on inserting buffers with no change in the total. The repair after
  # this one holds those inputs to the plain margin. The scan input is the pin that flow/scan.tcl connects (SI).
  set scan_in_pin SI
  foreach pin $margin_clock_pins {
    set cell [get_cells -of_objects $pin]
    set scan_in [get_pins -quiet -of_objects $cell -filter "name == $scan_in_pin"]
    if {[llength $scan_in] == 1 && [lsearch -sorted -exact $near_endpoints [get_full_name $scan_in]] < 0} {
      set_disable_timing -from [get_property $pin name] -to $scan_in_pin $cell
      lappend margin_scan_cells [list $cell [get_property $pin name]]
    }
  }
  utl::info FLW 148 "[llength $margin_scan_cells] scan inputs of those registers left to the repair at the plain margin"
}
# A level may free hold buffer cells that its dont-use list bars, for this repair only (hold_buffer_cells).
if {[info exists hold_buffer_cells]} {
  unset_dont_use $hold_buffer_cells
}
report_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
if {[info exists output_hold_margin]} {
  set_output_delay {*}[at_mean_arrival $clock] -min $sdc_min [get_ports $ports]
}
if {[llength $margin_clock_pins]} {
  unset_clock_uncertainty -hold $margin_clock_pins
}
if {[llength $margin_scan_cells]} {
  foreach entry $margin_scan_cells {
    lassign $entry cell clock_pin
    unset_disable_timing -from $clock_pin -to $scan_in_pin $cell
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
}
if {[info exists hold_buffer_cells]} {
  set_dont_use $hold_buffer_cells
}
# The timing repairs check no slew or capacitance limit on what they change: on the routed top of run 19 the 25
# pins over the 320 ps slew limit at sign-off were each the one load of a long net behind one buffer, the
# buffers there 183 to 402 um from their loads on these wires against 80 to 194 um after the tree. The limits
# are repaired once more behind them, with the same margins.
if {[info exists grt_slew_margin]} {
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
} else {
  repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$resistance_aware -congestion_report_file $results/5_route_congestion_timing.rpt
check_overflow "" $results/5_route_congestion_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage_summary 5_global_route_repaired

# antennas
repair_antennas -iterations $antenna_iterations
check_placement -verbose

write_stage 5_1_grt
