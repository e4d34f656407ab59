source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(LTI_STAGE)
set stage_number [lindex [extract_stage $::env(RESULTS_DIR)/$stage.odb] 0]
set views $::env(LTI_HANDOFF)
set name $::env(DESIGN_NAME)

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $views/$name.v

# PARASITICS
# The kit has one extraction rule set, so every corner gets a copy of the same SPEF.
# Before routing the wires are estimated from the placement, and the SPEF is only an estimate.
set spef $views/$name.spef
if {$stage_number >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
  file copy -force $::env(RESULTS_DIR)/$stage.spef $spef
  set origin "extracted"
} elseif {$stage_number >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set origin "extracted"
} else {
  estimate_parasitics -placement -spef_file $spef
  set origin "estimated"
}
foreach corner {slow typical fast} {
  file copy -force $spef $views/${name}_$corner.spef
}
file delete $spef

# LAYOUT
# The top's GDS merge reads each partition's GDS from here. Before the final stage there is none.
if {[file exists $::env(RESULTS_DIR)/$stage.gds]} {
  file copy -force $::env(RESULTS_DIR)/$stage.gds $views/$name.gds
} else {
  file delete -force $views/$name.gds
}

# CONSTRAINTS
foreach mode {func shift} {
  file copy -force $::env(LTI_ROOT)/constraints/${name}_$mode.sdc $views/${name}_$mode.sdc
}

# A partition's mission SDC is handed off with its budgets from flat timing appended.
set rebudget $::env(LTI_ROOT)/constraints/${name}_rebudget.sdc
if {[file exists $rebudget]} {
  set source [open $rebudget]
  set target [open $views/${name}_func.sdc a]
  puts $target "\n[read $source]"
  close $source
  close $target
}

# The flat timing script reads this record to tell extracted from estimated parasitics.
set record [open $views/$name.handoff w]
puts $record "$stage $origin"
close $record
