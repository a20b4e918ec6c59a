# Writes the bump sites of the power grid (the pdn stage's bumps.tsv) into a sign-off configuration as the
# [power] sources, between the two marker lines. Usage: tclsh flow/top_sources.tcl BUMPS CONFIGURATION

lassign $argv bumps_file config_file
set begin "# bump sites, written by flow/top_sources.tcl (make top-sources) from the power grid"
set end "# end of bump sites"

set points [dict create VDD {} VSS {}]
set file [open $bumps_file]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  set fields [split $line "\t"]
  set net [lindex $fields 0]
  if {![dict exists $points $net] || [llength $fields] < 4} {
    error "$bumps_file: unexpected line: $line"
  }
  foreach point [lrange $fields 3 end] {
    lassign $point x y
    dict lappend points $net [format {["M9", %.3f, %.3f]} $x $y]
  }
}
close $file
dict for {net list} $points {
  if {[llength $list] == 0} {
    error "$bumps_file: no bump on $net"
  }
}

set block [list $begin]
dict for {net list} $points {
  lappend block "sources.$net = \["
  foreach point $list {
    lappend block "  $point,"
  }
  lappend block "\]"
}
lappend block $end

# The block goes after the [power] header, in place of any earlier one.
set file [open $config_file]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set first [lsearch -exact $lines $begin]
set last [lsearch -exact $lines $end]
if {$first >= 0 && $last > $first} {
  set lines [lreplace $lines $first $last {*}$block]
} elseif {$first < 0 && $last < 0} {
  set header [lsearch -exact $lines {[power]}]
  if {$header < 0} {
    error "$config_file: no \[power\] table"
  }
  set lines [linsert $lines [expr {$header + 1}] {*}$block]
} else {
  error "$config_file: the bump site markers are not in order"
}
set file [open $config_file w]
puts $file [join $lines "\n"]
close $file
puts "[llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points written to $config_file"
