# STAGE SETUP
# This replaces the platform's global route stage, whose incremental routes take no arguments and stop on
# any overflow (GRT-0116). Every route here allows it, and repair buffers that land over a lane get the
# legalizer's placement reach.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set reach {3000 600}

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
# scan_mode is held by case analysis, so the repair would leave its net alone: its inverter drove ten loads
# across the die at 0.93 ns of slew. Freed for the repair only, it gets buffers like any other net.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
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

# SETUP AFTER THE HOLD REPAIR
# The hold repair runs after the setup repair, and its buffers on the input ports' short paths to the
# skid drive long wires: at SS they took s_axis_tdata[52] into the skid to -129.7 ps once the routes
# were redone. A second setup pass then only sizes and swaps cells, so that no hold buffer is removed.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
global_route -start_incremental
detailed_placement -max_displacement $reach
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup.rpt
check_placement -verbose

# GUIDES OVER THE INDEX
source $::env(LTI_SCRIPTS)/lti_top_guides.tcl
lti_top_guides_over_index

# RESULTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
