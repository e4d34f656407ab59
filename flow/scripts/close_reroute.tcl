source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# MARKERS OF THE INCREMENTAL ROUTE
# The incremental detailed route can leave markers where its new cells crowd (the top's sixth pass: eight in
# 5 x 3 um at its north edge, a short among them). Every signal net named in a marker, and every signal net
# of a cell within LTI_REROUTE_REACH um of a marker, loses its wires and keeps its guides, and the route is run
# again on this database, so that those nets are routed together with room around them.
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
set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 257 "[llength $boxes] markers: $destroyed signal nets lose their wires and keep their guides"
write_db $::env(RESULTS_DIR)/5_1_grt.odb
