# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ROW SLIVERS
# Beside the index and the outer lanes the rows keep 0.54 um between the core edge and the partition's
# halo. No logic fits there, and the grid can't reach their rails once it keeps clear of the partitions'
# edges (PDN-0179), so those rows and the taps in them are removed.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend taps $inst }
}
set slivers 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= [ord::microns_to_dbu 1.08]} continue
  foreach inst $taps {
    set ibox [$inst getBBox]
    if {[$ibox xMin] >= [$box xMin] && [$ibox xMax] <= [$box xMax] && [$ibox yMin] >= [$box yMin] && [$ibox yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr slivers
}
puts "lti_top_pdn: removed $slivers row slivers under 1.08 um"

# CELL RAILS AND MESH UP TO M9
# M8 and M9 carry power only, and the M9 straps are the block's supply pins. The M6 to M7 and
# M8 to M9 vias take wider cut pitches, because the default arrays break the kit's via spacing rules.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.952} -offset {1.488}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.128} -pitch {21.6} -offset {2.0}
# M8 and M9 carry the current from the bumps to the partitions, so their straps are as wide as the
# layers allow (2.0 um) and twice as dense as the M7 core straps: the fourth pass's 1.6 um straps at
# 21.6 um read 31 mV (M8) and 24 mV (M9) of the 68 mV drop at the index, from PSM runs of the routed
# database with each layer's resistance set to zero in turn.
add_pdn_stripe -grid {core} -layer {M8} -width {2.0} -spacing {1.0} -pitch {10.8} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {2.0} -spacing {1.0} -pitch {10.8} -offset {4.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANES
# Each lane's supply pins are its M5 straps, reached by M6 straps of the top. The halo keeps the core
# grid's M5 and M6 straps 1.08 um from the partitions' north and south edges, where their signal pins
# stand on M5: a strap that ran up to the edge left the pins beside it no access (M5 spacing at 171 pins
# in the second pass's detailed route). The halo is 0.54 um, half the rows' own halo: with 1.08 um the
# straps could end only above the first row's near rail, which then had no via (79% drop on VDD in
# the first row above the index in the fourth pass).
define_pdn_grid -name {lanes} -voltage_domains {CORE} -macro -cells {lti_lane} -grid_over_boundary -halo {0 0.54}
add_pdn_stripe -grid {lanes} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {lanes} -layers {M5 M6}
add_pdn_connect -grid {lanes} -layers {M6 M7} -cut_pitch {0.34 0.08}

# INDEX
# The index's supply pins are its M6 straps, reached by M7 straps of the top, with the lanes' halo.
# The drop analysis feeds the index's power into each M6 pin at the middle of the pin and at its ends,
# and in the fourth pass most of the index's drop (59 of 68 mV) lay on M6 between those points and
# the nearest M7 strap. So the straps are twice as dense, and one pair stands astride the index's
# middle.
define_pdn_grid -name {index} -voltage_domains {CORE} -macro -cells {lti_index} -grid_over_boundary -halo {0 0.54}
add_pdn_stripe -grid {index} -layer {M7} -width {0.544} -spacing {0.128} -pitch {5.4} -offset {5.064}
add_pdn_connect -grid {index} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {index} -layers {M7 M8}
