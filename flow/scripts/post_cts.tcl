# MACRO CLOCK PINS ON THE REGISTER TREE
set block [ord::get_db_block]
if {[info exists ::lti_macro_clock_pins]} {
  set sinks {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock == "NULL" || [$clock getNet] == "NULL"} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend sinks [list {*}[$inst getLocation] [$clock getNet]]
  }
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
    $iterm connect $best
    utl::info FLW 222 "[$macro getName]/$pin on [$best getName]"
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
check_placement -verbose
