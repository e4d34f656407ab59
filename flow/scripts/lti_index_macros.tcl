# BANK MACROS
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]

proc lti_find_macros {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

set posting [lti_find_macros $block fakeram_256x64]
set bloom [lti_find_macros $block fakeregfile_64x64]
if {[llength $posting] != 8 || [llength $bloom] != 8} {
  utl::error FLW 111 "the index holds [llength $posting] fakeram_256x64 and [llength $bloom] fakeregfile_64x64 macros, not eight of each"
}

# EIGHT BANK COLUMNS
# Each column holds the posting macro, the bank channel and the Bloom macro from west to east.
# The posting macro is mirrored, so both pin edges face the channel between them.
# Rows are snapped to the 48 nm M4 track pitch so that every macro pin lands on a track.
set pitch 0.048
set column [expr {($core_right - $core_left) / 8.0}]
set south_band 10.0
set macro_y [expr {ceil(($core_bottom + $south_band) / $pitch) * $pitch}]
set bloom_width [expr {[[[lindex $bloom 0 1] getMaster] getWidth] / $micron}]

for {set bank 0} {$bank < 8} {incr bank} {
  set column_left [expr {$core_left + floor($bank * $column / 0.054) * 0.054}]
  set column_right [expr {$column_left + $column}]
  set bloom_x [expr {floor(($column_right - $bloom_width) / 0.054) * 0.054}]
  if {$bank == 7} {
    set bloom_x [expr {$core_right - $bloom_width}]
  }
  lassign [lindex $posting $bank] posting_name posting_inst
  lassign [lindex $bloom $bank] bloom_name bloom_inst
  place_macro -macro_name $posting_name -location [list $column_left $macro_y] -orientation MY -exact
  place_macro -macro_name $bloom_name -location [list $bloom_x $macro_y] -orientation R0 -exact
  $posting_inst setPlacementStatus FIRM
  $bloom_inst setPlacementStatus FIRM
  utl::info FLW 112 "bank $bank: $posting_name at $column_left, $bloom_name at $bloom_x, both at $macro_y"
}
