source $::env(LTI_ROOT)/constraints/lti_top_func.sdc

# The flow leaves scan enable free, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
# Test mode stays low. It is constant in every mode, and left free it only adds paths from the
# port through the reset synchronizers' bypass to s_axis_tready and m_axis_tvalid, which no mode has.

# Scan enable reaches a register only in shift mode, which runs at 100 MHz, so the flow gives its paths
# ten core periods of setup instead of one. The scan inputs keep one period with the mission SDC's 100 ps
# outside: a partition's view times its scan_in against core_clk in mission mode too, where sign-off of
# the third pass missed setup by 124 ps into u_lane3 with ten periods in the flow.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
# Scan enable also reaches the reg_clk chain, where the crossing's bound of one period would take over from
# the multicycle. Shift runs both clocks at 100 MHz, so those paths get the same ten core periods.
set_max_delay 9430 -from [get_ports scan_en] -to [get_clocks reg_clk]
