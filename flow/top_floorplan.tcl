# Top level floorplan: partitions along the north edge, the band of top logic along the south edge

source flow/session.tcl
source flow/scan.tcl

read_lefs
read_libraries $synth_corner
read_verilog $results/1_synth.v
link_design $design
read_constraints constraints/$design.func.sdc
require_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# partitions, ordered by name
set slice_db [$db findMaster $slice_master]
set slice_width [expr {double([$slice_db getWidth]) / $dbu}]
set slice_height [expr {double([$slice_db getHeight]) / $dbu}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
  utl::error FLW 50 "expected four instances of $slice_master, found [llength $slices]"
}

# band height
# Tracks a micron on M4 and M6, less the local wiring on M4 and the supply straps on M6
set m4_tracks [expr {1.0 / ([[$tech findLayer M4] getPitch] / double($dbu))}]
set m6_tracks [expr {1.0 / ([[$tech findLayer M6] getPitch] / double($dbu))}]
set m6_strap_share [expr {2 * ($m6_strap_width + $m6_strap_spacing) / $strap_pitch}]
set band_tracks [expr {$band_track_use * ($m4_tracks * (1 - $band_m4_local_share) + $m6_tracks * (1 - $m6_strap_share))}]

# The queue SRAMs block M1 to M4 over most of the band's height, so where they stand the wires pass above
# them, or over them on M6. The band must hold them there too.
set sram_db [$db findMaster $macro_master]
set sram_width [expr {double([$sram_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_db getHeight]) / $dbu}]
set sram_y [snap_up $core_margin $macro_grid_y]
set over_sram [expr {$band_track_use * $sram_height * $m6_tracks * (1 - $m6_strap_share)}]
set sram_top [expr {$sram_y - $core_margin + $sram_height}]
set band_open [expr {$band_wires / $band_tracks}]
set band_height [expr {max($band_open, $sram_top + ($band_wires - $over_sram) / $band_tracks)}]
if {$sram_place eq "east"} {
  set band_height [expr {max($band_open, $sram_top)}]
}
utl::info FLW 57 [format "band: %.1f um for %d wires, %.1f um where the SRAMs stand" $band_open $band_wires $band_height]

# die
# The partitions stand a whole number of grid steps apart, with channels no wider than the setting.
set slice_pitch [snap_down [expr {$slice_width + $slice_channel}] $macro_grid_x]
set channel [expr {$slice_pitch - $slice_width}]
set slice_x0 [snap_up $core_margin $macro_grid_x]
set slice_y [snap_up [expr {$core_margin + $band_height}] $macro_grid_y]
set strip_height [expr {$link_strip_rows * $row_height}]
set die_width [expr {2 * $slice_x0 + 3 * $slice_pitch + $slice_width}]
if {[info exists outline_width] && $die_width > $outline_width} {
  if {$slice_x0 + 3 * $slice_pitch + $slice_width > $outline_width - $core_margin} {
    utl::error FLW 139 [format "the partitions need a die of %.3f um, wider than the outline's %.3f um" \
      $die_width $outline_width]
  }
  set die_width $outline_width
}
set die_height [expr {$slice_y + $slice_height + $strip_height + $core_margin}]
utl::info FLW 51 [format "partition %.3f x %.3f um, channels %.3f um, band %.2f um (%.2f needed), die %.3f x %.3f um" \
  $slice_width $slice_height $channel [expr {$slice_y - $core_margin}] $band_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

proc place_macro_at {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# partitions in a row against the strip at the north edge
set index 0
foreach name $slices {
  place_macro_at $name [expr {$slice_x0 + $index * $slice_pitch}] $slice_y R0
  incr index
}

# Queue SRAMs against the south edge, either side of the home pins, with their pin edges facing them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
  utl::error FLW 52 "expected two instances of $macro_master, found [llength $srams]"
}
set home_count 0
foreach bterm [$block getBTerms] {
  if {[matches $home_pins [$bterm getName]]} {
    incr home_count
  }
}
set m5_pitch [expr {double([[$tech findLayer M5] getPitch]) / $dbu}]
set home_span [expr {($home_count + 1) * $home_pin_pitch_tracks * $m5_pitch}]
set centre [expr {$die_width / 2}]
set west_x [snap_down [expr {$centre - $home_span / 2 - $sram_gap - $sram_width}] $site_width]
set east_x [snap_up [expr {$centre + $home_span / 2 + $sram_gap}] $site_width]
set west_orient MY
if {$sram_place eq "east"} {
  # both at the east end of the band, pins facing west, clear of the centre block's wiring
  set east_x [snap_down [expr {$die_width - $core_margin - $macro_halo - $sram_width}] $site_width]
  set west_x [snap_down [expr {$east_x - $sram_east_gap - $sram_width}] $site_width]
  set west_orient R0
}
place_macro_at [lindex $srams 0] $west_x $sram_y $west_orient
place_macro_at [lindex $srams 1] $east_x $sram_y R0
utl::info FLW 53 [format "home pins %d over %.1f um, SRAMs at x = %.3f and %.3f um, %.2f um of band above them" \
  [expr {$home_count + 1}] $home_span $west_x $east_x [expr {$slice_y - $sram_y - $sram_height}]]

# macro legality
set core [$block getCoreArea]
set macros [concat $slices $srams]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    utl::error FLW 54 "$name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % [$site getHeight] != 0 || ([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
    utl::error FLW 55 "$name is off the row and site grid"
  }
  foreach other $macros {
    if {$other eq $name} continue
    set next [[$block findInst $other] getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] &&
        [$next yMin] < [$box yMax]} {
      utl::error FLW 56 "$name and $other overlap"
    }
  }
}

# rows, end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

scan_swap

report_design_area
write_stage 2_floorplan
