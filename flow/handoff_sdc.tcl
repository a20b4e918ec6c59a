# Hand-off constraints: copies each mode's SDC that the sign-off configuration names, with the files it sources,
# and lists them. Usage: tclsh flow/handoff_sdc.tcl CONFIGURATION OUT_DIR LIST

lassign $argv config_file out_dir list_file

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# [[mode]] tables, each with a name and a list of SDC files
set mode_files {}
set text [read_text $config_file]
foreach block [lrange [split [regsub -all -line {^\[} $text "\x01\["] "\x01"] 1 end] {
  if {![string match {\[\[mode\]\]*} $block]} continue
  if {![regexp -line {^name\s*=\s*"([^"]+)"} $block -> mode] || ![regexp -line {^sdc\s*=\s*\[(.*)\]} $block -> files]} {
    error "$config_file: a mode without a name or an sdc list"
  }
  dict set mode_files $mode [regexp -all -inline {[^", ]+} $files]
}
if {![dict size $mode_files]} {
  error "$config_file: no \[\[mode\]\] table"
}

# Files keep their path under OUT_DIR, so that the SDCs' own source lines find them from there. A file outside
# the project goes in by its name beside the SDCs.
set copied {}
proc copy_sdc {path mode reader} {
  global copied out_dir
  if {![file readable $path]} {
    error "$path is missing"
  }
  set target [expr {[file pathtype $path] eq "relative" ? $path : "constraints/[file tail $path]"}]
  if {[dict exists $copied $target]} {
    dict with copied $target {
      if {$mode ni $modes} {
        lappend modes $mode
      }
    }
    return
  }
  dict set copied $target [dict create source $path modes [list $mode] reader $reader]
  file mkdir [file dirname $out_dir/$target]
  file copy -force $path $out_dir/$target
  foreach {match sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} [read_text $path]] {
    copy_sdc $sourced $mode $target
  }
}

dict for {mode files} $mode_files {
  foreach path $files {
    copy_sdc $path $mode $config_file
  }
}

set file [open $list_file w]
puts $file "# Written by flow/handoff_sdc.tcl from $config_file: file, modes, source, read by"
dict for {target entry} $copied {
  dict with entry {
    puts $file [join [list $target [join $modes ,] $source $reader] "\t"]
  }
}
close $file
puts "[dict size $copied] constraint files of [join [dict keys $mode_files] {, }] copied to $out_dir"
