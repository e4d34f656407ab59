source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# MARKERS OF THE INCREMENTAL ROUTE
# The incremental detailed route can leave markers where its new cells crowd (the top's sixth pass: eight in
# 5 x 3 um at its north edge, a short among them). Every signal net named in a marker, and every signal net
# of a cell within LTI_REROUTE_REACH um of a marker, loses its wires and keeps its guides, and the route is run
# again on this database.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set text [read $report]
close $report
set reach [expr {round($::env(LTI_REROUTE_REACH) * $micron)}]
set nets [dict create]
set boxes {}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
  }
}
foreach {line x0 y0 x1 y1} [regexp -all -inline -line {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  lappend boxes [list [expr {round($x0 * $micron) - $reach}] [expr {round($y0 * $micron) - $reach}] \
    [expr {round($x1 * $micron) + $reach}] [expr {round($y1 * $micron) + $reach}]]
}
if {[llength $boxes] == 0} {
  utl::error FLW 256 "no marker in $::env(REPORTS_DIR)/5_route_drc.rpt"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach marker $boxes {
    lassign $marker x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
    }
    break
  }
}
# The cells within reach are legalized again with a site of padding on each side and every other cell
# locked, so that the crowded spot opens up, under an incremental global route that gives their nets new
# guides (the closure's own global route options apply).
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach marker $boxes {
    lassign $marker x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    lappend movable $inst
    break
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set_placement_padding -instances [lmap inst $movable {sta::find_instance [$inst getName]}] -left 1 -right 1
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [lmap inst $movable {sta::find_instance [$inst getName]}] -left 0 -right 0
check_placement -verbose
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
  }
}

set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 257 "[llength $boxes] markers: [llength $movable] cells legalized again with padding, $destroyed signal nets lose their wires"
set grt_args [expr {[info exists ::env(LTI_CLOSE_GRT_ARGS)] ? $::env(LTI_CLOSE_GRT_ARGS) : ""}]
global_route -end_incremental {*}$grt_args
if {[info exists ::env(LTI_CLOSE_GUIDES)] && $::env(LTI_CLOSE_GUIDES)} {
  source [file join [file dirname [info script]] lti_top_guides.tcl]
  lti_top_guides_over_index
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
