# Hand-off SDC of one mode at one corner, with every port budget as a number

source flow/session.tcl

set source_db $::env(HANDOFF_DB)
set mode $::env(HANDOFF_MODE)
set view $::env(FLOW_VIEW)
set out $::env(HANDOFF_OUT)
set sdc constraints/$design.$mode.sdc

# one corner a session, the hand-off's parasitics, then the SDC, as sign-off reads them
set corner [dict get {slow SS typical TT fast FF} $view]
read_libraries $corner
read_db $source_db
if {[[ord::get_db_block] getName] ne $design} {
  utl::error FLW 140 "$source_db holds [[ord::get_db_block] getName], not $design"
}
utl::teeStringBegin
read_spef $::env(HANDOFF_SPEF)
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} [utl::teeStringEnd]]
if {$warnings} {
  utl::error FLW 145 "$::env(HANDOFF_SPEF): $warnings warnings while reading"
}
set clock_tree_built 1
# The flow's fanout limit is no constraint of the block.
unset -nocomplain max_fanout
read_constraints $sdc

# The worst slacks and each port's, as the level's own SDC times them, for the hand-off's check
set file [open $out.slacks w]
puts $file [join [list (design) {*}[lmap side {max min} {sta::time_sta_ui [sta::worst_slack_cmd $side]}]] "\t"]
foreach port [get_ports *] {
  set slacks [lmap side {max min} {get_property $port slack_$side}]
  if {$slacks ne {INF INF}} {
    puts $file [join [list [get_full_name $port] {*}$slacks] "\t"]
  }
}
close $file

write_sdc -no_timestamp $out.written
set file [open $out.written]
set written [split [regsub -all {\\\n\s*} [read $file] " "] "\n"]
close $file

# OpenSTA times a port delay given with -reference_pin from the clock's propagated arrival at that pin, the late
# arrival for -max and the early one for -min: an input's data leaves at the arrival plus the delay, and an
# output's data is required by the arrival less the delay. The arrival at this corner is therefore added to an
# input delay and taken off an output delay, which then count from the clock's edge at the port.
proc arrival {pin clock side} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [dict values [dict filter [::clock_arrival::edges $vertex rise $side] script {key time} {
    expr {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"}
  }]]
  if {[llength $times] != 1} {
    utl::error FLW 141 "$pin has [llength $times] $side arrivals of $clock, not one"
  }
  return [sta::time_sta_ui [lindex $times 0]]
}

set references {}
set commands {}
set pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
foreach line $written {
  if {$line eq "" || [string match "#*" $line]} continue
  if {![regexp $pattern $line -> command kind delay options pin objects]} {
    lappend commands $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    utl::error FLW 142 "no clock in: $line"
  }
  set sides [lmap side {min max} {expr {[string match "* -$side *" " $options"] ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {min max}
  }
  if {![dict exists $references $clock $pin]} {
    dict set references $clock $pin [list [arrival $pin $clock min] [arrival $pin $clock max]]
  }
  foreach side $sides {
    set time [lindex [dict get $references $clock $pin] [lsearch {min max} $side]]
    if {$kind eq "output"} {
      set time [expr {-$time}]
    }
    set flags [string trim [regsub { -(min|max) } " $options " " "]]
    lappend commands [format "%s %.4f %s -%s %s" $command [expr {$delay + $time}] $flags $side $objects]
  }
}
foreach line $commands {
  if {[regexp {reference_pin|at_mean_arrival|^\s*source\M} $line]} {
    utl::error FLW 143 "left unresolved: $line"
  }
}

# Commands that differ only in their port go in one, with a whole bus as NAME[*].
set widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict incr widths $bus
  }
}
set groups {}
foreach line $commands {
  if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> head port]} {
    dict lappend groups $head $port
  } else {
    dict set groups $line {}
  }
}
set lines {}
dict for {head ports} $groups {
  if {![llength $ports]} {
    lappend lines $head
    continue
  }
  set bits {}
  foreach port $ports {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus]} {
      dict incr bits $bus
    }
  }
  set names {}
  foreach port $ports {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus] && [dict get $bits $bus] == [dict get $widths $bus]} {
      set port "$bus\[*\]"
    }
    if {$port ni $names} {
      lappend names $port
    }
  }
  set wrapped [list [lindex $names 0]]
  foreach name [lrange $names 1 end] {
    if {[string length "[lindex $wrapped end] $name"] > 100} {
      lappend wrapped $name
    } else {
      lset wrapped end "[lindex $wrapped end] $name"
    }
  }
  lappend lines "$head \[get_ports {[join $wrapped "\n  "]}\]"
}

set file [open $out w]
puts $file "# $design, $mode mode at the $view corner ($corner): written by flow/handoff_sdc.tcl from $source_db"
puts $file "# Clocks are propagated in the block, and port delays count from each clock's edge at its port."
dict for {clock pins} $references {
  dict for {pin times} $pins {
    puts $file [format "# %s budgets include its arrival at %s, %.1f ps early and %.1f ps late." $clock $pin {*}$times]
  }
}
puts $file [lindex $lines 0]
puts $file "set_units -time ps -capacitance fF"
puts $file [join [lrange $lines 1 end] "\n"]
close $file
utl::info FLW 144 "$out: [llength $lines] commands, [dict size $references] clocks resolved from $sdc"
