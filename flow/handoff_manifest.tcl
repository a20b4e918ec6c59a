# Hand-off manifest: checks every file of the hand-off folder and lists it, partition before top.
# Usage: tclsh flow/handoff_manifest.tcl HANDOFF_DIR RUN LEVEL:DATABASE ...

lassign $argv out_dir run
set sources [lrange $argv 2 end]
set env(FLOW_HOME) [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_dir $env(FLOW_HOME)/platforms/asap7
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc stop_on_failures {} {
  if {[llength $::failures]} {
    puts [join [lmap failure $::failures {string cat "handoff: " $failure}] "\n"]
    exit 1
  }
}

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# nominal voltage and temperature from a Liberty header
proc nominal {path} {
  set file [open $path]
  set head [read $file 20000]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] ||
      ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
    error "$path: no nominal voltage or temperature"
  }
  return [list [expr {double($voltage)}] [expr {double($temperature)}]]
}

proc require {path patterns} {
  set text [read_text $::out_dir/$path]
  foreach {pattern what} $patterns {
    if {![regexp $pattern $text]} {
      fail "$path has no $what"
    }
  }
  return $text
}

set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain] ne ""} {
  append commit -dirty
}

# Each level's SRAM views, as its flow settings name them. One file serves every corner, and a level with
# partitions rests on theirs too.
set sram_views {}
set partitions {}
foreach source $sources {
  lassign [split $source :] level
  set settings [interp create]
  $settings eval [list set env(FLOW_HOME) $env(FLOW_HOME)]
  $settings eval {source flow/kit.tcl}
  $settings eval [list source flow/$level.tcl]
  set views [$settings eval {set kit_macro_libs}]
  if {[$settings eval {info exists slice_master}]} {
    set partition [$settings eval {set slice_master}]
    if {![dict exists $sram_views $partition]} {
      error "$level: its partition $partition must come before it"
    }
    dict set partitions $level $partition
    lappend views {*}[dict get $sram_views $partition]
  }
  interp delete $settings
  dict set sram_views $level [lsearch -all -inline -glob $views $kit_dir/*]
}

set header [list "# Fagnano-LFS hand-off, written by flow/handoff_manifest.tcl (make handoff)" \
  "# commit $commit, run $run"]
foreach source $sources {
  lassign [split $source :] level database
  lappend header "# $level from $database (sha256 [lindex [exec sha256sum $database] 0])"
}
set sram_nominal {}
foreach view [lsort -unique [concat {*}[dict values $sram_views]]] {
  set names [lmap {match name} [regexp -all -inline {operating_conditions\s*\(\s*"?([^")]+)"?\s*\)} \
    [read_text $view]] {set name}]
  lassign [nominal $view] voltage temperature
  dict set sram_nominal $view [list $voltage $temperature]
  lappend header [format "# SRAM view %s: %d corner (%s, %.2f V, %.0f C), read by the flow at every corner" \
    [file tail $view] [llength $names] [join $names ", "] $voltage $temperature]
}
lappend header "# estimate: yes where a figure rests on a partition's timing model or an SRAM view of another corner" \
  "# The stamps and logs of the hand-off sessions in work/ are not part of it."

# Every level's files must be there before their contents are read.
foreach source $sources {
  set level [lindex [split $source :] 0]
  foreach path [list gds/$level.gds lef/$level.lef {*}[lmap view {slow typical fast} {string cat lib/${level}_$view.lib}] \
    verilog/$level.v verilog_pg/$level.v spef/$level.spef work/$level.sdc.tsv] {
    if {![file exists $out_dir/$path]} {
      fail "$path is missing"
    }
  }
}
stop_on_failures

# Rows by file: level, kind, corner, mode, estimate, note
set rows {}
foreach source $sources {
  lassign [split $source :] level database
  set partition ""
  if {[dict exists $partitions $level]} {
    set partition [dict get $partitions $level]
  }

  set note "streamed from the final DEF; the SRAM cells are empty (the kit has no GDS of them)"
  if {$partition ne ""} {
    append note "; every $partition the same as gds/$partition.gds"
  }
  dict set rows gds/$level.gds [list $level layout - - no $note]

  set path lef/$level.lef
  set text [require $path [list "MACRO $level\\M" "the macro" {PIN VDD\s(?:(?!END VDD).)*USE POWER} "a VDD supply pin" \
    {PIN VSS\s(?:(?!END VSS).)*USE GROUND} "a VSS supply pin" {\mOBS\M} "obstructions"]]
  set obstructions [lindex [regexp -inline {\mOBS\M.*?\mEND\M} $text] 0]
  set layers [lmap {match layer} [regexp -all -inline {LAYER\s+(\S+)} $obstructions] {set layer}]
  set layers [lsort -dictionary -unique $layers]
  dict set rows $path [list $level abstract - - no \
    "write_abstract_lef -bloat_occupied_layers; obstructions on [join $layers {, }]"]

  foreach {view corner} {slow SS typical TT fast FF} {
    set path lib/${level}_$view.lib
    require $path [list "cell\\s*\\(\\s*\"?$level\"?\\s*\\)" "the cell" {pg_pin\("VDD"\)} "a VDD supply pin" \
      {pg_pin\("VSS"\)} "a VSS supply pin"]
    lassign [nominal $out_dir/$path] voltage temperature
    set reasons {}
    if {$partition ne ""} {
      lappend reasons "the timing model of $partition (an abstract)"
    }
    set others [lmap sram [dict get $sram_views $level] {
      expr {[dict get $sram_nominal $sram] eq [list $voltage $temperature] ? [continue] : [file tail $sram]}
    }]
    if {[llength $others]} {
      lappend reasons "SRAM views of another corner ([join $others {, }])"
    }
    set note "write_timing_model, one corner a session, no driving cell on the clocks"
    if {[llength $reasons]} {
      append note "; rests on [join $reasons { and }]"
    }
    dict set corner_names $level $view [format "%s (%s, %.2f V, %.0f C)" $view $corner $voltage $temperature]
    dict set rows $path [list $level "timing model" [dict get $corner_names $level $view] "func, scan enable free" \
      [expr {[llength $reasons] ? "yes" : "no"}] $note]
  }

  set path verilog/$level.v
  if {[regexp {\.VDD\(} [require $path [list "(?n)^module $level\\M" "module $level"]]]} {
    fail "$path has supply connections"
  }
  dict set rows $path [list $level netlist - - no "write_verilog, without fill and tap cells"]
  set path verilog_pg/$level.v
  require $path [list "(?n)^module $level\\M" "module $level" {\.VDD\(VDD\)} "VDD connections" \
    {\.VSS\(VSS\)} "VSS connections"]
  dict set rows $path [list $level "netlist with supplies" - - no \
    "write_verilog -include_pwr_gnd, without fill and tap cells"]

  set path spef/$level.spef
  set file [open $out_dir/$path]
  set head [read $file 2000]
  close $file
  if {![regexp {\*DESIGN\s+"?([^"\s]+)} $head -> name] || $name ne $level} {
    fail "$path: no *DESIGN $level in its header"
  }
  set note "model 0 of the kit's extraction rules, the one that the final stage extracts with and reads at SS and FF"
  if {$partition ne ""} {
    append note "; the partitions' own wires are in spef/$partition.spef"
  }
  dict set rows $path [list $level parasitics "RC model 0" - no $note]

  # constraints, one file a mode and corner
  foreach line [split [string trim [read_text $out_dir/work/$level.sdc.tsv]] "\n"] {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] path mode view source_db
    if {$source_db ne $database || ![dict exists $corner_names $level $view]} {
      error "$out_dir/work/$level.sdc.tsv: unreadable line, or another database than $database: $line"
    }
    set text [read_text $out_dir/$path]
    if {[string first "$mode mode at the $view corner" $text] < 0 ||
        [string first "written by flow/handoff_sdc.tcl from $database" $text] < 0} {
      fail "$path: its head names another mode, corner or database"
    }
    if {[regexp {(?n)reference_pin|at_mean_arrival|^\s*source\M} $text]} {
      fail "$path still counts from the layout's clock arrival or sources a file"
    }
    dict set rows $path [list $level constraints [dict get $corner_names $level $view] $mode no \
      "port budgets resolved at this corner by flow/handoff_sdc.tcl; reads with the netlist and SPEF or the corner's timing model"]
  }
}

# The folder must hold exactly these files.
set found {}
set pending [list $out_dir]
while {[llength $pending]} {
  set pending [lassign $pending dir]
  foreach entry [lsort [glob -nocomplain -directory $dir *]] {
    set path [string range $entry [string length $out_dir/] end]
    if {$path in {work MANIFEST.tsv MANIFEST.tsv.part}} continue
    if {[file isdirectory $entry]} {
      lappend pending $entry
    } else {
      lappend found $path
    }
  }
}
foreach path $found {
  if {![dict exists $rows $path]} {
    fail "$path is no part of the hand-off of [join [lmap source $sources {lindex [split $source :] 0}] { and }]"
  }
}
dict for {path row} $rows {
  if {$path ni $found} {
    fail "$path is missing"
  }
}
stop_on_failures

set file [open $out_dir/MANIFEST.tsv.part w]
puts $file [join $header "\n"]
puts $file [join {file level kind corner mode estimate sha256 commit run note} "\t"]
dict for {path row} $rows {
  lassign $row level kind corner mode estimate note
  puts $file [join [list $path $level $kind $corner $mode $estimate [lindex [exec sha256sum $out_dir/$path] 0] $commit \
    $run $note] "\t"]
}
close $file
file rename -force $out_dir/MANIFEST.tsv.part $out_dir/MANIFEST.tsv
puts "$out_dir/MANIFEST.tsv: [dict size $rows] files, commit $commit, run $run"
