# Scan: flops swapped after the floorplan, chains stitched by location after global placement

proc scan_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::scan_map [[$inst getMaster] getName]] && ![matches $::scan_exclude [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc scan_area_growth {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set growth 0.0
  foreach inst [scan_candidates] {
    set plain [$inst getMaster]
    set scan [$db findMaster [dict get $::scan_map [$plain getName]]]
    set growth [expr {$growth + double([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]
  }
  return $growth
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable] getNet]
  set swapped 0
  foreach inst [scan_candidates] {
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $::scan_map [[$inst getMaster] getName]]]
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }

  # Flops with no scan twin are reported, never silently left out.
  set left 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match ASYNC* $master]} {
      incr left
    }
  }
  utl::info FLW 20 "scan: $swapped flops swapped, $left flops left without scan"
  if {$swapped == 0} {
    utl::error FLW 21 "scan: no flop was swapped"
  }
}

# The clock port behind a scan flop, through clock gates only.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  utl::error FLW 22 "scan: the clock of [$inst getName] does not come from a port through clock gates"
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Every scan flop must be on the one clock, so no chain crosses clocks.
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match $::scan_cells [[$inst getMaster] getName]]} continue
    set root [scan_clock_root $inst]
    if {$root ne $::clock_port} {
      utl::error FLW 23 "scan: [$inst getName] is clocked from $root, not $::clock_port"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }

  # Chains take vertical stripes of equal flop count. Within a stripe the chain runs up and down columns of
  # about 10 um, an even number of them, so that it starts and ends at the south edge beside its ports.
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$total * $chain / $::scan_chains}]
    set last [expr {$total * ($chain + 1) / $::scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set left [lindex $stripe 0 1]
    set width [expr {max(1, [lindex $stripe end 1] - $left + 1)}]
    set columns [expr {max(2, 2 * round($width / (20.0 * $dbu)))}]
    set keyed {}
    foreach flop $stripe {
      lassign $flop inst x y
      set column [expr {min($columns - 1, ($x - $left) * $columns / $width)}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $key $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    lappend chains $ordered
  }

  # The kit's scan flop has only QN, so every stage of a chain inverts.
  set chain 0
  foreach ordered $chains {
    set previous [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    # The scan output leaves its tie cell for the last flop of the chain.
    set port [$block findBTerm "$::scan_out_port\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
      }
    }
    utl::info FLW 24 "scan: chain $chain has [llength $ordered] flops"
    incr chain
  }
}

# A level whose chains follow more than one clock (the top) brings its own stitching.
if {[info exists scan_plan]} {
  source $scan_plan
}
