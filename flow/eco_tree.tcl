# Clock tree ECO of the timing ECO stage, sourced by eco.tcl
# The clock buffers on the way to a sink later than the latency limit less eco_tree_margin go to SLVT, each the
# nearest to the root whose every sink stays later than that target less eco_tree_floor, so that no sink becomes
# the earliest. One cell a late sink each round, then the tree is timed again. A swap changes no wire.
#
# At the top the partitions' clock pins are not sinks here: their branch leaves the port on its own buffers, and
# only the top's register and SRAM trees of both clocks are swapped. The top's delay buffers stay as they are:
# they hold axi_clk and the register tree to the flops that they exchange data with, and on run 23's global-route
# database their swaps took axi_clk's flops 50 ps ahead of those partners. The top's settings give no margin of its own
# for this, so it takes 10 ps under its 595 ps limit, with a floor 50 ps under that: in run 23 the top's latest
# flops were 611.7 ps at SS on global-route wires (axi_clk and one register branch of the reissue crossbar), 120 ps
# after the flops that they exchange data with, and the partitions' flops lay from 498.3 to 564.5 ps.
if {![info exists eco_tree_margin]} {
  set eco_tree_margin 10
}
if {![info exists eco_tree_floor]} {
  set eco_tree_floor 50
}

proc sink_latencies {corner} {
  set skip [list $::macro_master]
  if {[info exists ::slice_master]} {
    lappend skip $::slice_master
  }
  set clocks [list $::clock_port]
  if {[info exists ::tree_clocks]} {
    set clocks $::tree_clocks
  }
  set times {}
  set registers [::clock_arrival::latencies $skip]
  foreach clock $clocks {
    dict for {pin corners} [dict get $registers $clock] {
      dict set times [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  foreach inst [macro_instances] {
    set pin [sta::find_pin "[$inst getName]/clk"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict set times [$inst findITerm clk] [sta::time_sta_ui [dict get $arrivals $::clock_port $corner]]
  }
  return $times
}

# The clock cells (database instances) from the root down to a sink's clock pin; gates are passed, not listed
proc clock_path {iterm} {
  set sink $iterm
  set cells {}
  while 1 {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set cells [linsert $cells 0 $inst]
      set iterm [$inst findITerm A]
    } else {
      utl::error FLW 107 "the clock path of [[$sink getInst] getName] passes $master [$inst getName]"
    }
  }
  return $cells
}

set tree_swaps 0
if {$eco_mode eq "func"} {
  set target [expr {$clock_latency_limit - $eco_tree_margin}]
  set floor [expr {$target - $eco_tree_floor}]
  set paths {}
  set sinks_of {}
  foreach sink [dict keys [sink_latencies SS]] {
    set path [clock_path $sink]
    dict set paths $sink $path
    foreach cell $path {
      dict lappend sinks_of $cell $sink
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set times [sink_latencies SS]
    set late [dict filter $times script {sink time} {expr {$time > $target}}]
    if {![dict size $late]} break
    set chosen {}
    dict for {sink time} $late {
      foreach cell [dict get $paths $sink] {
        set parts [flavour_of [[$cell getMaster] getName]]
        if {$parts eq {} || [lindex $parts 1] eq "SL"} continue
        if {[string match clock_delay_buffer_* [$cell getName]]} continue
        set earliest [tcl::mathfunc::min {*}[lmap other [dict get $sinks_of $cell] {dict get $times $other}]]
        if {$earliest >= $floor} {
          lappend chosen $cell
          break
        }
      }
    }
    set chosen [lsort -unique $chosen]
    if {![llength $chosen]} break
    foreach cell $chosen {
      lassign [flavour_of [[$cell getMaster] getName]] stem
      $cell swapMaster [[ord::get_db] findMaster ${stem}SL]
      incr tree_swaps
    }
    utl::info FLW 108 [format "tree round %d: %d sinks over %.1f ps, latest %.1f ps; %d clock cells to SLVT" \
      $round [dict size $late] $target [tcl::mathfunc::max {*}[dict values $times]] [llength $chosen]]
  }
  set times [sink_latencies SS]
  utl::info FLW 109 [format "tree: %d clock cells to SLVT; SS sinks %.1f to %.1f ps" $tree_swaps \
    [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]]]
}
