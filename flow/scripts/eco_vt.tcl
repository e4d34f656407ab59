source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# THRESHOLD ECO ON THE CLOSED DATABASE
# Threshold swaps keep each cell's outline and pins, so no wire moves. They are judged on the closed layout's
# own extracted parasitics at every corner of CORNERS.
# 1. Clock slew: the driver of each clock net with a pin over LTI_ECO_CLOCK_SLEW (in the library unit, ps) goes to the next faster
#    threshold (RVT to LVT to SLVT). A swap stands only if neither the worst setup nor the worst hold slack
#    falls below zero or below its value before the swap.
# 2. Hold: each endpoint under LTI_ECO_HOLD_MARGIN ps of hold has its launching register swapped to the next
#    slower threshold (SLVT to LVT to RVT), which lengthens its clock-to-output. A swap stands only if the
#    endpoint's hold improves and every setup path from that register keeps LTI_ECO_SETUP_MARGIN ps.
# The swaps go to 6_1_fill.odb, from which the flow's report and GDS stages write the final database again,
# and to eco_swaps.txt (empty when none).
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set hold_margin [expr {$::env(LTI_ECO_HOLD_MARGIN) * 1e-12}]
set setup_margin [expr {$::env(LTI_ECO_SETUP_MARGIN) * 1e-12}]
set block [ord::get_db_block]
set db [ord::get_db]
set slower {_SL _L _L _R}

proc endpoint_hold {pin} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    set worst [$path slack]
  }
  return $worst
}

proc register_setup {inst} {
  set worst ""
  foreach path [find_timing_paths -from [get_cells $inst] -path_delay max -group_path_count 1] {
    set worst [$path slack]
  }
  return $worst
}

set handle [open $::env(RESULTS_DIR)/eco_swaps.txt w]

# CLOCK SLEW
set faster {_R _L _L _SL}
set clock_swaps 0
set clock_left 0
set clock_target $::env(LTI_ECO_CLOCK_SLEW)
proc clock_slew_over {block target} {
  # The drivers of clock nets with a load pin over the target slew at any corner, and the number of such pins
  set drivers {}
  set pins 0
  set worst 0
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "CLOCK"} continue
    set net [get_nets -quiet [$db_net getName]]
    if {$net eq ""} continue
    set over 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew eq ""} continue
        if {$slew > $worst} { set worst $slew }
        if {$slew > $target} { incr over; break }
      }
    }
    if {!$over} continue
    incr pins $over
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver ne ""} { lappend drivers [get_full_name [get_cells -of_objects $driver]] }
  }
  return [list [lsort -unique $drivers] $pins $worst]
}
lassign [clock_slew_over $block $clock_target] clock_drivers clock_pins clock_worst
utl::info FLW 278 "$clock_pins clock pins over $clock_target ps of slew, on [llength $clock_drivers] nets; worst clock slew [format %.2f $clock_worst] ps"
foreach name $clock_drivers {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [$inst getMaster]
  set current [$master getName]
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  set taken ""
  foreach {from to} $faster {
    if {![regexp "^(.*)${from}\$" $current -> stem]} continue
    set candidate [$db findMaster ${stem}${to}]
    if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} break
    replace_cell [get_cells $name] ${stem}${to}
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {$setup >= min(0, $setup_before) && $hold >= min(0, $hold_before)} {
      set taken ${stem}${to}
    } else {
      replace_cell [get_cells $name] $current
    }
    break
  }
  if {$taken eq ""} {
    utl::warn FLW 274 "clock driver $name ($current) has no faster twin that keeps timing, left"
    incr clock_left
    continue
  }
  puts $handle "master $name $taken"
  utl::info FLW 275 "clock driver $name $current to $taken"
  incr clock_swaps
}
utl::info FLW 276 "$clock_swaps clock drivers swapped to a faster threshold, $clock_left left"

# HOLD
set swapped 0
set left 0
set done {}
# The endpoints are listed before any swap, since a swap invalidates the path objects.
set found {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set start [sta::get_property $path startpoint]
  if {$start eq "NULL" || $start eq ""} {
    set start_name ""
  } elseif {[$start is_top_level_port]} {
    set start_name ""
  } else {
    set start_name [get_full_name [get_cells -of_objects $start]]
  }
  lappend found [list [get_full_name [$path pin]] $start_name [$path slack]]
}
foreach item $found {
  lassign $item end_name name slack
  set end_pin [get_pins $end_name]
  if {$name eq ""} {
    utl::warn FLW 270 "$end_name: hold [format %.1f [expr {$slack * 1e12}]] ps from a port or an unknown start, left"
    incr left
    continue
  }
  if {$name in $done} continue
  lappend done $name
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [$inst getMaster]
  set before [endpoint_hold $end_pin]
  set taken ""
  set current [$master getName]
  foreach {from to} $slower {
    if {![regexp "^(.*)${from}\$" $current -> stem]} continue
    set candidate [$db findMaster ${stem}${to}]
    if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} break
    replace_cell [get_cells $name] ${stem}${to}
    set hold [endpoint_hold $end_pin]
    set setup [register_setup $name]
    if {$hold ne "" && $setup ne "" && $hold > $before && $setup >= $setup_margin} {
      set taken ${stem}${to}
      set current $taken
      if {$hold >= $hold_margin} break
      set before $hold
    } else {
      replace_cell [get_cells $name] $current
      break
    }
  }
  if {$taken eq ""} {
    utl::warn FLW 271 "$end_name: hold [format %.1f [expr {$before * 1e12}]] ps, $name ([$master getName]) has no slower twin that keeps setup, left"
    incr left
    continue
  }
  puts $handle "master $name $taken"
  utl::info FLW 272 "$end_name: $name [$master getName] to $taken, hold [format %.1f [expr {[endpoint_hold $end_pin] * 1e12}]] ps, setup from it [format %.1f [expr {[register_setup $name] * 1e12}]] ps"
  incr swapped
}
close $handle
utl::info FLW 273 "$swapped registers swapped to a slower threshold, $left hold endpoints left"
lassign [clock_slew_over $block $clock_target] clock_drivers clock_pins clock_worst
utl::info FLW 277 "$clock_pins clock pins over $clock_target ps of slew after the swaps; worst clock slew [format %.2f $clock_worst] ps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The flow's report stage writes the final database, netlist, DEF and parasitics again from the fill database,
# as after the closure's own threshold swaps (close_swap.tcl).
if {$swapped || $clock_swaps} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
