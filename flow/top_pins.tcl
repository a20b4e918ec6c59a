# Top level pin plan, sourced by place.tcl in place of its two sides

clear_io_pin_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[matches $patterns $name] && $name ne $::clock_port} {
      lappend names $name
    }
  }
  return $names
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# link ports on the north edge above their partition
set index 0
foreach name [instances_of $slice_master] {
  set box [[$block findInst $name] getBBox]
  set_io_pin_constraint -pin_names [ports_matching link${index}_*] \
    -region top:[expr {double([$box xMin]) / $dbu}]-[expr {double([$box xMax]) / $dbu}]
  incr index
}

# home ports on the south edge between the queue SRAMs, around the clock pin
lassign [lmap name [instances_of $macro_master] {[$block findInst $name] getBBox}] west east
set home_from [expr {double([$west xMax]) / $dbu + $sram_gap}]
set home_to [expr {double([$east xMin]) / $dbu - $sram_gap}]
if {$sram_place eq "east"} {
  # SRAMs at the east end: the home ports in the middle of the south edge, as widely spaced as between them
  set m5_pitch [expr {double([[[[ord::get_db] getTech] findLayer M5] getPitch]) / $dbu}]
  set home_span [expr {([llength [ports_matching $home_pins]] + 1) * $home_pin_pitch_tracks * $m5_pitch}]
  set centre [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
  set home_from [expr {$centre - $home_span / 2}]
  set home_to [expr {$centre + $home_span / 2}]
}
set_io_pin_constraint -pin_names [ports_matching $home_pins] -region bottom:$home_from-$home_to

# register, interrupt and test ports on the west edge, within the band
set slice_bottom [[[$block findInst [lindex [instances_of $slice_master] 0]] getBBox] yMin]
set_io_pin_constraint -pin_names [ports_matching $west_pins] \
  -region left:[expr {double([[$block getCoreArea] yMin]) / $dbu}]-[expr {double($slice_bottom) / $dbu}]

# stations
source flow/top_stations.tcl
