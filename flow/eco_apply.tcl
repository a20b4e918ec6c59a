# Stage 5_2, timing ECO on the routed database, second session: the swaps that flow/eco.tcl decided, applied to
# the database as routed. The stage stops if a cell moved, came or went, if a swap changed a cell's size or pins
# or wasn't a threshold flavour of the same cell, or if a net's wire changed.
source flow/session.tcl

read_routed_stage $results/5_route.odb

# Place, orientation and size of every instance
proc footprints {} {
  set prints {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    dict set prints [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getWidth] \
      [$master getHeight]]
  }
  return $prints
}
set wires_before [wire_digest]
set before [footprints]

set file [open $results/5_2_eco_swaps.tsv]
set lines [split [string trim [read $file]] "\n"]
close $file
set swapped 0
foreach line $lines {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[llength [split $line "\t"]] != 3} {
    utl::error FLW 105 "5_2_eco_swaps.tsv: line not understood: $line"
  }
  lassign [split $line "\t"] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error FLW 105 "5_2_eco_swaps.tsv: $name is not a $from"
  }
  regsub {_(R|L|SL)$} $from {} from_stem
  regsub {_(R|L|SL)$} $to {} to_stem
  if {$from_stem ne $to_stem} {
    utl::error FLW 103 "$name: $to is not a threshold flavour of $from"
  }
  set old [[ord::get_db] findMaster $from]
  set new [[ord::get_db] findMaster $to]
  foreach mterm [$new getMTerms] {
    set twin [$old findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [[$mterm getBBox] xMin] != [[$twin getBBox] xMin] ||
        [[$mterm getBBox] yMin] != [[$twin getBBox] yMin] || [[$mterm getBBox] xMax] != [[$twin getBBox] xMax] ||
        [[$mterm getBBox] yMax] != [[$twin getBBox] yMax]} {
      utl::error FLW 103 "$name: $to has pin [$mterm getName] elsewhere than $from"
    }
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
  incr swapped
}

# The premise of the stage: nothing moved, came, went or changed its size, and no wire changed.
set after [footprints]
if {[dict size $after] != [dict size $before]} {
  utl::error FLW 103 "the ECO changed the number of instances from [dict size $before] to [dict size $after]"
}
dict for {name print} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $print} {
    utl::error FLW 103 "the ECO moved or resized $name"
  }
}
if {[wire_digest] ne $wires_before} {
  utl::error FLW 103 "the ECO changed the wires of a net"
}

set slvt 0
set logic 0
foreach inst [$block getInsts] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr logic
  incr slvt [expr {$vt eq "SL"}]
}
utl::info FLW 106 [format "ECO applied: %d cells to another threshold flavour, none moved, no wire changed; SLVT %d of %d cells (%.1f%%)" \
  $swapped $slvt $logic [expr {100.0 * $slvt / $logic}]]

# timing on the routed wires' parasitics from the first session
foreach corner $corners {
  read_spef -corner $corner $results/5_2_eco.spef
}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $results/5_2_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $results/5_2_eco_hold.rpt
report_stage_summary 5_2_eco
write_stage 5_2_eco
