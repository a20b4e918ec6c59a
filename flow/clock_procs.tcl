# Clock tree edits shared by the tree stage and the rebalance after global route: walking the tree, buffers
# added or bypassed through the database, and clock arrival spans

proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# The clock gate ahead of a flop, through tree buffers
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Moves a clock input one buffer up the tree; the buffer goes once nothing else hangs on it.
proc bypass_buffer {input upstream} {
  set feed [$input getNet]
  $input disconnect
  $input connect [[$upstream findITerm A] getNet]
  if {[llength [$feed getITerms]] == 1} {
    odb::dbInst_destroy $upstream
    odb::dbNet_destroy $feed
  }
}

proc centre_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A clock buffer at x, y (um) fed by the net given, named after the first free index; returns the net that it
# drives
proc clock_buffer {master prefix x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index [incr ::branch_count]
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    set index [incr ::branch_count]
  }
  set inst [odb::dbInst_create $block $master ${prefix}_$index]
  set net [odb::dbNet_create $block ${prefix}_net_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# One more buffer ahead of the loads, which share a net; returns its input pin, the new load
proc delay_ahead {master loads x y {prefix clock_delay_buffer}} {
  set feed [[lindex $loads 0] getNet]
  set net [clock_buffer $master $prefix $x $y $feed]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return [list [[[$net getFirstOutput] getInst] findITerm A]]
}

# Clock arrival (ps) at each corner over a list of clock pins: {mean earliest latest}
proc arrival_span {pins clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $arrivals $clock] {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  return [dict map {corner values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]
  }]
}

