# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CELL RAILS AND M5 STRAPS
# The straps are the lane's supply pins, so the top reaches them with M6 straps from above.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.976} -offset {1.488} -extend_to_boundary
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}

# HISTORY MACROS
# Each macro gets M5 straps on the core grid's columns, crossing its M4 supply stripes along its whole height.
# pdn_bridge.tcl then joins them end to end with the core straps below, which stop short of the macros.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core_x [expr {[[$block getCoreArea] xMin] / $micron}]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  set grid "history$count"
  incr count
  set offset [expr {fmod($core_x + 1.488 - [[$inst getBBox] xMin] / $micron + 100 * 2.976, 2.976)}]
  define_pdn_grid -name $grid -voltage_domains {CORE} -macro -instances $name -grid_over_boundary
  add_pdn_stripe -grid $grid -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.976} -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
}
