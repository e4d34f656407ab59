# INPUT HANDSHAKE FREED
# lti_top_handshake_fix.tcl fixed these flops for global placement only, so legalization may move them.
foreach inst $::lti_handshake_cells {
  $inst setPlacementStatus PLACED
}
