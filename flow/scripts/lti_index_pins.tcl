# PIN SIDES
# Each bank's insert port sits on the north edge directly above its column, so the 384 descriptor bits never converge.
set core_width [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]}]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set column [expr {$core_width / 8.0}]
for {set bank 0} {$bank < 8} {incr bank} {
  set names [list ins_valid\[$bank\] ins_lane\[[expr {2 * $bank}]\] ins_lane\[[expr {2 * $bank + 1}]\]]
  for {set bit [expr {48 * $bank}]} {$bit < 48 * ($bank + 1)} {incr bit} {
    lappend names ins_data\[$bit\]
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend names ins_credit\[[expr {4 * $bank + $lane}]\]
  }
  set left [expr {$core_left + $bank * $column + 1.0}]
  set right [expr {$core_left + ($bank + 1) * $column - 1.0}]
  set_io_pin_constraint -region top:$left-$right -pin_names $names
}

# Clock, reset, status and scan share the north edge with the bank ports, over the middle columns.
set middle [expr {$core_left + 4 * $column}]
set_io_pin_constraint -region top:[expr {$middle - 30.0}]-[expr {$middle + 30.0}] -pin_names {core_clk core_rst sts_slot_free[*] sts_drop[*] sts_idle scan_en scan_in[*] scan_out[*]}

# The index stream leaves from the middle of the south edge towards the top's output registers.
set_io_pin_constraint -region bottom:[expr {$middle - 80.0}]-[expr {$middle + 80.0}] -pin_names {m_axis_tvalid m_axis_tready m_axis_tdata[*] m_axis_tlast}
