# Stage 5_2, electrical ECO on the routed database, ahead of the timing ECO (flow/eco.tcl). Nets over their slew
# or capacitance limits on the extracted wires get a buffer or a larger driver from repair_design; only the
# new cells move, and only the nets whose pins changed or moved are routed again, by the global router's
# incremental mode and detailed routing from the routed database.
#   FLOW_STEP=extract  extracts the routed wires of 5_route.odb into 5_2_drv_in.spef (the extraction rewrites
#                      the wires' encoding in its session, so that session writes no database)
#   FLOW_STEP=repair   repairs, routes the changed nets and writes 5_2_drv.odb; with no net over a limit it
#                      writes the routed database as read (make renames the .part file)
source flow/session.tcl

set step $::env(FLOW_STEP)
read_routed_stage $results/5_route.odb
set_dont_use $place_dont_use
set spef $results/5_2_drv_in.spef

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef.part
  file rename -force $spef.part $spef
  utl::report "routed wires of 5_route.odb extracted"
  exit
}
if {$step ne "repair"} {
  utl::error FLW 110 "FLOW_STEP must be extract or repair, not $step"
}

# Places and masters before the repair, and the wires' encoding of each net (wire_digest)
proc placement_of {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}
set before [placement_of]
set wires_before [wire_digest]

# The resizer re-estimates the nets that it changes from their placement; every other net keeps its extracted
# wires, one read for each corner. The global router's incremental mode takes the nets that change.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
if {![grt::have_routes]} {
  utl::error FLW 111 "5_route.odb holds no global route for the incremental route"
}
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Pins over a slew or capacitance limit at any corner, counted in the checker's report (its fanout count
# crashes this OpenROAD when no fanout limit is set, and the constraints set none)
proc electrical_misses {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set misses [regexp -all -line {\(VIOLATED\)\s*$} [read $file]]
  close $file
  return $misses
}
set misses [electrical_misses $results/5_2_drv_before.rpt]
utl::info FLW 112 "electrical limits on the routed wires: $misses misses"
if {$misses == 0} {
  write_stage 5_2_drv
  exit
}

repair_design -verbose

# Only the new and resized cells move: every other cell is held while they are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 3] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets to route again: every net on a cell that came, moved or changed its master
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} [dict remove $before {*}[lmap inst [$block getInsts] {$inst getName}]] {
  utl::error FLW 113 "the repair removed $name"
}
set cleared 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 114 "[dict size $changed] nets changed by the repair, $cleared of them with wires cleared"
global_route -end_incremental -congestion_report_file $results/5_2_drv_congestion.rpt
detailed_route -output_drc $results/5_2_drv_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::info FLW 115 "detailed route after the repair: $markers markers"
if {$markers > 0} {
  utl::error FLW 115 "$markers routing markers left, see 5_2_drv_drc.rpt"
}

# Every signal net with two or more pins must be routed; nets routed again outside the changed set are counted,
# since the router may move a neighbour's wire.
set open [unrouted_nets]
if {$open} {
  utl::error FLW 116 "$open nets have no wires after the repair's route"
}
set others 0
set wires_after [wire_digest]
dict for {name count} $wires_before {
  if {[dict exists $changed $name]} continue
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] != $count} {
    incr others
  }
}
utl::info FLW 117 "electrical ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, \
[dict size $changed] nets routed again, wires of $others other nets changed by the router"

# The changed nets on their global route's estimate, the rest on the extracted wires
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $spef
}
utl::info FLW 112 "electrical limits after the repair:\
 [electrical_misses $results/5_2_drv_after.rpt] misses (changed nets estimated)"
report_stage_summary 5_2_drv
write_stage 5_2_drv
