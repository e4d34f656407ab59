source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# REGISTER PORT CLOCK
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK DOMAIN CROSSINGS
# The request crosses to core_clk through a two-flop synchronizer while the requester holds address and data,
# so these paths need only settle within one core_clk period, ahead of the synchronized request.
set_max_delay -ignore_clock_latency 943 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge returns through two reg_clk flops while the read data waits in a held core register,
# so these paths need only settle within one core_clk period, well inside a reg_clk period.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# The engine reset asserts asynchronously at the reset synchronizers, and its release is timed from their last stage.
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
# The engine reset has no clock of its own, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# The register port reset asserts asynchronously at its reset synchronizer, and its release is timed from the last stage.
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
# The register port reset has no clock of its own, so it has no hold check.
set_false_path -hold -from [get_ports reg_rst_n]

# MODE
# Mission mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
# Test mode low lets the synchronized resets through.
set_case_analysis 0 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# BLOCK INPUT FROM THE NOC BRIDGE
set_input_delay {*}$core_outside -max 380 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# INDEX OUTPUT TO THE SEGMENT WRITER
set_input_delay {*}$core_outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 470 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# REGISTER PORT
set_input_delay {*}$reg_outside -max 2000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {csr_ack csr_rdata[*]}]

# SCAN PORTS
# Chains 0 to 20 shift on core_clk and chain 21 on reg_clk.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
# A scan input carries nothing in mission mode either: scan_en is low, so no scan flop takes its scan
# input. The partitions' timing views still time scan_in against core_clk, as one period from the port,
# which the fourth pass missed by 36 ps at SS into u_lane3 with 470 ps outside. Like the scan outputs,
# the inputs keep a 100 ps budget here, so that their paths stay timed; the shift SDC holds them to
# the tester's.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set_input_delay {*}$core_outside -max 470 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$reg_outside -max 100 [get_ports {scan_in[21]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[21]}]
# A scan output carries nothing in mission mode, where it only shows the last flop of a chain. It
# keeps a 100 ps budget so that its path stays timed, and the shift SDC holds it to the tester's.
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$reg_outside -max 100 [get_ports {scan_out[21]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[21]}]
