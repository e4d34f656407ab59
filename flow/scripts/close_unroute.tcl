source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The incremental detailed route can stop on a pin that it finds no access point for (DRT-1231), on a net that
# the repair did not touch. That net loses its wires too, and keeps its guides for the next route.
set log [open $::env(LOG_DIR)/5_2_route.log]
set destroyed 0
while {[gets $log line] >= 0} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
  utl::info FLW 244 "[$net getName] at $pin loses its wires"
}
close $log
if {!$destroyed} {
  utl::error FLW 245 "the detailed route failed without a pin to free"
}

# SCAN ENABLE NETS
# Every stop so far was on a scan enable pin of a net that search and repair had ripped up, and freeing
# one such net left the next to stop the route again. So all nets into scan enable pins lose their wires.
set freed 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
      break
    }
  }
}
utl::info FLW 263 "$freed scan enable nets lose their wires"
write_db $::env(RESULTS_DIR)/5_1_grt.odb
