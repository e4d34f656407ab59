# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a branch of their own, clocked well before the registers. Their clock
# pins leave the clock net here, and post_cts.tcl hangs each on the leaf net of the nearest register.
# Hardened partitions (LTI_PARTITIONS) stay on the tree, which gives their clock pins the lead that the
# insertion delay of their timing views asks for.
set partitions {}
if {[info exists ::env(LTI_PARTITIONS)]} {
  set partitions $::env(LTI_PARTITIONS)
}
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm != "NULL" && [$bterm getNet] != "NULL"} {
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
}
set ::lti_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $partitions} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getName] ni $clock_nets} continue
    lappend ::lti_macro_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 221 "[llength $::lti_macro_clock_pins] macro clock pins taken off the tree"
