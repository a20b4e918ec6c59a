# A mode's constraints on a stage's database

source flow/session.tcl

read_libraries $place_corner
read_db $::env(FLOW_CHECK_DB)
read_constraints constraints/$design.$::env(FLOW_MODE).sdc

# Shift mode skips check_setup: OpenSTA passes no clock edge through an ICG whose enable is held at 1, so every
# register behind a clock gate would show as unclocked.
if {$::env(FLOW_MODE) eq "func"} {
  require_constrained
}
utl::report "$::env(FLOW_MODE) constraints read cleanly"
