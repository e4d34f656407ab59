source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 943 [get_ports core_clk]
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
# Mission mode holds the scan enable low, so the scan inputs reach no register.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
# The abstract views are written without a driving cell, because the top times its own drivers.
if {![info exists ::lti_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set outside [at_mean_arrival core_clk]

# NORTH EDGE, BANK INSERTS FROM THE CROSSBAR STATIONS
set_input_delay {*}$outside -max 520 [get_ports {ins_valid[*] ins_lane[*] ins_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ins_valid[*] ins_lane[*] ins_data[*]}]
set_output_delay {*}$outside -max 440 [get_ports {ins_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ins_credit[*]}]

# SOUTH EDGE, INDEX STREAM TO THE OUTPUT REGISTERS
set_input_delay {*}$outside -max 520 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 440 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# NORTH EDGE, RESET, STATUS AND SCAN TO THE FAR END OF THE TOP
set far_inputs [get_ports {core_rst scan_en scan_in[*]}]
set far_outputs [get_ports {sts_slot_free[*] sts_drop[*] sts_idle scan_out[*]}]
set_input_delay {*}$outside -max 600 $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs
set_output_delay {*}$outside -max 520 $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs
