# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own, driven from the net above the nearest register's leaf buffer, so
# that it sits at the leaves' depth without loading a leaf net with the wire to the macro.
set block [ord::get_db_block]
if {[info exists ::lti_macro_clock_pins]} {
  set sinks {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock == "NULL" || [$clock getNet] == "NULL"} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend sinks [list {*}[$inst getLocation] [$clock getNet]]
  }
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set count 0
  foreach entry $::lti_macro_clock_pins {
    lassign $entry macro pin root
    set iterm [$macro findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach sink $sinks {
      lassign $sink sink_x sink_y net
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }

    set parent $best
    foreach term [$best getITerms] {
      if {![$term isOutputSignal]} continue
      set input [[$term getInst] findITerm A]
      if {$input != "NULL" && [$input getNet] != "NULL"} {
        set parent [$input getNet]
      }
    }

    set name "lti_macro_clkbuf_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "lti_macro_clk_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    utl::info FLW 222 "[$macro getName]/$pin on $name from [$parent getName]"
  }
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again now that the tree exists, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(LTI_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

# REPAIR
repair_timing_helper
detailed_placement

# CLOCK BUFFERS APART ON THE GROUND RAILS
# Two clock buffers that abut across a ground rail draw their current through one rail. Beside a macro, where
# the rail ends beyond the last strap, such a pair gave 3.7 mV of static drop on VSS, over the limit of 0.5% of
# 0.7 V (the lane's macro clock buffers 2 and 3, and the index's tree buffers 6_21 and 6_20, on the clean build's
# routed layouts). With one buffer of each pair a row away from the shared rail, the same analysis read 1.8 mV.
# So of two clock buffers on one ground rail within a strap pitch of each other, the later by name moves to the
# next row on its other side, and the rows are legalized again. An ASAP7 cell has its ground rail at the bottom
# in R0 and at the top when mirrored in X.
proc lti_ground_rail {inst} {
  lassign [$inst getLocation] x y
  if {[$inst getOrient] in {MX R180}} {
    return [expr {$y + [[$inst getMaster] getHeight]}]
  }
  return $y
}
proc lti_clock_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        lappend buffers $inst
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
}
proc lti_rail_pairs {block reach} {
  set rails [dict create]
  foreach inst [lti_clock_buffers $block] {
    dict lappend rails [lti_ground_rail $inst] $inst
  }
  set pairs {}
  dict for {rail insts} $rails {
    for {set i 0} {$i < [llength $insts]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $insts]} {incr j} {
        set a [lindex $insts $i]
        set b [lindex $insts $j]
        if {abs([lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]) < $reach} {
          lappend pairs [list $a $b]
        }
      }
    }
  }
  return $pairs
}
set reach [expr {3 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orients [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orients $row_y [$row getOrient]
}
# The nearest row, up to four rows away, whose ground rail is another and has no clock buffer within reach,
# and which the buffer has not been moved to before (legalization can put it back where it was).
proc lti_clear_row {block inst reach row_height row_orients tried} {
  lassign [$inst getLocation] x y
  set rail [lti_ground_rail $inst]
  set others {}
  foreach other [lti_clock_buffers $block] {
    if {$other ne $inst && abs([lindex [$other getLocation] 0] - $x) < $reach} {
      lappend others [lti_ground_rail $other]
    }
  }
  foreach step {1 -1 2 -2 3 -3 4 -4} {
    set target [expr {$y + $step * $row_height}]
    if {![dict exists $row_orients $target] || $target in $tried} continue
    set target_rail [expr {[dict get $row_orients $target] in {MX R180} ? $target + $row_height : $target}]
    if {$target_rail != $rail && $target_rail ni $others} {
      return $target
    }
  }
  return {}
}
set moved [dict create]
set tried [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach pair [lti_rail_pairs $block $reach] {
    lassign $pair first second
    # The buffer that has not moved yet goes, else the later by name.
    set inst [expr {[dict exists $moved [$second getName]] && ![dict exists $moved [$first getName]] ? $first : $second}]
    if {[lti_ground_rail $first] != [lti_ground_rail $second]} continue
    set target [lti_clear_row $block $inst $reach $row_height $row_orients \
      [expr {[dict exists $tried [$inst getName]] ? [dict get $tried [$inst getName]] : {}}]]
    if {$target eq {}} {
      utl::warn FLW 261 "[$inst getName]: no row within four of it has a ground rail free of clock buffers"
      continue
    }
    $inst setOrient [dict get $row_orients $target]
    $inst setLocation [lindex [$inst getLocation] 0] $target
    dict set moved [$inst getName] 1
    dict lappend tried [$inst getName] $target
    incr count
  }
  if {!$count} break
  detailed_placement
}
set pairs [lti_rail_pairs $block $reach]
utl::info FLW 260 "[dict size $moved] clock buffers moved off a ground rail shared with another within 3 um, [llength $pairs] such pairs left"
foreach pair $pairs {
  lassign $pair first second
  utl::info FLW 262 "[$first getName] and [$second getName] share the ground rail at y [ord::dbu_to_microns [lti_ground_rail $first]] um"
}
check_placement -verbose
