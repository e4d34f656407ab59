# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_groups -asynchronous -group core_clk -group reg_clk

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_input_delay -clock core_clk 300 [get_ports in_data]
set_output_delay -clock core_clk 300 [get_ports out_data]
set_input_delay -clock reg_clk 1000 [get_ports reg_in]
set_output_delay -clock reg_clk 1000 [get_ports reg_out]
set_load 5 [all_outputs]
