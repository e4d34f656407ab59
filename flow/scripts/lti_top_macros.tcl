# PARTITIONS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set lanes {}
set index {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lti_lane { lappend lanes [list [$inst getName] $inst] }
    lti_index { lappend index [list [$inst getName] $inst] }
  }
}
if {[llength $lanes] != 4 || [llength $index] != 1} {
  utl::error FLW 121 "the top holds [llength $lanes] lanes and [llength $index] index partitions, not four and one"
}
set lanes [lsort -dictionary -index 0 $lanes]

# LANES IN A ROW ALONG THE NORTH
# Lanes 2 and 3 are mirrored, so that every lane's far pins sit on the side nearer the centre of the crossbar.
# The row is centred, and what the index's width leaves over goes to the two ends, not to the channels.
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set channel 8.64
set north_strip 8.1
set row_width [expr {4 * $lane_width + 3 * $channel}]
set row_left [expr {($core_left + $core_right - $row_width) / 2.0}]
if {$row_left < $core_left} {
  utl::error FLW 122 "four lanes with [format %.2f $channel] um channels need [format %.2f $row_width] um, more than the core's width"
}

set lane_y [expr {floor(($core_top - $north_strip - $lane_height) / 0.27) * 0.27}]
foreach entry $lanes orientation {R0 R0 MY MY} position {0 1 2 3} {
  lassign $entry name inst
  set x [expr {round(($row_left + $position * ($lane_width + $channel)) / 0.054) * 0.054}]
  place_macro -macro_name $name -location [list $x $lane_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 123 "$name at [format %.3f $x] [format %.3f $lane_y] $orientation"
}

# INDEX ALONG THE SOUTH
lassign [lindex $index 0] name inst
set index_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
set south_strip 6.21
set x [expr {round((($core_left + $core_right - $index_width) / 2.0) / 0.054) * 0.054}]
set y [expr {ceil(($core_bottom + $south_strip) / 0.27) * 0.27}]
place_macro -macro_name $name -location [list $x $y] -orientation R0
$inst setPlacementStatus FIRM
utl::info FLW 124 "$name at [format %.3f $x] [format %.3f $y] R0"
