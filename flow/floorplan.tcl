source flow/session.tcl
source flow/scan.tcl

read_lefs
read_libraries $synth_corner
read_verilog $results/1_synth.v
link_design $design
read_constraints constraints/$design.func.sdc
require_constrained

# core size from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_growth [scan_area_growth]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]

# Widths snap to the site, heights to pairs of rows.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {round(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]

# A level with a frozen outline keeps it, so that the core no longer follows the synthesized area.
if {[info exists core_outline]} {
  lassign $core_outline frozen_width frozen_height
  set core_width [expr {round($frozen_width / $site_width) * $site_width}]
  set core_height [expr {round($frozen_height / (2 * $row_height)) * 2 * $row_height}]
  utl::info FLW 16 [format "frozen core %.3f x %.3f um: utilization %.1f%% against %.1f%% planned" \
    $core_width $core_height [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_width / $core_height}] \
    [expr {100.0 * $core_utilization}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 10 [format "cells %.0f um2, scan growth %.0f um2, SRAMs %.0f um2: core %.2f x %.2f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# SRAM placement
# Writeback banks stand at the west and east edges, the tracker east of centre; all pin edges face the western
# channel except the east bank's, which faces the eastern one.
set macros [macro_instances]
set tracker [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $tracker_pattern]
set banks [lsort [lmap inst $macros {
  if {[$inst getName] in $tracker} continue
  $inst getName
}]]
if {[llength $macros] != 3 || [llength $tracker] != 1 || [llength $banks] != 2} {
  utl::error FLW 11 "expected one tracker SRAM and two writeback SRAMs, found [llength $macros] SRAMs"
}
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set core_right [expr {$core_margin + $core_width}]

# The SRAM's origin must sit on a row boundary and on the M4 track grid (0.048 um), which meet every 2.16 um.
set macro_y [expr {$core_margin + ($core_height - $macro_height) / 2}]
set macro_y [expr {round($macro_y / 2.16) * 2.16}]

proc place_sram {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set east_x [expr {floor(($core_right - $macro_width) / $site_width) * $site_width}]
set tracker_x [expr {round(($east_x - $east_channel - $macro_width) / $site_width) * $site_width}]
place_sram [lindex $banks 0] $core_margin $macro_y MY
place_sram [lindex $banks 1] $east_x $macro_y R0
place_sram $tracker $tracker_x $macro_y R0
utl::info FLW 12 [format "western channel %.2f um, eastern channel %.2f um, rows above and below %.2f um" \
  [expr {$tracker_x - $core_margin - $macro_width}] [expr {$east_x - $tracker_x - $macro_width}] \
  [expr {$macro_y - $core_margin - $macro_halo}]]

# macro legality
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 13 "[$inst getName] lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % [$site getHeight] != 0 || ([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
    utl::error FLW 14 "[$inst getName] is off the row and site grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] + 2 * $halo && [$next xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$next yMax] + 2 * $halo && [$next yMin] < [$box yMax] + 2 * $halo} {
      utl::error FLW 15 "[$inst getName] and [$other getName] overlap or break each other's halo"
    }
  }
}

# rows, end caps and taps
# Each SRAM has its 521 signal pins on one M4 edge, on every other track over 46.8 um. With rows 2 um from that
# edge, placement packed cells against it, and the first detailed route took 78 minutes for its first pass at
# four threads and left 14,242 markers. The rows now stop 10 um from the sides of each SRAM, as the platform's
# own macro halo does, so that the nets have room to turn onto M3 and M5.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_row_halo_x -halo_width_y $macro_halo

scan_swap

report_design_area
write_stage 2_floorplan
