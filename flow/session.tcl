# OpenROAD session set-up and checks shared by the stages

source flow/kit.tcl
source $::env(FLOW_SETTINGS)
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

proc read_lefs {} {
  foreach lef $::kit_lefs {
    read_lef $lef
  }
}

proc read_libraries {corner} {
  # The kit's libraries time a few output pins; the warning says nothing about this design.
  suppress_message STA 1212
  # Cell libraries go first: their ps and fF become the session's units.
  foreach lib [kit_libs $corner $::place_vts] {
    read_liberty $lib
  }
  foreach lib $::kit_macro_libs {
    read_liberty $lib
  }
}

# Reading an SDC where a name matches nothing only warns, so any STA warning here stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$sdc: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $text]
  if {$warnings} {
    utl::error FLW 2 "$sdc: $warnings STA warnings while reading (a name that matches nothing counts)"
  }
}

# check_setup prints only what it finds: unconstrained endpoints, unclocked registers, loops.
proc require_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    utl::error FLW 3 "check_setup is not clean"
  }
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend found $inst
    }
  }
  return $found
}

# The make recipe renames the file once every check of the stage has passed.
proc write_stage {name} {
  write_db $::results/$name.odb.part
}
