# STRAP BRIDGES
# A core strap that stops at a macro's edge and the macro's own strap on the same column are one strap with a
# gap. Each gap of under a micron between collinear M5 straps of one net is filled, so that the macros' supply
# joins the core grid inside the partition instead of only through the top's straps.
set block [ord::get_db_block]
set layer [[$block getTech] findLayer M5]
set limit [expr {[$block getDbUnitsPerMicron]}]
set bridges 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set columns [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    }
  }

  dict for {column spans} $columns {
    lassign $column x0 x1
    set spans [lsort -integer -index 0 $spans]
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span y0 y1
      if {$y0 > $reach && $y0 - $reach <= $limit} {
        odb::dbSBox_create $swire $layer $x0 $reach $x1 $y0 STRIPE
        incr bridges
      }
      set reach [expr {max($reach, $y1)}]
    }
  }
}
utl::info FLW 230 "$bridges M5 strap bridges"
