source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# CLOSED NETLIST ON THE GLOBAL ROUTES
# The repair cannot run on the routed database (RSZ-0074), so the closure edits are applied to the globally
# routed one again, which then holds the final netlist, and the routed layout's own parasitics are read.
read_db $::env(LTI_BASE)/5_1_grt.odb
read_sdc $::env(LTI_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] close_edits.tcl]
apply_close_edits $block $::env(RESULTS_DIR)/close_edits.txt
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# THRESHOLD SWAPS
# Only cells of the same size in a faster threshold are taken, so no wire of the routed layout changes. The
# margin is wide because the first repair's estimates moved by 17 ps or more on the tokenizer's timestamp
# select once the layout was routed and extracted.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin 20 -sequence vt_swap -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set swaps [open $::env(RESULTS_DIR)/close_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    puts $swaps "master [$inst getName] $master"
    incr count
  }
}
close $swaps
utl::info FLW 246 "$count cells swapped to a faster threshold"
