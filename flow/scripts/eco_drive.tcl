source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DRIVE ECO ON THE CLOSED DATABASE
# The closure splits nets by the slews of the base route's extraction, and its own incremental route can leave
# a net over the limit that the base route had under it. Here the closed layout's own extraction is read at
# every corner of CORNERS, and each signal net with a load pin over LTI_ECO_SLEW (in the library unit, ps) is
# mended:
# - a net of more than LTI_ECO_FANOUT loads is split as the closure splits one: its loads, sorted along x, go
#   in equal groups of at most LTI_ECO_FANOUT, each driven by an LTI_ECO_SPLIT_BUFFER at its centroid;
# - a smaller net driven by a buffer gets the first cell of LTI_ECO_DRIVE_CELLS that brings its worst load
#   under LTI_ECO_SLEW_TARGET, judged on the net's extracted wire, and a size stands only if neither the worst
#   setup nor the worst hold slack falls below zero or below its value before.
# The edits go to eco_drive.txt in the closure's edit format (empty when none). Only the added and resized
# cells may move in legalization, the nets on their pins lose their wires, and the incremental global route
# is written to 5_1_grt.odb for the closure's route steps.
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(LTI_ECO_SLEW)
set target $::env(LTI_ECO_SLEW_TARGET)
set cells [regexp -all -inline {\S+} $::env(LTI_ECO_DRIVE_CELLS)]
foreach name $cells {
  if {[$db findMaster $name] eq "NULL"} { utl::error FLW 270 "LTI_ECO_DRIVE_CELLS names $name, which no library has" }
}

proc net_worst_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc worst_slacks {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# NETS OVER THE LIMIT
set over {}
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "SIGNAL"} continue
  set net [get_nets -quiet [$db_net getName]]
  if {$net eq ""} continue
  set worst [net_worst_slew $net]
  if {$worst > $limit} { lappend over [list [$db_net getName] $worst] }
}
utl::info FLW 271 "[llength $over] signal nets with a load over $limit ps of slew"

# SPLITS AND SIZES
lassign [worst_slacks] setup_before hold_before
set lines {}
set sizes {}
set count 0
foreach entry $over {
  lassign $entry name worst
  set db_net [$block findNet $name]
  set loads {}
  foreach term [$db_net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend loads [list {*}[lrange [$term getAvgXY] 1 2] $term]
    }
  }
  if {[llength $loads] > $::env(LTI_ECO_FANOUT)} {
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $::env(LTI_ECO_FANOUT) - 1) / $::env(LTI_ECO_FANOUT)}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      set cell eco_split_$count
      lappend lines "cell $cell $::env(LTI_ECO_SPLIT_BUFFER) [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] R0 $name ${cell}_net"
      foreach load $group {
        set term [lindex $load 2]
        lappend lines "pin [[$term getInst] getName] [[$term getMTerm] getName] ${cell}_net"
      }
      incr count
    }
    utl::info FLW 279 "$name ([format %.1f $worst] ps): [llength $loads] loads split in $groups groups"
    continue
  }
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 272 "$name ([format %.1f $worst] ps) has no single driver, left"
    continue
  }
  set inst [get_full_name [get_cells -of_objects $driver]]
  set old [get_property [get_cells $inst] ref_name]
  if {![string match BUF* $old]} {
    utl::warn FLW 273 "$name ([format %.1f $worst] ps) is driven by $inst ($old), not a buffer, left"
    continue
  }
  set chosen ""
  set chosen_slew $worst
  foreach cell $cells {
    if {$cell eq $old} continue
    replace_cell $inst $cell
    set slew [net_worst_slew $net]
    lassign [worst_slacks] setup hold
    set timing_ok [expr {!($setup < 0 && $setup < $setup_before) && !($hold < 0 && $hold < $hold_before)}]
    if {$timing_ok && $slew < $chosen_slew} {
      set chosen $cell
      set chosen_slew $slew
    }
    if {$timing_ok && $slew <= $target} break
  }
  if {$chosen eq ""} {
    replace_cell $inst $old
    utl::warn FLW 274 "$name ([format %.1f $worst] ps): no cell of LTI_ECO_DRIVE_CELLS lowers it, left"
    continue
  }
  replace_cell $inst $chosen
  lassign [worst_slacks] setup_before hold_before
  if {$chosen_slew > $limit} {
    utl::warn FLW 275 "$name stays over the limit with $chosen ([format %.1f $chosen_slew] ps)"
  }
  utl::info FLW 276 "$name: $inst $old -> $chosen, worst load [format %.1f $worst] -> [format %.1f $chosen_slew] ps"
  lappend lines "master $inst $chosen"
  lappend sizes [list $inst $old]
}
set handle [open $::env(RESULTS_DIR)/eco_drive.txt w]
foreach line $lines { puts $handle $line }
close $handle
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {![llength $lines]} {
  utl::info FLW 277 "no drive edits"
  exit
}

# LEGALIZATION AND INCREMENTAL GLOBAL ROUTE
# The sizes were judged in place; they are undone here and made again from the edit list inside the
# incremental global route, so that it sees every changed cell.
foreach size $sizes {
  lassign $size inst old
  [$block findInst $inst] swapMaster [$db findMaster $old]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source [file join [file dirname [info script]] close_edits.tcl]
lassign [apply_close_edits $block $::env(RESULTS_DIR)/eco_drive.txt] touched movable
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 278 "[llength $movable] cells added or resized, $destroyed nets lose their wires"
set grt_args [expr {[info exists ::env(LTI_CLOSE_GRT_ARGS)] ? $::env(LTI_CLOSE_GRT_ARGS) : ""}]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_drive.rpt {*}$grt_args
if {[info exists ::env(LTI_CLOSE_GUIDES)] && $::env(LTI_CLOSE_GUIDES)} {
  source [file join [file dirname [info script]] lti_top_guides.tcl]
  lti_top_guides_over_index
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
