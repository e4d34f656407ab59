# HISTORY MACROS
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]

set history {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend history [list [$inst getName] $inst]
  }
}
if {[llength $history] != 4} {
  utl::error FLW 101 "the lane holds [llength $history] fakeregfile_128x64 macros, not four"
}
set history [lsort -index 0 $history]

# TWO COLUMNS OF TWO IN THE NORTH
# Rows are snapped to the 48 nm M4 track pitch so that every macro pin lands on a track.
set master [[lindex $history 0 1] getMaster]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
set pitch 0.048
set upper_y [expr {floor(($core_top - $height) / $pitch) * $pitch}]
set lower_y [expr {$upper_y - $height}]
set west_x $core_left
set east_x [expr {$core_right - $width}]

# The west column is mirrored so that its pins, on the west edge of the master, face the centre channel.
set slots [list \
  [list $west_x $upper_y MY] \
  [list $east_x $upper_y R0] \
  [list $west_x $lower_y MY] \
  [list $east_x $lower_y R0]]

foreach entry $history slot $slots {
  lassign $entry name inst
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 102 "$name at $x $y $orientation"
}
