source $::env(LTI_ROOT)/constraints/lti_lane_func.sdc
# The port budgets from flat timing follow the mission SDC here as in sign-off and hand-off, so the flow
# builds the partition to the constraints that are handed off.
source $::env(LTI_ROOT)/constraints/lti_lane_rebudget.sdc

# The flow leaves the scan enable free, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# The scan enable is a shift-mode signal. Mission mode holds it low, and the shift SDC times it at 100 MHz,
# so the flow gives its paths ten core periods of setup, the nearest whole count below the shift period.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
