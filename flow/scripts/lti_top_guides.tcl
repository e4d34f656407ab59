# ROUTE GUIDES OVER THE INDEX
# The index's abstract blocks M1 to M6, so the top crosses it on M7 only. The global router still
# sends the nets that run from the cells south of the index to the crossbar band over it on M3 and
# M5, where it has no capacity (the overflow of the earlier passes, 1,350 on M3 and 405 on M5), and
# never uses M7 there, even for a net routed alone. The detailed router then followed those guides
# on M7 with jogs on M6, onto the index's supply pins (23 M6 shorts in the fourth pass).
# So every guide segment on M2 to M6 that runs across the index's interior is moved to M7, and a
# stack from its own layer to M7 is added in the gcell at each of its ends outside the interior.
# Routed alone on the fourth pass's global route, the thirteen nets so moved took M7 with no short.
# A segment along the interior in the horizontal direction has no layer to go to: it is counted
# and stops the stage. One that reaches into the index by one gcell at most lies beside it, in the
# 2.7 um between the index and the die's west or east edge, and is left as it is: the second clean
# build's top routed csr_addr[2] from its pin at (0.04, 83.39) um to its input buffer at x 2.32 um on
# M4 through x 0 to 2.85 um, 0.11 um into the index's outline (x from 2.736 um) in its last gcell.
proc lti_top_guides_over_index {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set index [$block findInst u_index]
  if {$index eq "NULL"} { utl::error FLW 140 "the top has no u_index" }
  set box [$index getBBox]
  # One gcell of the global router, in dbu (15 M2 pitches of the placement rows' height).
  set gcell [ord::microns_to_dbu 0.57]
  set inner_low [expr {[$box yMin] + $gcell}]
  set inner_high [expr {[$box yMax] - $gcell}]
  set top [$tech findLayer M7]
  set levels {}
  foreach name {M2 M3 M4 M5 M6 M7} { lappend levels [$tech findLayer $name] }
  set moved 0
  set nets 0
  set stranded 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set touched 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set level [lsearch $levels $layer]
      if {$level < 0 || $layer eq $top} continue
      set g [$guide getBox]
      if {[$g yMax] <= $inner_low || [$g yMin] >= $inner_high} continue
      if {[$g xMax] <= [$box xMin] || [$g xMin] >= [$box xMax]} continue
      if {[$g dx] > $gcell && [$g dy] <= $gcell} {
        set overlap [expr {min([$g xMax], [$box xMax]) - max([$g xMin], [$box xMin])}]
        if {$overlap <= $gcell} {
          utl::info FLW 144 "[$net getName]: guide beside the index on [$layer getName] at [$g xMin] [$g yMin] [$g xMax] [$g yMax], [format %.3f [expr {double($overlap) / [$block getDbUnitsPerMicron]}]] um into it, left"
          continue
        }
        incr stranded
        utl::warn FLW 141 "[$net getName]: guide along the index on [$layer getName] at [$g xMin] [$g yMin] [$g xMax] [$g yMax]"
        continue
      }
      set congested [$guide isCongested]
      # The M7 segment is three gcells wide, so that the router can keep clear of the index grid's straps.
      odb::dbGuide_create $net $top $top \
        [odb::new_Rect [expr {[$g xMin] - $gcell}] [$g yMin] [expr {[$g xMax] + $gcell}] [$g yMax]] $congested
      # Stacks at the ends that lie outside the interior, from the segment's layer up to M6.
      set ends {}
      if {[$g yMin] < $inner_low} { lappend ends [$g yMin] }
      if {[$g yMax] > $inner_high} { lappend ends [expr {[$g yMax] - $gcell}] }
      foreach y $ends {
        for {set l $level} {$l < 5} {incr l} {
          odb::dbGuide_create $net [lindex $levels $l] [lindex $levels [expr {$l + 1}]] \
            [odb::new_Rect [$g xMin] $y [$g xMax] [expr {$y + $gcell}]] $congested
        }
      }
      odb::dbGuide_destroy $guide
      incr moved
      set touched 1
    }
    incr nets $touched
  }
  utl::info FLW 142 "guides over the index: $moved segments of $nets nets moved to M7"
  if {$stranded} {
    utl::error FLW 143 "$stranded guide segments run along the index, where no layer is free"
  }
}
