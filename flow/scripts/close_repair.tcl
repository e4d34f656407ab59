source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# GLOBALLY ROUTED LANE WITH EXTRACTED PARASITICS
# The repair runs on the database that was detail-routed, whose netlist is the final one. The global routes
# that the repair needs for the nets it changes are complete only there: on the final database they are
# rebuilt from the detailed wires and miss pins of large nets (RSZ-0074).
read_db $::env(LTI_BASE)/5_1_grt.odb
read_sdc $::env(LTI_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(LTI_BASE)/6_final.spef
read_spef -corner fast $::env(LTI_BASE)/6_final.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set before [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set connections "[$inst getName] [[$term getMTerm] getName]" [[$term getNet] getName]
    }
  }
}

# SETUP REPAIR
# Only sizing and pin swaps are allowed, so the final database takes the same edits without new cells.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# EDITS FOR THE FINAL DATABASE
# One line for each resized cell and for each pin that moved to another net.
set edits [open $::env(RESULTS_DIR)/close_edits.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 242 "the repair added $name, which the final database cannot take"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] ne $master} {
    puts $edits "master $name $master"
    incr count
  }
}
set moved 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set key "[$inst getName] [[$term getMTerm] getName]"
    if {[$term getNet] eq "NULL" || ![dict exists $connections $key]} continue
    set net [[$term getNet] getName]
    if {[dict get $connections $key] ne $net} {
      puts $edits "pin $key $net"
      incr moved
    }
  }
}
close $edits
utl::info FLW 243 "$count cells resized, $moved pins moved to another net"
