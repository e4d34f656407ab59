# CLOCK
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORTS
set_input_delay -clock core_clk 300 [get_ports d_in]
set_output_delay -clock core_clk 300 [get_ports d_out]
set_load 5 [all_outputs]
