source /opt/signoff/sdc.tcl

# SHIFT CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The posting and Bloom macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# MODE
# Shift mode holds the scan enable high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
# The abstract views are written without a driving cell, because the top times its own drivers.
if {![info exists ::lti_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set outside [at_mean_arrival core_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 3500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# OTHER PORTS
set data_inputs [get_ports {core_rst ins_valid[*] ins_lane[*] ins_data[*] m_axis_tready}]
set data_outputs [get_ports {ins_credit[*] m_axis_tvalid m_axis_tdata[*] m_axis_tlast sts_slot_free[*] sts_drop[*] sts_idle}]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 520 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
