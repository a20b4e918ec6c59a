# The stations' capture registers clocked earlier: a step of the top's global route stage at commit 40dbf5b (run 26),
# sourced there at the end of top_clock_rebalance.tcl. No stage sources it now: the registers it moved earlier
# launched scan shift paths that took 3,592 hold buffers, and its strong buffers on the register tree's first
# chain left setup at -189.9 ps at SS on global-route wires (the run records, run 26). It is kept for that record.
#
# Each station's registers that capture a partition's outputs stand right under the partition's pins, and the
# data reaches them a short clock-to-output after the partition's own flops. On the copies of run 25's tree and
# global route databases the partitions' clock branch and the top's register tree drifted apart on the wires
# that global routing gives (the partitions' pins 16 to 18 ps earlier at FF, the stations' leaves 10 to 27 ps
# later), and routed wires had taken about 30 ps more of that hold in run 23. A hold margin at the repair on
# those registers (35 ps) cost several thousand buffers in run 25 and had not given a routed top.
#
# So their clock leaves the register tree earlier. For each tree buffer P that drives a leaf buffer L with
# capture registers of a station, a copy of P drives a copy of each such L, which drives L's capture registers.
# The copies of P of a station hang on a strong buffer of their own, fed from the output of one of P's
# ancestors: the one whose distance in time to P's input at the fast corner, less one stage for the strong
# buffer, comes closest to the station's target below. After a global route update each station's capture
# registers are timed again, and where they come out more than half a stage short of the target, their strong
# buffers move one ancestor up, up to clock_station_rounds times. The registers' paths from the partitions
# (setup) had over 450 ps to spare at SS in run 25; the hold of the paths that they launch into the centre falls
# by the same time, and the repair after this stage mends those, away from the partitions' boundary. (A first
# form of this hung each copy of P on the ancestor itself: on a placement estimate of run 25's database that
# ancestor then drove nine buffers over 180 um and the registers gained 8 to 26 ps of the 40 sought.)
#
# Targets at the fast corner (ps): about what each station's worst capture register lacked of 48 ps at FF on
# run 26's global route wires before this step (u_station0 to u_station3: 15.7, -17.3, 4.1 and 3.8 ps), 48 ps
# being the repair's 45 ps margin there and a little more.
set station_capture_advance {u_station0 30 u_station1 50 u_station2 45 u_station3 45}
# The highest ancestor looked at, counted from P, and the rounds of correction
set station_capture_levels 6
set clock_station_rounds 2

# Clock arrival (ps) at a pin at a corner, latest
proc station_clock_at {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 141 "station clock: no timing pin $pin_name"
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals $::clock_port $corner]]
}

proc station_clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return $input
}

# Partition output pins, and the worst hold through them into each station's registers at each corner
proc station_capture_outputs {} {
  set outputs {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      lappend outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
  }
  return $outputs
}

# Each station's worst hold, its endpoint, and the endpoints under 45 ps (the repair's margin there), by corner
proc station_capture_report {label outputs} {
  foreach corner $::corners {
    set worst {}
    set near {}
    foreach path [find_timing_paths -path_delay min -through $outputs -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      set name [get_full_name $endpoint]
      if {![regexp {^(u_station\d+)/} $name -> station]} continue
      set slack [get_property $path slack]
      if {![dict exists $worst $station] || $slack < [lindex [dict get $worst $station] 0]} {
        dict set worst $station [list $slack $name]
      }
      if {$slack < 45.0} {
        dict incr near $station
      }
    }
    set text [lmap station [lsort [dict keys $worst]] {
      lassign [dict get $worst $station] slack name
      format "%s %.1f at %s, %d under 45" $station $slack $name [expr {[dict exists $near $station] ? [dict get $near $station] : 0}]
    }]
    utl::info FLW 142 "station capture hold $label, $corner: [join $text {; }] ps"
  }
}

set outputs [station_capture_outputs]
station_capture_report "before" $outputs

# Capture registers by station, leaf buffer and the leaf's parent
set capture {}
foreach path [find_timing_paths -path_delay min -through $outputs -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} continue
  set cell [get_cells -of_objects $endpoint]
  set name [get_full_name $cell]
  if {![regexp {^(u_station\d+)/} $name -> station] || ![dict exists $station_capture_advance $station]} continue
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq ""} {
    utl::error FLW 143 "station clock: no instance $name"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [clock_gate_of $inst] ne ""} continue
  set leaf [clock_driver [$clock_pin getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set leaf_input [station_clock_input $leaf]
  if {$leaf_input eq ""} continue
  set parent [clock_driver [$leaf_input getNet]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
  dict set capture $station [$parent getName] [$leaf getName] [$inst getName] 1
}

# Mean clock arrival at the fast corner of a list of register instances (ps)
proc station_mean_arrival {names} {
  # the timer's arrivals brought up to date after the edits
  sta::worst_slack_cmd max
  set times [lmap name $names {station_clock_at "$name/CLK" $::fast}]
  return [mean $times]
}

global_route -start_incremental
set strong_master [[ord::get_db] findMaster $clock_strong_buffer]
set added 0
set moved 0
# per station: its registers' mean arrival before, and its strong buffers with their source nets' drivers
set station_before {}
set station_strong {}
set station_stage {}
dict for {station parents} $capture {
  set target [dict get $station_capture_advance $station]
  set names {}
  dict for {parent_name leaves} $parents {
    dict for {leaf_name insts} $leaves {
      lappend names {*}[dict keys $insts]
    }
  }
  dict set station_before $station [station_mean_arrival $names]
  # the source chosen for each parent: {ancestor name, expected advance, stage}
  set sources {}
  set stages {}
  dict for {parent_name leaves} $parents {
    set parent [$block findInst $parent_name]
    set parent_in [station_clock_at "$parent_name/A" $fast]
    set best ""
    set best_gap $target
    set up $parent
    for {set level 1} {$level <= $station_capture_levels} {incr level} {
      set input [station_clock_input $up]
      if {$input eq ""} break
      set ancestor [clock_driver [$input getNet]]
      if {$ancestor eq "" || ![string match BUF* [[$ancestor getMaster] getName]]} break
      # level - 1 buffers lie between the ancestor's output and the parent's input
      if {$level >= 2} {
        set gap [expr {$parent_in - [station_clock_at "[$ancestor getName]/Y" $fast]}]
        set stage [expr {$gap / ($level - 1)}]
        set advance [expr {$gap - $stage}]
        if {abs($advance - $target) < $best_gap} {
          set best_gap [expr {abs($advance - $target)}]
          set best [list [$ancestor getName] $advance $stage]
        }
      }
      set up $ancestor
    }
    if {$best eq ""} continue
    dict lappend sources [lindex $best 0] $parent_name
    lappend stages [lindex $best 2]
    lappend expected [format %.1f [lindex $best 1]]
  }
  if {![llength $stages]} continue
  dict set station_stage $station [mean $stages]
  dict for {ancestor_name parent_names} $sources {
    # the copies of the leaves at the centre of their registers, the copies of the parents at the centre of their
    # leaves' copies, the strong buffer at the centre of those
    set parent_places {}
    set leaf_places {}
    foreach parent_name $parent_names {
      set xs {}
      set ys {}
      dict for {leaf_name insts} [dict get $parents $parent_name] {
        set lx {}
        set ly {}
        foreach name [dict keys $insts] {
          lassign [centre_of [[$block findInst $name] getBBox]] x y
          lappend lx $x
          lappend ly $y
        }
        dict set leaf_places $leaf_name [list [mean $lx] [mean $ly]]
        lappend xs [mean $lx]
        lappend ys [mean $ly]
      }
      dict set parent_places $parent_name [list [mean $xs] [mean $ys]]
    }
    set xs [lmap {name place} $parent_places {lindex $place 0}]
    set ys [lmap {name place} $parent_places {lindex $place 1}]
    set ancestor [$block findInst $ancestor_name]
    set strong_net [clock_buffer $strong_master station_clock_buffer [mean $xs] [mean $ys] \
      [[$ancestor findITerm Y] getNet]]
    dict lappend station_strong $station [[$strong_net getFirstOutput] getInst]
    incr added
    foreach parent_name $parent_names {
      set parent [$block findInst $parent_name]
      lassign [dict get $parent_places $parent_name] x y
      set copy_net [clock_buffer [$parent getMaster] station_clock_buffer $x $y $strong_net]
      incr added
      dict for {leaf_name insts} [dict get $parents $parent_name] {
        set leaf [$block findInst $leaf_name]
        lassign [dict get $leaf_places $leaf_name] x y
        set leaf_net [clock_buffer [$leaf getMaster] station_clock_buffer $x $y $copy_net]
        incr added
        foreach name [dict keys $insts] {
          set pin [[$block findInst $name] findITerm CLK]
          $pin disconnect
          $pin connect $leaf_net
          incr moved
        }
        # a leaf left without loads goes
        set old_net [[$leaf findITerm Y] getNet]
        if {[llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $leaf
          odb::dbNet_destroy $old_net
          incr added -1
        }
      }
      set parent_net [[$parent findITerm Y] getNet]
      if {[llength [$parent_net getITerms]] == 1} {
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $parent_net
        incr added -1
      }
    }
  }
  utl::info FLW 144 [format "%s: %d leaf parents copied under %d strong buffers, expected advances at %s %s ps (target %.1f)" \
    $station [llength $stages] [dict size $sources] $fast [join [lsort -real $expected] /] $target]
  unset expected
}
utl::info FLW 145 "station clock: $moved capture registers moved, $added clock buffers added (net of those removed)"

proc station_update {} {
  detailed_placement
  global_route -end_incremental {*}$::resistance_aware \
    -congestion_report_file $::results/5_route_congestion_station_clock.rpt
  check_overflow "" $::results/5_route_congestion_station_clock.rpt
  estimate_parasitics -global_routing
}
station_update

# the registers timed again, and the strong buffers of a station that came out short moved one ancestor up
for {set round 0} {$round <= $clock_station_rounds} {incr round} {
  set short {}
  dict for {station strongs} $station_strong {
    set names {}
    foreach strong $strongs {
      foreach copy_input [[[$strong findITerm Y] getNet] getITerms] {
        set copy [$copy_input getInst]
        if {$copy eq $strong} continue
        foreach leaf_input [[[$copy findITerm Y] getNet] getITerms] {
          set leaf [$leaf_input getInst]
          if {$leaf eq $copy} continue
          foreach reg_pin [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$reg_pin getInst] ne $leaf} {
              lappend names [[$reg_pin getInst] getName]
            }
          }
        }
      }
    }
    set advance [expr {[dict get $station_before $station] - [station_mean_arrival $names]}]
    set target [dict get $station_capture_advance $station]
    set stage [dict get $station_stage $station]
    utl::info FLW 146 [format "station clock round %d: %s capture registers %.1f ps earlier at %s on average (target %.1f, a stage %.1f)" \
      $round $station $advance $fast $target $stage]
    if {$advance < $target - $stage / 2.0} {
      lappend short $station
    }
  }
  if {$round == $clock_station_rounds || ![llength $short]} break
  global_route -start_incremental
  foreach station $short {
    foreach strong [dict get $station_strong $station] {
      set input [$strong findITerm A]
      set source [clock_driver [$input getNet]]
      set source_input [station_clock_input $source]
      if {$source_input eq ""} continue
      set upper [clock_driver [$source_input getNet]]
      if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} continue
      $input disconnect
      $input connect [$source_input getNet]
      utl::info FLW 147 "[$strong getName] ($station): fed from [$upper getName] in place of [$source getName]"
    }
  }
  station_update
}
station_capture_report "after" $outputs
