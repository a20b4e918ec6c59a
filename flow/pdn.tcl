source flow/session.tcl

read_db $results/2_floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, vertical M5 straps, and horizontal M6 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $strap_pitch \
  -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' M4 supply pins join the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin must be on its net, and the grid must reach every SRAM.
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 31 "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/2_pdn_$net.rpt
}

write_stage 2_pdn
