# Top clock balance on global route parasitics, sourced by global_route.tcl after the first global route
#
# The tree stage balances with placement parasitics. On the routed top of run 14 the clock came out otherwise
# (flat clock tree check at SS): the reissue queue's gated branches at 450 to 470 ps against the register
# tree's 500 to 582 ps, the partition pins 33 ps apart, and the top's flops spread over 160 ps where the tree's
# estimate had 60. Global route parasitics came within 25 ps of the routed ones there (run 12), so the same
# three moves are made again here, in rounds, each measured on the wires that global routing gives:
#
# - every partition pin is delayed to the latest one, by delay buffers beside the pin;
# - a clock gate's branch whose flops come early is delayed to the mean of the ungated flops, by delay buffers
#   ahead of the gate, which also gives the gate's enable that much more time;
# - a tree buffer whose output slew at the slow corner exceeds clock_grt_slew gets the strong buffer in its place
#   (run 19: clkbuf_5_31_0 drove 16 leaf buffers over 202 um of M6 and M7, 61 fF; its 80 ps edge made the leaf
#   buffers under it take 106 ps where others take 42, and their 200 flops the latest of the tree at 636 ps once
#   routed, against 519 ps at the tree stage);
# - an SRAM clocked more than clock_grt_sram_window ahead of the ungated flops' mean is delayed towards it, by
#   delay buffers ahead of its own clock buffer (run 19: the queue SRAMs at 469 ps on these wires and 426 ps
#   once routed, against the top's flops at 505 to 636 ps; their read paths had 459 ps to spare).
# - axi_clk's tree is moved to the mean of the core flops that it exchanges data with, by taking delay buffers
#   out of the chain behind its port, or adding some (clock_grt_axi_balance; flow/top_clock_axi.tcl).
#
# The top's tree as a whole is not moved against the partitions here. On run 14 the routed wires put the top's
# flops 27 ps later than global route parasitics did and the partitions' pins 25 ps earlier (those of u_slice0
# and u_slice1 35 ps earlier, u_slice2's 7 ps later), so a balance of the two on these wires would have moved the
# tree the wrong way. The report gives the partitions' flops as their pin's arrival plus the partition's own
# spread (slice_flop_latency), from the partition's clock tree check on its routed database.

set slow [lindex $corners 0]
set fast [lindex $corners 1]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set dbu [$block getDbUnitsPerMicron]

# Clock arrival of the top's core flops by clock gate ("" for ungated ones) and corner, and of each partition's
# clock pin by corner (ps)
proc rebalance_measure {} {
  set flops [dict get [::clock_arrival::latencies [list $::macro_master $::slice_master]] $::clock_port]
  array set times {}
  dict for {pin by_corner} $flops {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $::rebalance_gates [$inst getName]]} {
      set gate [clock_gate_of $inst]
      dict set ::rebalance_gates [$inst getName] [expr {$gate eq "" ? "" : [$gate getName]}]
    }
    set gate [dict get $::rebalance_gates [$inst getName]]
    dict for {corner time} $by_corner {
      lappend times($gate,$corner) [sta::time_sta_ui $time]
    }
  }
  set gated {}
  foreach key [lsort [array names times]] {
    regexp {^(.*),([^,]*)$} $key -> gate corner
    dict set gated $gate $corner $times($key)
  }
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} continue
    set vertex [lindex [[sta::find_pin "[$inst getName]/$::clock_port"] vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] $::clock_port] {
      dict set pins [$inst getName] $corner [sta::time_sta_ui $time]
    }
  }
  return [list $gated $pins]
}

# The strong buffer in a tree buffer's place, under its name, location and nets; the database's connect and
# destroy calls keep the timer and the incremental global route informed, as for the delay buffers.
proc strengthen_clock_buffer {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  set strong [odb::dbInst_create $block $master $name]
  [$strong findITerm A] connect $input
  [$strong findITerm Y] connect $output
  $strong setOrient $orient
  $strong setLocation {*}$location
  $strong setPlacementStatus PLACED
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# {first last} of the top's flops and of the partitions' flops at a corner
proc rebalance_spans {gated pins corner} {
  set top {}
  dict for {gate by_corner} $gated {
    lappend top {*}[dict get $by_corner $corner]
  }
  set at [lmap {name by_corner} $pins {dict get $by_corner $corner}]
  lassign [dict get $::slice_flop_latency $corner] early late
  return [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
    [expr {[tcl::mathfunc::min {*}$at] + $early}] [expr {[tcl::mathfunc::max {*}$at] + $late}]]
}

proc rebalance_report {label gated pins} {
  set figures {}
  foreach corner $::corners {
    lassign [rebalance_spans $gated $pins $corner] top_first top_last slice_first slice_last
    set at [lmap {name by_corner} $pins {format %.1f [dict get $by_corner $corner]}]
    set ungated [dict get $gated "" $corner]
    lappend figures [format "%s top flops %.1f to %.1f (ungated mean %.1f), partition pins %s, their flops %.1f to %.1f, span %.1f" \
      $corner $top_first $top_last [mean $ungated] [join $at /] $slice_first $slice_last \
      [expr {max($top_last, $slice_last) - min($top_first, $slice_first)}]]
  }
  utl::info FLW 111 "clock rebalance $label: [join $figures {; }] ps"
}

# Tree buffers ({inst slew loads}) whose output edge at the slow corner is slower than clock_grt_slew. A pin
# that the timer can't find stops the stage: a buffer would be left unjudged.
proc rebalance_slow_buffers {} {
  set found {}
  if {![info exists ::clock_grt_slew]} {
    return $found
  }
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set pin [sta::find_pin "[$inst getName]/Y"]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 114 "clock rebalance: no timing pin for [$inst getName]/Y"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_grt_slew} {
      lappend found [list $inst $slew [expr {[llength [$output getITerms]] - 1}]]
    }
  }
  return $found
}

# SRAMs ({inst time}) with their clock arrival at the slow corner (ps)
proc rebalance_sram_times {} {
  set found {}
  if {![info exists ::clock_grt_sram_window]} {
    return $found
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} continue
    set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
    lappend found [list $inst [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] $::clock_port \
      [lindex $::corners 0]]]]
  }
  return $found
}

if {[info exists clock_grt_slew]} {
  set strong_master [[ord::get_db] findMaster $clock_strong_buffer]
}
# axi_clk's flops and the core flops that they exchange data with
if {[info exists clock_grt_axi_balance] && $clock_grt_axi_balance} {
  source flow/top_clock_axi.tcl
  set latencies [::clock_arrival::latencies [list $macro_master $slice_master]]
  set axi_pins [dict keys [dict get $latencies axi_clk]]
  set axi_partners [axi_partner_pins [dict keys [dict get $latencies $clock_port]]]
  lassign [centre_of [[$block findBTerm axi_clk] getBBox]] axi_x axi_y
  set axi_x [expr {max($axi_x, double([[$block getCoreArea] xMin]) / $dbu + 1.0)}]
}
set rebalance_gates {}
set step $clock_delay_step
set rebalance_added 0
for {set round 0} {1} {incr round} {
  lassign [rebalance_measure] gated pins
  rebalance_report $round $gated $pins
  if {$round >= $clock_rebalance_rounds} break
  # tree buffers' edges and SRAM clocks, read before this round's edits
  set slow_buffers [rebalance_slow_buffers]
  set sram_times [rebalance_sram_times]
  if {[info exists axi_partners]} {
    set axi_mean [lindex [dict get [arrival_span $axi_pins axi_clk] $slow] 0]
    set partner_mean [lindex [dict get [arrival_span $axi_partners $clock_port] $slow] 0]
    utl::info FLW 125 [format "clock rebalance %d: %d axi_clk flops %.1f ps, %d core flops that they exchange data with %.1f ps, %d delay buffers behind axi_clk" \
      $round [llength $axi_pins] $axi_mean [llength $axi_partners] $partner_mean [llength [axi_root_chain]]]
  }
  global_route -start_incremental
  set changes 0

  # partition pins to the latest
  set latest [tcl::mathfunc::max {*}[lmap {name by_corner} $pins {dict get $by_corner $slow}]]
  dict for {name by_corner} $pins {
    set count [expr {int(round(($latest - [dict get $by_corner $slow]) / $step))}]
    if {$count < 1} continue
    set iterm [[$block findInst $name] findITerm $clock_port]
    lassign [centre_of [$iterm getBBox]] x y
    set loads [list $iterm]
    for {set index 0} {$index < $count} {incr index} {
      set loads [delay_ahead $delay_master $loads $x [expr {$y - 2.0}] clock_rebalance_buffer]
    }
    incr rebalance_added $count
    incr changes
    utl::info FLW 112 [format "%s: %d delay buffers ahead of its clock pin (%.1f ps before the latest pin)" $name \
      $count [expr {$latest - [dict get $by_corner $slow]}]]
  }

  # early gated branches to the ungated flops' mean
  set ungated [mean [dict get $gated "" $slow]]
  set top_latest [tcl::mathfunc::max {*}[lmap {gate by_corner} $gated {tcl::mathfunc::max {*}[dict get $by_corner $slow]}]]
  dict for {gate by_corner} $gated {
    if {$gate eq ""} continue
    set times [dict get $by_corner $slow]
    set count [expr {int(round(($ungated - [mean $times]) / $step))}]
    set count [expr {min($count, int(floor(($top_latest - [tcl::mathfunc::max {*}$times]) / $step)))}]
    if {$count < 1} continue
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    set loads [list [$inst findITerm CLK]]
    for {set index 0} {$index < $count} {incr index} {
      set loads [delay_ahead $delay_master $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        clock_rebalance_buffer]
    }
    incr rebalance_added $count
    incr changes
    utl::info FLW 113 [format "%s: %d delay buffers ahead of the gate (its %d flops %.1f ps, ungated %.1f ps)" $gate \
      $count [llength $times] [mean $times] $ungated]
  }

  # slow edges in the tree, as measured at the round's start
  foreach item $slow_buffers {
    lassign $item inst slew loads
    utl::info FLW 118 [format "%s: %.1f ps edge on %d loads at %s, %s in its place" [$inst getName] $slew $loads \
      $slow $clock_strong_buffer]
    strengthen_clock_buffer $inst $strong_master
    incr changes
  }

  # early SRAMs towards the ungated flops' mean
  foreach item $sram_times {
    lassign $item inst time
    set count [expr {int(round(($ungated - $clock_grt_sram_window - $time) / $step))}]
    if {$count < 1} continue
    set buffer [clock_driver [[$inst findITerm clk] getNet]]
    lassign [centre_of [$buffer getBBox]] x y
    set loads [list [$buffer findITerm A]]
    for {set index 0} {$index < $count} {incr index} {
      set loads [delay_ahead $delay_master $loads $x $y clock_rebalance_buffer]
    }
    incr rebalance_added $count
    incr changes
    utl::info FLW 119 [format "%s: %d delay buffers ahead of its clock buffer (clocked at %.1f ps, ungated flops %.1f ps)" \
      [$inst getName] $count $time $ungated]
  }

  # axi_clk's tree to the mean of the core flops that it exchanges data with, by the delay buffers behind its
  # port (run 20: the tree stage had them at 540 ps against 532.5 on placement parasitics; on these wires their
  # latest was 616.8 ps, and 639.4 ps once routed)
  if {[info exists axi_partners]} {
    set count [expr {int(round(($axi_mean - $partner_mean) / $step))}]
    if {$count > 0} {
      set chain [axi_root_chain]
      set count [expr {min($count, [llength $chain])}]
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        axi_chain_remove $inst
      }
      incr rebalance_added [expr {-$count}]
    } elseif {$count < 0} {
      set loads [[[$block findBTerm axi_clk] getNet] getITerms]
      for {set index 0} {$index < -$count} {incr index} {
        set loads [delay_ahead $delay_master $loads $axi_x $axi_y clock_delay_buffer]
      }
      incr rebalance_added [expr {-$count}]
    }
    if {$count != 0} {
      incr changes
      utl::info FLW 126 [format "axi_clk: %+d delay buffers behind its port (its flops %.1f ps, their core partners %.1f ps)" \
        [expr {-$count}] $axi_mean $partner_mean]
    }
  }

  detailed_placement
  global_route -end_incremental {*}$resistance_aware \
    -congestion_report_file $results/5_route_congestion_rebalance.rpt
  check_overflow "" $results/5_route_congestion_rebalance.rpt
  estimate_parasitics -global_routing
  if {!$changes} break
}
utl::info FLW 115 "clock rebalance: $rebalance_added delay buffers added (net of those taken out)"
