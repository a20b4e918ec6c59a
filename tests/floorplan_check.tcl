# Floorplan and scan targets of the placed link slice

source $::env(FLOW_SETTINGS)
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  utl::warn FLW 600 $message
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# For the failure trial: move the named pin to the south edge first.
if {[info exists ::env(FLOW_CHECK_MOVE_PIN)]} {
  place_pin -pin_name $::env(FLOW_CHECK_MOVE_PIN) -layer M5 -location {40.012 0} -pin_size {0.024 0.084} \
    -force_to_die_boundary
}

# settings
if {$core_utilization != 0.54} {
  fail "core utilization is set to $core_utilization, the target is 0.54"
}
if {$max_signal_layer ne "M6"} {
  fail "top signal layer is set to $max_signal_layer, the target is M6"
}
if {$scan_chains != 4} {
  fail "$scan_chains scan chains set, the target is 4"
}
if {$macro_halo < 2.0} {
  fail "SRAM halo of $macro_halo um, the target is 2 um"
}
set top_level [[[$block getTech] findLayer M6] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer], not M6"
}

# utilization: cells, taps and SRAMs over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
  }
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
utl::report [format "utilization %.1f%%" [expr {100 * $utilization}]]
if {$utilization < 0.50 || $utilization > 0.58} {
  fail [format "utilization %.1f%% is outside 50 to 58%%" [expr {100 * $utilization}]]
}

# SRAMs: position, orientation and halos
if {[llength $macros] != 3} {
  fail "[llength $macros] SRAMs found, the slice has 3"
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
set west {}
set east {}
set tracker {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set pin [[$inst findITerm clk] getBBox]
  set facing [expr {[$pin xMin] == [$box xMin] ? "west" : ([$pin xMax] == [$box xMax] ? "east" : "neither")}]
  set inward [expr {([$box xMin] + [$box xMax]) / 2 < $core_middle ? "east" : "west"}]
  if {$facing ne $inward} {
    fail "$name has its pins facing $facing, not inward ($inward)"
  }
  if {[string match $tracker_pattern $name]} {
    set tracker $box
  } elseif {[$box xMin] - [$core xMin] < $dbu} {
    set west $box
  } elseif {[$core xMax] - [$box xMax] < $dbu} {
    set east $box
  } else {
    fail "writeback SRAM $name stands at neither the west nor the east edge"
  }
  set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2)}]
  if {$offset > 2 * $dbu} {
    fail [format "%s is %.1f um off the core's middle height" $name [um $offset]]
  }
  set below [um [expr {[$box yMin] - [$core yMin] - $halo}]]
  set above [um [expr {[$core yMax] - [$box yMax] - $halo}]]
  if {$below < 15 || $above < 15} {
    fail [format "%s leaves %.1f um of rows below and %.1f above, at least 15 are needed" $name $below $above]
  }
}
if {$west ne "" && $east ne "" && $tracker ne ""} {
  set west_channel [um [expr {[$tracker xMin] - [$west xMax]}]]
  set east_channel [um [expr {[$east xMin] - [$tracker xMax]}]]
  utl::report [format "channels: western %.1f um, eastern %.1f um" $west_channel $east_channel]
  if {[$tracker xMin] + [$tracker xMax] < 2 * $core_middle} {
    fail "the tracker SRAM stands west of the core's middle"
  }
  if {$west_channel <= $east_channel || $east_channel < 20} {
    fail [format "channels of %.1f um (west) and %.1f um (east): the western one must be the wider, the eastern at least 20 um" \
      $west_channel $east_channel]
  }
} else {
  fail "the tracker and the two writeback SRAMs were not all found"
}

# No cell but taps and end caps may stand in a halo.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      fail "[$inst getName] stands in the halo of [$macro getName]"
    }
  }
}

# pins: sides, layers, clock in the middle of the south edge
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set special [[$bterm getNet] isSpecial]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$special} {
        if {[$layer getName] ne "M6"} {
          fail "supply pin $name is on [$layer getName], not M6"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin $name is on [$layer getName], above M6"
      }
      set side [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "other")}]
      set wanted [expr {[matches $north_pins $name] ? "north" : "south"}]
      if {$side ne $wanted} {
        fail "pin $name is on the $side edge, not the $wanted"
      }
      if {$name eq $clock_port && abs(([$box xMin] + [$box xMax]) / 2 - $die_middle) > $dbu} {
        fail [format "clock pin is %.1f um from the middle of the south edge" \
          [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $die_middle)}]]]
      }
    }
  }
  if {!$special && [llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
  }
}

# Scan chains, traced from each scan input through buffers and inverters
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The scan inputs on a net and behind the buffers and inverters that it drives
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set length 0
  while {![reaches_port $net "$scan_out_port\[$chain\]"]} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      fail "chain $chain has [llength $next] scan loads after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $chained [$inst getName]]} {
      fail "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
}
utl::report "scan chains: $lengths flops"

set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match DFF* $master] && ![matches $scan_exclude $name]} {
    fail "$name is a flop without scan"
  }
  if {![string match $scan_cells $master]} continue
  incr flops
  if {[matches $scan_exclude $name]} {
    fail "$name is a synchroniser's first stage on a chain"
  }
  if {![dict exists $chained $name]} {
    fail "scan flop $name is on no chain"
  }
  set enable [through_buffers [[$inst findITerm SE] getNet]]
  if {[llength [$enable getBTerms]] == 0 || [[lindex [$enable getBTerms] 0] getName] ne $scan_enable} {
    fail "scan flop $name does not take $scan_enable"
  }

  # Chains cross no clocks: every scan flop is clocked from the clock port, through gates and buffers only.
  set clock [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set clock [through_buffers $clock]
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set clock [[[$driver getInst] findITerm CLK] getNet]
  }
  if {[llength [$clock getBTerms]] == 0 || [[lindex [$clock getBTerms] 0] getName] ne $clock_port} {
    fail "scan flop $name is not clocked from $clock_port"
  }
}
if {$flops == 0} {
  fail "no scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are unbalanced: $lengths"
}

# Every cell lies within 30 um of a tap or end cap in its own row.
set taps [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1e12
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      set nearest [expr {min($nearest, abs($x - $middle))}]
    }
  }
  if {$nearest > 30 * $dbu} {
    incr far
  }
}
if {$far} {
  fail "$far cells lie more than 30 um from a tap in their row"
}

if {$failures} {
  utl::error FLW 601 "$failures floorplan or scan targets missed"
}
utl::report "floorplan and scan targets met"
