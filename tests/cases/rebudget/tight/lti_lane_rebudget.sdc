# Budgets for the check of scripts/rebudget.py (make flat-check): cin_valid lies above the 480 ps of room of u_lane2.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 490 [get_ports {cin_valid}]
