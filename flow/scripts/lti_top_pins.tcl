# PIN SIDES
set die [[ord::get_db_block] getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# The block input arrives from the NoC bridge in the middle of the north edge, next to the clock.
set_io_pin_constraint -region top:[expr {$middle - 60.0}]-[expr {$middle + 60.0}] -pin_names {s_axis_tvalid s_axis_tready s_axis_tdata[*] s_axis_tlast}

# The index stream leaves from the middle of the south edge.
set_io_pin_constraint -region bottom:[expr {$middle - 100.0}]-[expr {$middle + 100.0}] -pin_names {m_axis_tvalid m_axis_tready m_axis_tdata[*] m_axis_tlast}

# The register port, the resets and scan sit on the west edge, beside the register block.
set_io_pin_constraint -region left:* -pin_names {reg_clk reg_rst_n core_rst_n csr_req csr_we csr_addr[*] csr_wdata[*] csr_ack csr_rdata[*] scan_en scan_mode scan_in[*] scan_out[*]}

# The clock enters at the middle of the north edge, over the channel between the two inner lanes.
set_io_pin_constraint -region top:[expr {$middle - 1.0}]-[expr {$middle + 1.0}] -pin_names {core_clk}
