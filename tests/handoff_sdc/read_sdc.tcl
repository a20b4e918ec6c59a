# One hand-off SDC in a timer session of its own, run by tests/handoff_sdc/check.tcl from the hand-off folder. The
# session script sets level, sdc, libraries and slacks before it sources this file.

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $::sdc: $message"
}

proc read_cleanly {command file} {
  sta::redirect_string_begin
  set failed [catch {$command $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "$command: $message"
  }
  set warnings [regexp -all -line {^Warning} $log]
  if {$warnings} {
    fail "$warnings warnings from $command"
  }
}

# The file must stand alone.
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {
  {(?n)^\s*source\M} "a source line"
  {at_mean_arrival|mean_clock_arrival} "the sign-off helper's clock arrival"
  {-reference_pin} "a reference pin"
} {
  if {[regexp -- $pattern $text]} {
    fail "it has $what"
  }
}
if {![regexp {(?n)^# .* written by flow/handoff_sdc\.tcl from \S+$} $text]} {
  fail "its head names no database"
}

# the design as an integrator reads it
# The kit's libraries time a few output pins; the warning says nothing about the hand-off.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog verilog/$level.v
link_design $level
read_cleanly read_spef spef/$level.spef
read_cleanly read_sdc $sdc

if {![llength $failures]} {
  # The design's worst slacks and every port's must be those that the level's own SDC gave on the layout.
  set file [open $slacks]
  set expected {}
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] port max min
    dict set expected $port [list $max $min]
  }
  close $file
  set compared 0
  set worst 0.0
  set differences {}
  foreach port [list (design) {*}[get_ports *]] {
    if {$port eq "(design)"} {
      set name $port
      set found [lmap side {max min} {sta::time_sta_ui [sta::worst_slack_cmd $side]}]
    } else {
      set name [get_full_name $port]
      set found [lmap side {max min} {get_property $port slack_$side}]
    }
    set wanted {INF INF}
    if {[dict exists $expected $name]} {
      set wanted [dict get $expected $name]
      dict unset expected $name
    }
    foreach value $found reference $wanted side {setup hold} path_delay {max min} {
      # A port that no path leaves or reaches has no slack, which this timer gives as its delay against zero.
      if {$reference eq "INF"} {
        if {$value ne "INF" && [llength [find_timing_paths -through $port -path_delay $path_delay]]} {
          lappend differences "$name: $side slack $value, none on the layout"
        }
        continue
      }
      incr compared
      set worst [expr {max($worst, abs($value - $reference))}]
      if {abs($value - $reference) > 0.01} {
        lappend differences [format "%s: %s slack %.2f ps, on the layout %.2f ps" $name $side $value $reference]
      }
    }
  }
  if {[llength $differences]} {
    puts [join [lrange $differences 0 9] "\n"]
    fail "[llength $differences] slacks differ from the layout's by more than 0.01 ps"
  }
  if {[dict size $expected]} {
    fail "[dict size $expected] ports of the layout are not in the netlist: [lrange [dict keys $expected] 0 4]"
  }
  puts [format "%d slacks compared with the layout's, largest difference %.4f ps" $compared $worst]

  foreach side {max min} {
    report_checks -path_delay $side -from [all_inputs] -format full -digits 1
    report_checks -path_delay $side -to [all_outputs] -format full -digits 1
  }
}

if {[llength $failures]} {
  puts "FAIL $sdc ([llength $failures])"
  exit 1
}
puts "PASS $sdc"
