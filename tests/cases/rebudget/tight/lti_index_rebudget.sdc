# Budgets for the check of scripts/rebudget.py (make flat-check).
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 350 [get_ports {core_rst}]
