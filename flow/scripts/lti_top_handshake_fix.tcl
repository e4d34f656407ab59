# INPUT HANDSHAKE UNDER ITS PORT
# s_axis_tvalid arrives 380 ps into the cycle and passes three gates to the skid's state flops, which share
# those gates with the dispatcher's state. The lanes' credits had pulled all of them down to the crossbar
# band, 216 um from the port. They are fixed under the port for global placement, in the north strip beside
# the lanes' inputs that the dispatcher feeds, and lti_top_handshake_free.tcl frees them for legalization.
set block [ord::get_db_block]
set port_box [[$block findBTerm s_axis_tvalid] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {[$block getDbUnitsPerMicron] * 3 / 2}]

set ::lti_handshake_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_input_skid|u_dispatcher)\.} $name]} continue
  if {[regexp {(cin_data|cin_last|cin_valid|out_data|spare_data)\\?\[} $name]} continue
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lappend ::lti_handshake_cells $inst
}

set count 0
foreach inst $::lti_handshake_cells {
  set x [expr {$port_x + ($count % 12 - 6) * $step}]
  set y [expr {[$core yMax] - (2 + $count / 12) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr count
}
utl::info FLW 241 "$count handshake and dispatcher state flops fixed under s_axis_tvalid"
