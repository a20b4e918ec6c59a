# Hand-off netlists and parasitics of a level's final database

source flow/session.tcl

set source_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
read_db $source_db
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  utl::error FLW 133 "$source_db holds [$block getName], not $design"
}

# fill and taps hold no logic and stay out of both netlists, as in the final stage's
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $out/$design.v.part
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v.part
utl::info FLW 134 "netlists written without [join $physical {, }]"

# The final stage extracts with the rules' model 0, which its SPEF serves every timing corner with. A kit with
# more models would need a SPEF for each, which the hand-off doesn't write.
set rules $kit_dir/rcx_patterns.rules
set file [open $rules]
set models [regexp -all -line {^DensityModel\s+[0-9]+\s*$} [read $file]]
close $file
if {$models != 1} {
  utl::error FLW 135 "$rules holds $models extraction models, where the hand-off writes one"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/$design.spef.part

# Every routed signal net must be in the SPEF.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set written 0
if {[file exists $out/$design.spef.part]} {
  set file [open $out/$design.spef.part]
  set written [regexp -all -line {^\*D_NET } [read $file]]
  close $file
}
utl::info FLW 136 "$written nets in the SPEF, $routed routed signal nets in $source_db"
if {$routed == 0 || $written < $routed} {
  utl::error FLW 137 "$out/$design.spef.part: $written nets for $routed routed signal nets"
}
