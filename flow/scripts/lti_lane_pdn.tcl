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
# M5 straps cross the macros' M4 supply stripes, so each macro is fed along its whole height.
define_pdn_grid -name {history} -voltage_domains {CORE} -macro -cells {fakeregfile_128x64} -grid_over_boundary
add_pdn_stripe -grid {history} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.976} -offset {1.0}
add_pdn_connect -grid {history} -layers {M4 M5}
