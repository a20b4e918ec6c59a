# Hand-off sessions: the level's own settings (HANDOFF_SETTINGS), with the top timed on its partitions' hand-off models

source $::env(HANDOFF_SETTINGS)

# A level with partitions reads the partition's hand-off model of the session's corner. The level's settings
# name the slow view alone, which would give every corner of the top the slow partition.
if {[info exists slice_master] && [info exists ::env(FLOW_VIEW)] && $::env(FLOW_VIEW) ne "lef"} {
  set slice_model $::env(HANDOFF_MODELS)/${slice_master}_$::env(FLOW_VIEW).lib
  set slow_view [lsearch -all [lmap lib $kit_macro_libs {file tail $lib}] ${slice_master}_slow.lib]
  if {[llength $slow_view] != 1} {
    utl::error FLW 131 "$::env(HANDOFF_SETTINGS): [llength $slow_view] slow views of $slice_master, not one"
  }
  if {![file readable $slice_model]} {
    utl::error FLW 132 "$slice_model is missing: the partition's hand-off model comes first"
  }
  lset kit_macro_libs $slow_view $slice_model
}

# flow/abstract.tcl leaves the driving cell off the level's main clock port only. The top's other clock (axi_clk)
# would have its driving cell counted into every arc in the same way, so it is left off here, below that filter.
# The hand-off SDC keeps both, as sign-off times them.
if {[info exists tree_clocks] && [info exists ::env(FLOW_ABSTRACT_DB)]} {
  set handoff_clocks [lsearch -all -inline -not -exact $tree_clocks $clock_port]
  set handoff_clock_drives 0
  rename ::sta::set_driving_cell ::sta::set_driving_cell_clocked
  proc ::sta::set_driving_cell {args} {
    set given [lindex $args end]
    set ports [lmap port $given {expr {[get_full_name $port] in $::handoff_clocks ? [continue] : $port}}]
    incr ::handoff_clock_drives [expr {[llength $given] - [llength $ports]}]
    ::sta::set_driving_cell_clocked {*}[lrange $args 0 end-1] $ports
  }
  trace add execution write_timing_model enter {apply {args {
    utl::info FLW 130 "driving cell left off $::handoff_clocks in $::handoff_clock_drives ports"
  }}}
}
