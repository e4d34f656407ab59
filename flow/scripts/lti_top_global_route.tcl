# STAGE SETUP
# This replaces the platform's global route stage, whose incremental routes take no arguments and stop on
# any overflow (GRT-0116). Every route here allows it, and repair buffers that land over a lane get the
# legalizer's placement reach.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set reach {3000 600}

# SOUTH STRIP OUT OF THE STRAP COLUMNS
# Over the index only M7 is free, and its straps fill whole gcell columns. The global router runs a net from a
# south-strip cell straight up such a column and leaves it overflowed, so every south-strip cell with a pin
# on a net that crosses the index is moved just outside the strap columns before the first route.
set block [ord::get_db_block]
set index_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [[$block getCoreArea] yMin] + 20000} {
    set index_box [$inst getBBox]
  }
}
set margin [expr {[$block getDbUnitsPerMicron] * 3 / 5}]
set columns {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M7"} continue
      set overlap [expr {min([$box yMax], [$index_box yMax]) - max([$box yMin], [$index_box yMin])}]
      if {$overlap < ([$index_box yMax] - [$index_box yMin]) / 2} continue
      lappend columns [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box yMax] > [$index_box yMin]} continue
  set crossing 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {$found && $y > [$index_box yMax]} {
        set crossing 1
      }
    }
  }
  if {!$crossing} continue
  set width [expr {[$box xMax] - [$box xMin]}]
  foreach column $columns {
    lassign $column left right
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set x [expr {[$box xMin] - $left < $right - [$box xMax] ? $left - $width : $right}]
    $inst setLocation $x [$box yMin]
    set box [$inst getBBox]
    incr moved
  }
}
utl::info FLW 251 "[llength $columns] M7 strap columns over the index, $moved south-strip cells moved out of them"
detailed_placement -max_displacement $reach
check_placement -verbose

# FIRST ROUTE
pin_access
global_route -congestion_iterations 10 -verbose -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# REPAIR ON GLOBAL ROUTE PARASITICS
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $reach
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement -max_displacement $reach
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# RESULTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
