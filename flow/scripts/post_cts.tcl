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
check_placement -verbose
