# PARTITIONS
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]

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
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {[$lane_master getWidth] / $micron}]
set lane_height [expr {[$lane_master getHeight] / $micron}]
set north_strip 8.0
set channel [expr {(($core_right - $core_left) - 4 * $lane_width) / 3.0}]
if {$channel > 10.0} {
  utl::error FLW 122 "lane channels of [format %.2f $channel] um exceed 10 um"
}
set lane_y [expr {floor(($core_top - $north_strip - $lane_height) / 0.27) * 0.27}]
foreach entry $lanes orientation {R0 R0 MY MY} position {0 1 2 3} {
  lassign $entry name inst
  set x [expr {floor(($core_left + $position * ($lane_width + $channel)) / 0.054) * 0.054}]
  place_macro -macro_name $name -location [list $x $lane_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 123 "$name at $x $lane_y $orientation"
}

# INDEX ALONG THE SOUTH
lassign [lindex $index 0] name inst
set index_width [expr {[[$inst getMaster] getWidth] / $micron}]
set south_strip 6.0
set x [expr {floor((($core_left + $core_right - $index_width) / 2.0) / 0.054) * 0.054}]
set y [expr {ceil(($core_bottom + $south_strip) / 0.27) * 0.27}]
place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
$inst setPlacementStatus FIRM
utl::info FLW 124 "$name at $x $y"
