# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The tree is built on the top's own registers only. With the partitions on the net, the builder gave their
# pins a macro tree balanced against the insertion delay in their views, and reached the registers at up to
# 808 ps. lti_top_post_cts.tcl drives each partition pin through a buffer chain of its own instead.
set block [ord::get_db_block]
set ::lti_partition_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      lappend ::lti_partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$bterm getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 231 "[llength $::lti_partition_clock_pins] partition clock pins taken off the tree"
