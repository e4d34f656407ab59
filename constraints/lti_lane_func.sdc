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

# The history macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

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

# NORTH EDGE, COMPRESSED INPUT
set_input_delay {*}$outside -max 550 [get_ports {cin_valid cin_data[*] cin_last}]
set_input_delay {*}$outside -min 0 [get_ports {cin_valid cin_data[*] cin_last}]
set_output_delay {*}$outside -max 470 [get_ports cin_credit]
set_output_delay {*}$outside -min 0 [get_ports cin_credit]

# SOUTH EDGE, DESCRIPTORS, CONFIGURATION AND STATUS
set south_inputs [get_ports {core_rst dsc_credit[*] cfg_we cfg_addr[*] cfg_wdata[*] scan_en scan_in[*]}]
set south_outputs [get_ports {dsc_valid[*] dsc_bank[*] dsc_data[*] sts_done sts_error sts_idle scan_out[*]}]
set_input_delay {*}$outside -max 580 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 500 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
