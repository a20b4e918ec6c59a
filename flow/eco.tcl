# Stage 5_2, timing ECO on the routed database, first session: it decides the swaps and writes them to
# 5_2_eco_swaps.tsv, with the SPEF of the routed wires; flow/eco_apply.tcl applies them to the database as routed.
# A cell changes only to another threshold flavour of the same function and drive: in the kit these share their
# size, pins and blockages and differ only in the implant layers, so every wire stays as routed and no net is
# routed again.
#   tree:  clock buffers on the way to sinks later than the latency limit go to SLVT (level without partitions)
#   setup: the resizer's threshold swap on the failing paths, towards SLVT
#   slew:  the driver of a net over its slew limit goes to SLVT
#   hold:  a cell of a failing hold path goes one flavour slower (SLVT to LVT, LVT to RVT) where the setup
#          slack through it stays at least eco_setup_margin
# Both the extraction and the resizer rewrite wires in the session (the resizer deletes the wires of every net it
# touches), so this session never writes the database.
# With FLOW_MODE=shift a second session takes the first one's swaps and repairs hold in shift mode alone, with the
# same swaps towards slower cells. It can't time function mode, so it slows only cells that had at least
# eco_shift_setup_guard ps of setup slack in function mode at the end of the first session.
source flow/session.tcl

# The swaps aim 18 ps above the level's eco_setup_margin: on the partition of run 17 this session's timing read
# +2.0 ps after the swaps, where the final stage read -2.4 ps and the sign-off command -1.5 ps on the same wires;
# on run 18's, aimed 5 ps above, +7.4 ps where the sign-off command read -5.3 ps (on paths from input ports, whose
# budgets count from a register near the flops' mean arrival: sign-off picks it with one corner loaded, this
# session with both).
set eco_setup_margin [expr {$eco_setup_margin + 18.0}]

read_corner_libraries
set eco_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
read_db $results/5_route.odb
set ::clock_tree_built 1
read_constraints constraints/$design.$eco_mode.sdc
free_scan_enable
source $kit_dir/setRC.tcl
set_dont_use $place_dont_use
set block [ord::get_db_block]

# The parasitics of the routed wires, one read for each corner. A swap changes no wire, so they stay valid.
if {$eco_mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set spef $results/5_2_eco.spef.part
  write_spef $spef
} else {
  set spef $results/5_2_eco.spef
}
proc read_wires {} {
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}
read_wires

# The resizer tells the global router of every net it touches; without a router session it crashes
# (GlobalRouter::addDirtyNet). The session is opened and never closed, so nothing is routed again.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
global_route -start_incremental

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# In shift, the first session's swaps and its function mode setup slack of each cell
if {$eco_mode ne "func"} {
  set file [open $results/5_2_eco_swaps.tsv]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line "\t"] name from to
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $to]
  }
  close $file
  set func_setup {}
  set file [open $results/5_2_eco_setup.tsv]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] name slack
    dict set func_setup $name $slack
  }
  close $file
  read_wires
}
report_stage_summary 5_2_eco_${eco_mode}_start

# The flavours of a cell, slowest first, from its name (..._ASAP7_75t_R, _L, _SL)
set flavours {R L SL}
proc flavour_of {cell} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}
proc flavour_cell {stem vt} {
  if {$vt ni $::place_vts} {
    return ""
  }
  return [get_lib_cells -quiet */$stem$vt]
}
proc swap_to {inst vt} {
  set cell [get_property $inst ref_name]
  set parts [flavour_of $cell]
  if {$parts eq {}} {
    return 0
  }
  lassign $parts stem current
  if {$current eq $vt} {
    return 0
  }
  set target [flavour_cell $stem $vt]
  if {$target eq ""} {
    return 0
  }
  replace_cell $inst [lindex $target 0]
  return 1
}

source flow/eco_tree.tcl

# setup
if {$eco_mode eq "func"} {
  repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -verbose
  # On the top the threshold sequence also sized some cells (INVx3 to INVx5, SDFHx1 to SDFHx4), which moves
  # their pins off the routed wires; each such cell goes back to its cell as routed.
  set unsized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set was [dict get $masters_before $name]
    set now [[$inst getMaster] getName]
    if {[regsub {_(R|L|SL)$} $now {}] ne [regsub {_(R|L|SL)$} $was {}]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$was] 0]
      incr unsized
    }
  }
  utl::info FLW 110 "setup: $unsized cells that the resizer sized put back to their routed cell"
  read_wires
}

# slew: the pins over their limit, from the checker's own list
proc slew_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      utl::error FLW 100 "slew report line not understood: $line"
    }
  }
  return [lsort -unique $pins]
}
if {$eco_mode eq "func"} {
  set slew_swaps 0
  foreach pin [slew_pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      incr slew_swaps [swap_to [get_cells -of_objects $driver] SL]
    }
  }
  utl::info FLW 101 "slew: $slew_swaps drivers to SLVT"
}

# hold
proc worst_setup_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# May a slower cell stand here? In function mode its setup slack is timed; in shift the first session's figure
# must leave room.
proc setup_allows {inst} {
  if {$::eco_mode eq "func"} {
    return [expr {[worst_setup_through $inst] >= $::eco_setup_margin}]
  }
  set name [get_full_name $inst]
  if {![dict exists $::func_setup $name]} {
    return 0
  }
  return [expr {[dict get $::func_setup $name] >= $::eco_shift_setup_guard}]
}
# Paths are found again for each endpoint: a swap invalidates every path found before it.
proc path_cells {endpoint} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -to $endpoint] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $cells]
}
set hold_endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {get_full_name [get_property $path endpoint]}]
set hold_swaps 0
set hold_left {}
foreach name $hold_endpoints {
  # An endpoint is a cell's pin or, at the top, an output port.
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports $name]
  }
  foreach inst_name [path_cells $endpoint] {
    set inst [get_cells $inst_name]
    set hold [get_property $endpoint slack_min]
    if {$hold >= $eco_hold_margin} break
    set parts [flavour_of [get_property $inst ref_name]]
    if {$parts eq {}} continue
    lassign $parts stem vt
    set slower [lindex $flavours [expr {[lsearch $flavours $vt] - 1}]]
    if {[lsearch $flavours $vt] == 0 || [flavour_cell $stem $slower] eq ""} continue
    set old [get_property $inst ref_name]
    swap_to $inst $slower
    if {![setup_allows $inst] || [get_property $endpoint slack_min] <= $hold} {
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
    } else {
      incr hold_swaps
    }
  }
  if {[get_property $endpoint slack_min] < 0} {
    lappend hold_left $name
  }
}
utl::info FLW 102 "hold in $eco_mode: $hold_swaps cells one flavour slower; [llength $hold_left] endpoints still failing hold"

# The swaps, for the second session
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before $name]} {
    lappend swaps [join [list $name [dict get $masters_before $name] $master] "\t"]
  }
}
set file [open $results/5_2_eco_swaps.tsv.part w]
puts $file "# Written by flow/eco.tcl: instance, cell before, cell after"
puts $file [join $swaps "\n"]
close $file
utl::info FLW 104 "ECO after $eco_mode: [llength $swaps] cells to another threshold flavour"
read_wires
report_stage_summary 5_2_eco_${eco_mode}_decided

# The function mode setup slack of every cell, for the shift session
if {$eco_mode eq "func"} {
  set file [open $results/5_2_eco_setup.tsv w]
  puts $file "# Written by flow/eco.tcl: instance, worst setup slack through it in function mode (ps)"
  foreach inst [get_cells *] {
    set slack [worst_setup_through $inst]
    if {$slack < 1e9} {
      puts $file [format "%s\t%.1f" [get_full_name $inst] $slack]
    }
  }
  close $file
  file rename -force $spef $results/5_2_eco.spef
}
file rename -force $results/5_2_eco_swaps.tsv.part $results/5_2_eco_swaps.tsv
