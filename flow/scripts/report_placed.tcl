source $::env(SCRIPTS_DIR)/load.tcl
set sdc $::env(LTI_STAGE).sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
  set sdc 2_floorplan.sdc
}
load_design $::env(LTI_STAGE).odb $sdc
estimate_parasitics -placement

# SLACK
report_worst_slack -max -digits 1
report_tns -digits 1

report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout} -digits 1

# CLOCK INSERTION
# Once the tree is built, arrivals at the partitions' clock pins add the insertion delay of their timing views.
if {[string index $::env(LTI_STAGE) 0] >= 4} {
  report_clock_latency -include_internal_latency -digits 1
  report_clock_skew -include_internal_latency -digits 1
}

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
  if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "cells $cells flops $flops slvt [format %.1f [expr {100.0 * $slvt / $cells}]]% area [format %.0f $area] um2"

# FAILING ENDPOINTS BY MODULE
set by_module {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [$end pin]]
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  regsub {\[[0-9]+\]} $name {} module
  set module [join [lrange [split $module .] 0 end-1] .]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $by_module $module]} {
    dict set by_module $module [list 0 0.0 ""]
  }
  lassign [dict get $by_module $module] count worst worst_start
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
  }
  dict set by_module $module [list $count $worst $worst_start]
}
dict for {module entry} $by_module {
  lassign $entry count worst start
  puts [format "failing %6d %8.1f ps  %-40s from %s" $count $worst $module $start]
}
