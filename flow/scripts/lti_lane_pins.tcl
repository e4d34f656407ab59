# PIN SIDES
# Compressed input and its credit face the top's fill registers in the north strip.
set_io_pin_constraint -region top:* -pin_names {cin_valid cin_data[*] cin_last cin_credit}

# Everything else faces the crossbar band and the register port, south of the lanes.
set_io_pin_constraint -region bottom:* -pin_names {core_clk core_rst dsc_valid[*] dsc_bank[*] dsc_data[*] dsc_credit[*] cfg_we cfg_addr[*] cfg_wdata[*] sts_done sts_error sts_idle scan_en scan_in[*] scan_out[*]}
