source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# CONSTRAINTS WITHOUT DRIVING CELLS
set ::clock_tree_built 1
read_sdc $::env(LTI_ROOT)/constraints/$::env(DESIGN_NAME)_views.sdc
if {[file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# TIMING MODEL AND ABSTRACT
# write_timing_model counts source latency into every arc, so it is cleared first.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(LTI_VIEWS)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(LTI_VIEWS)/$::env(DESIGN_NAME).lef
