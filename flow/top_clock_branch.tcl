# Partition clock branch, latency balance and the test mode net, sourced by cts.tcl once the tree is built

set branch_master [[ord::get_db] findMaster $slice_clock_buffer]

# Far leaves
# The tree builder's clustering can hang flops far apart on one leaf net: in run 17 one leaf of three flops
# spanned 288 um (clknet_leaf_288_core_clk_regs), and its flops were the latest of the top's tree on placement
# and global route wires alike (540.9 and 563.6 ps at SS). A sink farther than leaf_reach (um, Manhattan) from
# its leaf buffer moves to the leaf net of the same tree (the same clock gate, or none) whose buffer is nearest
# to it, if that is less than half as far and has room for it. The axi_clk tree is small enough for the tree
# builder to end it in an H-tree level, whose leaf nets are named clknet_L_N__leaf; one of them reached 68 um
# to the AXI reset synchroniser in run 18, with a clock slew of 88 ps there at TT (limit 60 ps).
# In run 22 the register tree's level above its leaves was named clknet_L_N__leaf too; its loads, the leaf
# buffers, were taken for sinks and each was moved onto the net that it drives itself (114 loops, 0.4 um away),
# and the timer then ran for 93 minutes in the latency balance without a first round. A net that feeds another
# candidate net's driver is therefore an inner net, not a leaf, and no sink moves to a net that it drives.
set candidates {}
set tree_drivers {}
foreach net [$block getNets] {
  if {![regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+__leaf)_(.+)$} [$net getName] -> tree]} continue
  set driver [clock_driver $net]
  if {$driver eq ""} continue
  lappend candidates [list $tree $net $driver]
  dict set tree_drivers [$driver getName] 1
}
set leaves {}
set inner 0
foreach candidate $candidates {
  lassign $candidate tree net driver
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $tree_drivers [[$iterm getInst] getName]]} {
      set feeds_tree 1
      break
    }
  }
  if {$feeds_tree} {
    incr inner
    continue
  }
  dict lappend leaves $tree [list $net {*}[centre_of [$driver getBBox]]]
}
utl::info FLW 99 "far leaves: [llength $candidates] candidate nets, $inner of them feed the tree's own buffers and are not leaves"
set moved 0
dict for {tree nets} $leaves {
  foreach leaf $nets {
    lassign $leaf net x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [centre_of [$iterm getBBox]] sink_x sink_y
      set reach [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$reach <= $leaf_reach} continue
      set sink_inst [$iterm getInst]
      set best ""
      set best_reach [expr {$reach / 2.0}]
      foreach other $nets {
        lassign $other other_net other_x other_y
        if {$other_net eq $net || [llength [$other_net getITerms]] > $leaf_fanout} continue
        if {[clock_driver $other_net] eq $sink_inst} continue
        set other_reach [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_reach < $best_reach} {
          set best $other_net
          set best_reach $other_reach
        }
      }
      if {$best eq ""} {
        utl::info FLW 98 [format "%s: %s %.1f um from its leaf buffer, no nearer leaf" [$net getName] \
          [[$iterm getInst] getName] $reach]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      utl::info FLW 98 [format "%s: %s %.1f um from its leaf buffer, moved to %s (%.1f um)" [$net getName] \
        [[$iterm getInst] getName] $reach [$best getName] $best_reach]
    }
  }
}
utl::info FLW 99 "far leaves: $moved sinks moved to a nearer leaf net"

# Inner buffers out of the upper strip
# On global-route wires (runs 17 and 18) the register tree's inner nets in the band's upper strip, under the
# partitions' lower edge, took three to five times the delay of inner nets of the same length lower in the band:
# the strip is crowded with the stations' cells and the wires to the partitions' pins, and global routing took
# those nets down and round (clknet_5_10_0: 81 um of half-perimeter, 46.1 ps, routed down to 22 um below the
# strip and back). The tree's inner buffers there move down to clock_strip_gap (um) below the partitions' edge,
# so that their nets run below the strip and only the leaf buffers, beside their flops, stand in it.
if {[info exists clock_strip_gap]} {
  set edge [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    [$inst getBBox] yMin
  }]]
  set floor_y [expr {$edge - round($clock_strip_gap * $dbu)}]
  set lowered 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set top [expr {$y + [[$inst getMaster] getHeight]}]
    if {$top <= $floor_y} continue
    $inst setLocation $x [expr {$floor_y - [[$inst getMaster] getHeight]}]
    incr lowered
  }
  utl::info FLW 99 "$lowered inner clock buffers moved below [format %.1f [expr {double($floor_y) / $dbu}]] um"
}

set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set slow [lindex $corners 0]
set fast [lindex $corners 1]
set branch_count 0

# Buffers spread evenly along a straight run, the last one at its end
proc clock_run {input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::slice_clock_segment - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set net [clock_buffer $::branch_master slice_clock_buffer [expr {$x0 + ($x1 - $x0) * $step / $count}] \
      [expr {$y0 + ($y1 - $y0) * $step / $count}] $net]
  }
  return $net
}

# branch
# From the clock pin straight up the middle of the band to the branch's height, then out to the midpoint of
# each pair of partitions, on to below each pin and up to it. The arms are equal, since the partitions stand
# symmetrically about the clock pin. They run low in the band, where few wires cross it: run just under the
# partitions, among the stations and the wires to the centre block, global routing took them well round (an
# arm of 190 um to 525 um of wire) and the partitions' clock pins came 130 to 160 ps late at the slow corner.
# The pin itself drives only two buffers beside it, one for the register tree and one for the branch, since the
# wire to the tree's root made the branch about 25 ps later at the slow corner.
set port_net [[$block findBTerm $clock_port] getNet]
lassign [centre_of [[$block findBTerm $clock_port] getBBox]] port_x port_y
set start_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]
set register_loads [delay_ahead $branch_master [$port_net getITerms] $port_x $start_y]
set pins [lsort -real -index 1 [lmap iterm $slice_clock_pins {list $iterm {*}[centre_of [$iterm getBBox]]}]]
set branch_y [expr {$start_y + $slice_clock_branch_height}]
set trunk [clock_run [clock_buffer $branch_master slice_clock_buffer $port_x $start_y $port_net] \
  $port_x $start_y $port_x $branch_y]
foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
  set middle [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  set arm [clock_run $trunk $port_x $branch_y $middle $branch_y]
  foreach pin $pair {
    lassign $pin iterm x y
    set riser [clock_run $arm $middle $branch_y $x $branch_y]
    $iterm connect [clock_run $riser $x $branch_y $x [expr {$y - 2.0}]]
  }
}
set branch_loads {}
foreach iterm [$port_net getITerms] {
  if {[lsearch -exact $register_loads $iterm] < 0} {
    lappend branch_loads $iterm
  }
}
utl::info FLW 93 "partition clock branch: $branch_count buffers, from y = [format %.1f $branch_y] um"

# latency balance
# The top's flops are delayed, or the branch is, until at the slow corner the span of the top's flops has the
# same midpoint as the partitions' flops (less the level's lead, if it sets one), within half a delay buffer. The spread over both, which the skew
# limit counts, is then least; a few late branches of the top's tree put its mean well below the midpoint.
set flop_pins {}
dict for {pin times} [dict get [::clock_arrival::latencies [list $macro_master $slice_master]] $clock_port] {
  lappend flop_pins $pin
}
set slice_pins [lmap pin $pins {sta::find_pin "[[[lindex $pin 0] getInst] getName]/$clock_port"}]
set delay_x $port_x
set delay_y $start_y
set step 10.0
set previous ""
# A level may balance its flops some way ahead of the partitions' at the slow corner (ps).
set lead [expr {[info exists slice_balance_lead] ? $slice_balance_lead : 0.0}]
for {set added 0} {1} {incr added} {
  estimate_parasitics -placement
  set flops [arrival_span $flop_pins $clock_port]
  set partitions [arrival_span $slice_pins $clock_port]
  set gap {}
  set figures {}
  foreach corner $corners {
    lassign [dict get $flops $corner] mean first last
    lassign [dict get $partitions $corner] pin_mean pin_first pin_last
    lassign [dict get $slice_latency $corner] early late
    dict set gap $corner [expr {($pin_first + $early + $pin_last + $late - $first - $last) / 2.0}]
    lappend figures [format "%s top flops %.1f to %.1f, partition flops %.1f to %.1f" $corner $first $last \
      [expr {$pin_first + $early}] [expr {$pin_last + $late}]]
  }
  utl::info FLW 94 "balance $added: [join $figures {; }] ps"
  set now [expr {[dict get $gap $slow] - $lead}]
  if {$previous ne ""} {
    set step [expr {max($step, abs($now - $previous))}]
  }
  if {($previous ne "" && $now * $previous <= 0) || ($step > 0 && abs($now) <= $step / 2)} break
  if {$added >= $clock_delay_limit} {
    utl::error FLW 95 "the top's flops and the partitions' are still [format %.1f $now] ps apart"
  }
  if {$now > 0} {
    set register_loads [delay_ahead $delay_master $register_loads $delay_x $delay_y]
  } else {
    set branch_loads [delay_ahead $delay_master $branch_loads $delay_x $delay_y]
  }
  set previous $now
}

# axi_clk against the core flops that it exchanges data with
source flow/top_clock_axi.tcl
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_loads [$axi_net getITerms]
lassign [centre_of [[$block findBTerm axi_clk] getBBox]] axi_x axi_y
set axi_x [expr {max($axi_x, double([[$block getCoreArea] xMin]) / $dbu + 1.0)}]
set axi_pins {}
dict for {pin times} [dict get [::clock_arrival::latencies [list $macro_master $slice_master]] axi_clk] {
  lappend axi_pins $pin
}
set partner_pins [axi_partner_pins $flop_pins]
set previous ""
set step 10.0
for {set added 0} {1} {incr added} {
  estimate_parasitics -placement
  set core [dict map {corner span} [arrival_span $partner_pins $clock_port] {lindex $span 0}]
  set axi [dict map {corner span} [arrival_span $axi_pins axi_clk] {lindex $span 0}]
  set now [expr {[dict get $core $slow] - [dict get $axi $slow]}]
  utl::info FLW 97 [format "axi_clk %d: %d axi flops %.1f / %.1f ps, %d core flops that they exchange data with %.1f / %.1f ps" \
    $added [llength $axi_pins] [dict get $axi $slow] [dict get $axi $fast] [llength $partner_pins] \
    [dict get $core $slow] [dict get $core $fast]]
  if {$previous ne ""} {
    set step [expr {max($step, abs($now - $previous))}]
  }
  if {$now <= 0 || ($step > 0 && abs($now) <= $step / 2)} break
  if {$added >= $clock_delay_limit} {
    utl::error FLW 95 "axi_clk is still [format %.1f $now] ps ahead of the core flops"
  }
  set axi_loads [delay_ahead $delay_master $axi_loads $axi_x $axi_y]
  set previous $now
}

detailed_placement

# Test mode net
# test_mode is held constant in both modes, and the repairs leave a constant net alone, so its wire from the west
# edge to the four partitions had no buffer (run 18: 2.35 ns at u_slice3/test_mode, where the limit is 320 ps).
# Its case analysis is lifted for one repair here; cts.tcl reads the constraints again next.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $pre_grt_slew_margin -cap_margin $pre_grt_cap_margin
detailed_placement
