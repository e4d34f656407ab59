# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CELL RAILS, M5 AND M6 STRAPS
# The M6 straps are the index's supply pins, so the top reaches them with M7 straps from above.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.976} -offset {1.488}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513} -extend_to_boundary
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# POSTING AND BLOOM MACROS
# M5 straps cross the macros' M4 supply stripes and meet the M6 straps above them.
define_pdn_grid -name {banks} -voltage_domains {CORE} -macro -cells {fakeram_256x64 fakeregfile_64x64} -grid_over_boundary
add_pdn_stripe -grid {banks} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.976} -offset {1.0}
add_pdn_connect -grid {banks} -layers {M4 M5}
add_pdn_connect -grid {banks} -layers {M5 M6}
