# Hand-off SDC check: every SDC of a hand-off folder read by a timer that sees only that folder and the kit.
# Usage: tclsh tests/handoff_sdc/check.tcl HANDOFF_DIR

lassign $argv handoff_dir
set handoff [file normalize $handoff_dir]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_dir $flow_home/platforms/asap7
set work $handoff/work/check
file mkdir $work $work/empty
file copy -force tests/handoff_sdc/read_sdc.tcl $work/read_sdc.tcl

# The sign-off command, the flow's tools and this tree are hidden from the session, and the session is traced.
set hidden [lmap dir [list /opt/signoff $flow_home/../tools [pwd]] {
  expr {[file isdirectory $dir] ? [file normalize $dir] : [continue]}
}]

# The libraries that an integrator reads with a level at a corner: the kit's cells and SRAMs as the level's flow
# settings name them, and the partition's hand-off model at a level with partitions.
proc libraries {level view} {
  set settings [interp create]
  $settings eval [list set env(FLOW_HOME) $::flow_home]
  $settings eval {source flow/kit.tcl}
  $settings eval [list source flow/$level.tcl]
  set found [$settings eval [list kit_libs [dict get {slow SS typical TT fast FF} $view] [$settings eval {set place_vts}]]]
  lappend found {*}[lsearch -all -inline -glob [$settings eval {set kit_macro_libs}] $::kit_dir/*]
  if {[$settings eval {info exists slice_master}]} {
    lappend found lib/[$settings eval {set slice_master}]_$view.lib
  }
  interp delete $settings
  return $found
}

set results {}
foreach list [lsort [glob -directory $handoff/work *.sdc.tsv]] {
  set level [file rootname [file rootname [file tail $list]]]
  set file [open $list]
  set rows [lsearch -all -inline -not -glob [split [string trim [read $file]] "\n"] "#*"]
  close $file
  foreach row $rows {
    lassign [split $row "\t"] sdc mode view
    set name [file rootname [file tail $sdc]]
    set file [open $work/$name.tcl w]
    puts $file [list set level $level]
    puts $file [list set sdc $sdc]
    puts $file [list set libraries [libraries $level $view]]
    puts $file [list set slacks work/$level/$name.sdc.slacks]
    puts $file "source work/check/read_sdc.tcl"
    close $file

    set mounts [lmap dir $hidden {string cat "mount --bind $work/empty $dir"}]
    set session "cd $handoff && [join $mounts { && }] && exec env -i PATH=/usr/local/bin:/usr/bin:/bin timeout 1800 strace -f -qq \
      -e trace=open,openat -o work/check/$name.trace sta -no_init -no_splash -exit work/check/$name.tcl"
    set failed [catch {exec unshare -m sh -c $session > $work/$name.log 2>@1}]

    # every file that the timer opened, by where it lies
    set file [open $work/$name.trace]
    set opened {}
    foreach line [split [read $file] "\n"] {
      if {[regexp {open(?:at)?\((?:AT_FDCWD, )?"([^"]+)".*= [0-9]+$} $line -> path]} {
        # by the name that the timer gave, so that a link in the folder counts as the folder's
        if {[file pathtype $path] eq "relative" && ".." ni [file split $path]} {
          dict set opened handoff $path 1
        } elseif {[string first $handoff/ $path] == 0} {
          dict set opened handoff [string range $path [string length $handoff/] end] 1
        } elseif {[string first $kit_dir/ $path] == 0} {
          dict set opened kit [file tail $path] 1
        } elseif {[regexp {^/(usr|lib|lib64|etc|proc|sys|dev)/} $path]} {
          dict set opened runtime $path 1
        } else {
          dict set opened outside $path 1
        }
      }
    }
    close $file

    set file [open $work/$name.log]
    set log [read $file]
    close $file
    puts [string trimright [join [regexp -all -inline -line {^(?:FAIL|PASS|\d+ slacks).*$} $log] "\n"]]
    foreach place {handoff kit runtime outside} {
      if {![dict exists $opened $place]} {
        dict set opened $place {}
      }
    }
    puts [format "  opened: %d files in the hand-off folder (%s), %d of the kit, %d of the timer's runtime" \
      [dict size [dict get $opened handoff]] [join [lsort [dict keys [dict get $opened handoff]]] ", "] \
      [dict size [dict get $opened kit]] [dict size [dict get $opened runtime]]]
    if {[dict size [dict get $opened outside]]} {
      puts "  FAIL opened outside the hand-off and the kit: [join [dict keys [dict get $opened outside]] {, }]"
      set failed 1
    }
    if {![regexp -line "^PASS $sdc\$" $log]} {
      set failed 1
    }
    dict set results $sdc [expr {$failed ? "FAIL" : "PASS"}]
  }
}

if {![dict size $results]} {
  puts "handoff-sdc: no SDC listed in $handoff/work"
  exit 1
}
set failures [dict keys [dict filter $results value FAIL]]
puts "[expr {[dict size $results] - [llength $failures]}] of [dict size $results] hand-off SDC files pass"
if {[llength $failures]} {
  puts "failed: [join $failures {, }]"
  exit 1
}
