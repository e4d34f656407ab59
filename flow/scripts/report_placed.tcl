source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LTI_STAGE).odb 3_place.sdc
estimate_parasitics -placement

# SLACK
report_worst_slack -max -digits 1
report_tns -digits 1

report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout} -digits 1

# CELLS
set cells 0
set slvt 0
set flops 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match DFF* $name]} { incr flops }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "cells $cells flops $flops slvt [format %.1f [expr {100.0 * $slvt / $cells}]]% area [format %.0f $area] um2"
