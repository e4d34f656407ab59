source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# THRESHOLD SWAPS ON THE ROUTED LANE
# A threshold swap keeps the cell's outline and pins, so the routed wires stand.
set swaps [open $::env(RESULTS_DIR)/close_swaps.txt]
while {[gets $swaps line] >= 0} {
  lassign [split $line] kind name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 247 "$name would change its width as $master_name"
  }
  $inst swapMaster $master
}
close $swaps
write_db $::env(RESULTS_DIR)/6_1_fill.odb
