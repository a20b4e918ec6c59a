# Top level scan: the chains of each clock on their own top ports, stitched by location after global placement

# Chains take vertical stripes of equal flop count, and run up and down columns of about 20 um within each.
proc scan_order {flops chains} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$total * $chain / $chains}] [expr {$total * ($chain + 1) / $chains - 1}]]
    set left [lindex $stripe 0 1]
    set width [expr {max(1, [lindex $stripe end 1] - $left + 1)}]
    set columns [expr {max(2, 2 * round($width / (40.0 * $dbu)))}]
    set keyed {}
    foreach flop $stripe {
      lassign $flop inst x y
      set column [expr {min($columns - 1, ($x - $left) * $columns / $width)}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lappend ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  }
  return $ordered
}

proc scan_stitch {} {
  set block [ord::get_db_block]

  # Every scan flop must be on a clock that has chains, so that no chain crosses clocks.
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match $::scan_cells [[$inst getMaster] getName]]} continue
    set root [scan_clock_root $inst]
    if {![dict exists $::scan_clock_chains $root]} {
      utl::error FLW 80 "scan: [$inst getName] is clocked from $root, which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend groups $root [list $inst $x $y]
  }

  dict for {clock ports} $::scan_clock_chains {
    if {![dict exists $groups $clock]} {
      utl::error FLW 81 "scan: no scan flop on $clock"
    }
    foreach port $ports ordered [scan_order [dict get $groups $clock] [llength $ports]] {
      set previous [[$block findBTerm "$::scan_in_port\[$port\]"] getNet]
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
      }

      # The scan output leaves its tie cell for the last flop of the chain.
      set bterm [$block findBTerm "$::scan_out_port\[$port\]"]
      set tied [$bterm getNet]
      $bterm disconnect
      $bterm connect $previous
      if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $tied
        }
      }
      utl::info FLW 82 "scan: chain $port on $clock has [llength $ordered] flops"
    }
  }
}
