source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(LTI_BASE)/6_final.odb
set block [ord::get_db_block]

# MACRO STRAPS AS SUPPLY PINS
# pdngen makes pins only of the core grid's straps, so each history macro was fed through 70 um of its own
# 0.12 um straps from the bridges at its south edge. Every M5 strap shape that is not yet a pin shape (the
# macro straps and their bridges) is added to the net's pin, so that the top's M6 straps land on it.
# Only the lane sets LTI_CLOSE_STRAPS. The index has its supply pins on M6, which already cross its macros.
if {$::env(LTI_CLOSE_STRAPS)} {
  set layer [[$block getTech] findLayer M5]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set shapes [dict create]
    foreach box [$pin getBoxes] {
      dict set shapes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
    }

    set added 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        if {[dict exists $shapes $corners]} continue
        odb::dbBox_create $pin $layer {*}$corners
        dict set shapes $corners 1
        incr added
      }
    }
    utl::info FLW 240 "$net_name: $added macro strap shapes added to its pin, now [llength [$pin getBoxes]]"
  }
}

# REPAIR EDITS
# A cell that only changes its threshold voltage keeps its outline and pins, so its wires stay. The nets of
# every other resized cell, of every added cell and of every pin that moved to another net are routed again.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source [file join [file dirname [info script]] close_edits.tcl]
lassign [apply_close_edits $block $::env(RESULTS_DIR)/close_edits.txt] touched movable

# Only the cells that grew or were added may move in legalization.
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

# NETS WITH A ROUTER MARKER
# With LTI_CLOSE_MARKER_NETS set, every signal net that the base's detailed route left in a marker is routed
# again with the edited nets (the fifth pass's top kept one M7 spacing marker over the index, on a net that
# the guides had moved to M7).
if {[info exists ::env(LTI_CLOSE_MARKER_NETS)] && $::env(LTI_CLOSE_MARKER_NETS)} {
  set report [string map {/results/ /reports/} $::env(LTI_BASE)]/5_route_drc.rpt
  set handle [open $report]
  set text [read $handle]
  close $handle
  set marked 0
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $touched} continue
      lappend touched [$net getName]
      incr marked
    }
  }
  utl::info FLW 255 "$marked signal nets with a marker in the base route are routed again"
}

# NETS WHOSE PIN THE INCREMENTAL ROUTE FINDS NO ACCESS FOR
# LTI_CLOSE_UNROUTE lists register pins as NAME/PIN, the register's name without the suffix that synthesis
# gives it; their nets are routed again with the edited nets. Every closure route of the seventh top pass
# stopped on u_input_skid.spare_data[35]/D with DRT-1231, a net that the repair did not touch, and routed
# clean once that net had lost its wires (close_unroute.tcl), at the cost of a second route of 30 minutes.
set unroute [regexp -all -inline {\S+} [expr {[info exists ::env(LTI_CLOSE_UNROUTE)] ? $::env(LTI_CLOSE_UNROUTE) : ""}]]
if {[llength $unroute]} {
  set wanted [dict create]
  foreach word $unroute {
    set slash [string last / $word]
    dict set wanted [string range $word 0 [expr {$slash - 1}]] [string range $word [expr {$slash + 1}] end]
  }
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set dollar [string first \$ $name]
    if {$dollar > 0} { set name [string range $name 0 [expr {$dollar - 1}]] }
    if {![dict exists $wanted $name]} continue
    set term [$inst findITerm [dict get $wanted $name]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      utl::error FLW 260 "[$inst getName] has no connected pin [dict get $wanted $name]"
    }
    set net [$term getNet]
    if {[$net getName] ni $touched} { lappend touched [$net getName] }
    utl::info FLW 259 "[$net getName] at [$inst getName]/[dict get $wanted $name] is routed again"
    incr found
  }
  if {$found != [llength $unroute]} {
    utl::error FLW 261 "$found of the [llength $unroute] pins of LTI_CLOSE_UNROUTE were found"
  }
}

# TOUCHED NETS
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 241 "[llength $movable] cells grew or were added, $destroyed nets lose their wires"
# The top's global route is left with its overflow over the index, so its incremental route allows it
# (LTI_CLOSE_GRT_ARGS), and the guides of rerouted nets that cross the index are moved to M7 as in its
# global route stage (LTI_CLOSE_GUIDES).
set grt_args [expr {[info exists ::env(LTI_CLOSE_GRT_ARGS)] ? $::env(LTI_CLOSE_GRT_ARGS) : ""}]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_close.rpt {*}$grt_args
if {[info exists ::env(LTI_CLOSE_GUIDES)] && $::env(LTI_CLOSE_GUIDES)} {
  source [file join [file dirname [info script]] lti_top_guides.tcl]
  lti_top_guides_over_index
}

write_db $::env(RESULTS_DIR)/5_1_grt.odb
