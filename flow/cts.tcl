source flow/session.tcl
source flow/clock_procs.tcl

read_corner_libraries
read_db $results/3_place.odb
read_constraints constraints/$design.func.sdc
free_scan_enable

source $kit_dir/setRC.tcl
# The platform's clock estimate of 51 ohm/um is far above M5's 19, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# On its own, an SRAM clock pin goes on the macro tree, which is clocked well ahead of the flops. Behind a buffer
# of its own, beside the pin, the SRAM is balanced with the flops like a clock gate's branch.
set srams [macro_instances]
set offset [expr {2 * $macro_halo * $dbu}]
foreach inst $srams {
  set name [$inst getName]
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {[$pin xMin] == [[$inst getBBox] xMin] ? [$pin xMin] - $offset : [$pin xMax] + $offset}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {$x / $dbu}] [expr {double([$pin yMin]) / $dbu}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}
detailed_placement

# A gate of many flops drives its branch's root from wherever placement put it: an ICGx1 there gave a 120 ps
# slew and made its 256 flops the latest of the tree, so such gates get the x3 cell.
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 40} {
    $inst swapMaster $strong_gate
  }
}

if {[info exists clock_pre_plan]} {
  source $clock_pre_plan
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

# Leaf buffers to their sinks, at a level without partitions (the top moves far sinks to nearer leaves in its
# own branch script instead). The builder places a gated branch's buffers about its clock gate: in the partition
# of run 22 the leaf clknet_2_1_0_u_transmitter/g_queue[10].entry_clock stood 65.4 um from the centre of its 14
# flops, and their clock slew at TT was 63.2 ps (limit 60; the other leaves stayed under 38 ps). A leaf buffer
# (one whose loads are no tree buffer or clock gate) farther than leaf_centre_reach (um, Manhattan) from the
# centre of its sinks moves there; the balance rounds below then time the tree with it.
set leaf_centre_reach 20.0
if {![info exists slice_master]} {
  set centred 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set buffer [clock_driver $net]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set leaf 0
        break
      }
      # the builder's dummy loads stand beside the buffer and balance its load; they are not sinks
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      lappend sinks [centre_of [$iterm getBBox]]
    }
    if {!$leaf || ![llength $sinks]} continue
    set sink_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set sink_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    lassign [centre_of [$buffer getBBox]] x y
    set reach [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$reach <= $leaf_centre_reach} continue
    set half_width [expr {[[$buffer getMaster] getWidth] / 2}]
    set half_height [expr {[[$buffer getMaster] getHeight] / 2}]
    $buffer setLocation [expr {round($sink_x * $dbu) - $half_width}] [expr {round($sink_y * $dbu) - $half_height}]
    incr centred
    utl::info FLW 58 [format "%s: leaf buffer %.1f um from the centre of its %d sinks, moved there" \
      [$net getName] $reach [llength $sinks]]
  }
  utl::info FLW 58 "$centred leaf buffers moved to their sinks"
  detailed_placement
}

# Skew balancing at the slow corner, in rounds. The tree builder balances gated branches coarsely: a branch
# whose flops all lie early gets one more buffer ahead of its clock gate. An SRAM clocked after the flops' mean
# moves one buffer up the tree, since an early SRAM clock eases hold on its many inputs and setup on its read.
set slow [lindex $corners 0]
set gates {}
set added 0
set balance_master [[ord::get_db] findMaster $clock_root_buffer]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  # Buffers added in the last round are legalised first: measured where they overlapped their gates, a branch
  # looked up to 40 ps earlier than it was once placed, and the rounds pushed it past the latest.
  detailed_placement
  estimate_parasitics -placement
  set branches {}
  set ungated {}
  set latest 0
  set total 0.0
  set flops [dict get [::clock_arrival::latencies [list $macro_master]] $clock_port]
  dict for {pin times} $flops {
    set time [sta::time_sta_ui [dict get $times $slow]]
    set latest [expr {max($latest, $time)}]
    set total [expr {$total + $time}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $gates [$inst getName]]} {
      dict set gates [$inst getName] [clock_gate_of $inst]
    }
    set gate [dict get $gates [$inst getName]]
    if {$gate ne ""} {
      dict lappend branches $gate $time
    } else {
      lappend ungated $time
    }
  }
  set mean [expr {$total / [dict size $flops]}]

  # The builder delays the ungated register tree to the gated branches by a chain of buffers ahead of its
  # root, which left the ungated flops 20 to 25 ps after the gated bulk and the latest of the tree. While they
  # are the latest and lie more than a step after the mean, one buffer of that chain is taken out.
  set advanced_tree 0
  set root [$block findInst clkbuf_regs_0_$clock_port]
  if {$root ne "NULL" && [llength $ungated] > 0} {
    set ungated_mean [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    set input [$root findITerm A]
    set upstream [clock_driver [$input getNet]]
    if {[tcl::mathfunc::max {*}$ungated] >= $latest && $ungated_mean > $mean + $clock_balance_step &&
        $upstream ne "" && [string match delaybuf_* [$upstream getName]]} {
      bypass_buffer $input $upstream
      set advanced_tree 1
    }
  }
  if {$advanced_tree} {
    utl::info FLW 52 [format "skew round %d: flop mean %.1f ps, latest %.1f ps; ungated register tree advanced" \
      $round $mean $latest]
    continue
  }

  set delayed 0
  dict for {gate times} $branches {
    if {[tcl::mathfunc::max {*}$times] + $clock_balance_step > $latest ||
        [tcl::mathfunc::min {*}$times] >= $latest - $clock_balance_window} continue
    # insert_buffer crashes on a clock gate's pin, so the buffer goes in through the database.
    set pin [$gate findITerm CLK]
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_[incr added]]
    set net [odb::dbNet_create $block clknet_balance_$added]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr delayed
  }

  # An SRAM clocked more than the level's window ahead of the latest flop gets one buffer more ahead of its own:
  # the skew limit counts the SRAMs' clock pins, and in run 17 the partition's tracker SRAM, 76 ps ahead at the
  # tree stage, was 82.7 ps ahead once routed (the partition's limit is 80 ps).
  set advanced 0
  set retarded 0
  foreach inst $srams {
    set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
    set time [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock_port $slow]]
    set buffer [clock_driver [[$inst findITerm clk] getNet]]
    set input [$buffer findITerm A]
    if {[info exists clock_sram_window] && $time < $latest - $clock_sram_window} {
      lassign [centre_of [$buffer getBBox]] x y
      delay_ahead $balance_master [list $input] $x $y clock_sram_delay
      utl::info FLW 54 [format "%s clocked at %.1f ps, %.1f ps ahead of the latest flop: one buffer more" \
        [$inst getName] $time [expr {$latest - $time}]]
      incr retarded
      continue
    }
    set upstream [clock_driver [$input getNet]]
    if {$time <= $mean || $upstream eq "" || ![string match BUF* [[$upstream getMaster] getName]]} continue
    bypass_buffer $input $upstream
    incr advanced
  }

  utl::info FLW 52 [format \
    "skew round %d: flop mean %.1f ps, latest %.1f ps; %d branches delayed, %d SRAMs advanced, %d SRAMs delayed" \
    $round $mean $latest $delayed $advanced $retarded]
  if {$delayed + $advanced + $retarded == 0} break
}
detailed_placement

if {[info exists clock_post_plan]} {
  source $clock_post_plan
}

# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
free_scan_enable
estimate_parasitics -placement
report_clock_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
require_constrained

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $results/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $results/4_cts_hold.rpt
report_design_area
report_stage_summary 4_cts

# The specification's limits on the tree are held by the clock tree check on the final database. Here a miss is
# reported, and the stage goes on so that the routed database shows what the miss costs.
dict for {corner figures} [report_clock_tree] {
  lassign $figures latency skew
  if {$latency > $clock_latency_limit || $skew > $clock_skew_limit} {
    utl::warn FLW 53 [format "%s: latency %.1f ps and skew %.1f ps, the limits are %d and %d ps" $corner $latency \
      $skew $clock_latency_limit $clock_skew_limit]
  }
}

write_stage 4_cts
