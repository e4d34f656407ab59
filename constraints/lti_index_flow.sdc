source $::env(LTI_ROOT)/constraints/lti_index_func.sdc
# The port budgets from flat timing follow the mission SDC here as in sign-off and hand-off, so the flow
# builds the partition to the constraints that are handed off.
source $::env(LTI_ROOT)/constraints/lti_index_rebudget.sdc

# The flow leaves the scan enable free, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# The scan enable is a shift-mode signal. Mission mode holds it low, and the shift SDC times it at 100 MHz,
# so the flow gives its paths ten core periods of setup, the nearest whole count below the shift period.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# INSERT PORT HOLD
# The port registers of the inserts are clocked up to 50 ps after the mean arrival, and the first routed
# index lost 15 ps of hold on these inputs against the flow's estimate. The flow therefore repairs their
# hold against an arrival 20 ps before the budget's.
set_input_delay {*}$outside -min -20 [get_ports {ins_valid[*] ins_lane[*] ins_data[*]}]
