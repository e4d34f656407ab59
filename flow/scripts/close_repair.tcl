source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# GLOBALLY ROUTED LEVEL WITH EXTRACTED PARASITICS
# The repair runs on the database that was detail-routed, whose netlist is the final one. The global routes
# that the repair needs for the nets it changes are complete only there: on the final database they are
# rebuilt from the detailed wires and miss pins of large nets (RSZ-0074).
read_db $::env(LTI_BASE)/5_1_grt.odb
read_sdc $::env(LTI_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(LTI_BASE)/6_final.spef
read_spef -corner fast $::env(LTI_BASE)/6_final.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set before [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set connections "[$inst getName] [[$term getMTerm] getName]" [[$term getNet] getName]
    }
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ADDED CELLS
# Each net of LTI_CLOSE_SPLIT gets one buffer per group of at most LTI_CLOSE_FANOUT loads, grouped along x,
# and each pin of LTI_CLOSE_HOLD gets a delay cell. The cells are made by odb, as close_edits.tcl makes them
# on the final database, and they go to the list with the master that the repair leaves them.
source [file join [file dirname [info script]] close_edits.tcl]
set added {}
set lines {}
set count 0
set split_nets [regexp -all -inline {\S+} [expr {[info exists ::env(LTI_CLOSE_SPLIT)] ? $::env(LTI_CLOSE_SPLIT) : ""}]]
# With LTI_CLOSE_SPLIT_SLEW set, every signal net with more than LTI_CLOSE_FANOUT loads and a pin over its
# slew limit on the routed parasitics is split as well.
if {[info exists ::env(LTI_CLOSE_SPLIT_SLEW)] && $::env(LTI_CLOSE_SPLIT_SLEW)} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach term [$net getITerms] { if {[$term getIoType] eq "INPUT"} { incr loads } }
    if {$loads > $::env(LTI_CLOSE_FANOUT)} { dict set found [$net getName] $loads }
  }
  dict for {name loads} $found {
    if {$name ni $split_nets} {
      lappend split_nets $name
      utl::info FLW 252 "$name: $loads loads, a pin over its slew limit, split"
    }
  }
}
foreach name $split_nets {
  set net [$block findNet $name]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend loads [list {*}[lrange [$term getAvgXY] 1 2] $term]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $::env(LTI_CLOSE_FANOUT) - 1) / $::env(LTI_CLOSE_FANOUT)}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set cell close_split_$count
    lappend lines "cell $cell $::env(LTI_CLOSE_BUFFER) [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] R0 $name ${cell}_net"
    foreach load $group {
      set term [lindex $load 2]
      lappend lines "pin [[$term getInst] getName] [[$term getMTerm] getName] ${cell}_net"
    }
    lappend added $cell
    incr count
  }
}
# Odb names escape their brackets, so the pins are split as words rather than read as a list.
foreach pin [regexp -all -inline {\S+} [expr {[info exists ::env(LTI_CLOSE_HOLD)] ? $::env(LTI_CLOSE_HOLD) : ""}]] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  lassign [$term getAvgXY] found x y
  set cell close_hold_$count
  lappend lines "cell $cell $::env(LTI_CLOSE_DELAY) $x $y R0 [[$term getNet] getName] ${cell}_net"
  lappend lines "pin [$inst getName] [[$term getMTerm] getName] ${cell}_net"
  lappend added $cell
  incr count
}
set list [open $::env(RESULTS_DIR)/close_added.txt w]
puts -nonewline $list [join [concat $lines {{}}] \n]
close $list
apply_close_edits $block $::env(RESULTS_DIR)/close_added.txt
utl::info FLW 248 "$count cells added"

# SETUP REPAIR
# Only sizing and pin swaps are allowed, so the final database takes the same edits without other cells.
repair_timing -setup -setup_margin $::env(LTI_CLOSE_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
# The hold repair inserts buffers even with -skip_buffering, which the final database cannot take, so a level
# that sets LTI_CLOSE_HOLD_MARGIN leaves hold to the delay cells below.
if {![info exists ::env(LTI_CLOSE_HOLD_MARGIN)]} {
  repair_timing -hold -hold_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# DELAY CELLS AT THE REMAINING HOLD ENDPOINTS
# With LTI_CLOSE_HOLD_MARGIN set (in ps), each endpoint whose hold slack at the fast corner stays under it
# after the sizing gets a chain of LTI_CLOSE_DELAY cells ahead of its pin, one for every LTI_CLOSE_DELAY_PS
# of the shortfall, unless its setup slack at the slow corner would fall under LTI_CLOSE_MARGIN.
if {[info exists ::env(LTI_CLOSE_HOLD_MARGIN)]} {
  set margin $::env(LTI_CLOSE_HOLD_MARGIN)
  set step $::env(LTI_CLOSE_DELAY_PS)
  set lines {}
  set chains 0
  set skipped 0
  # The endpoints are collected first, since a later search frees the paths of an earlier one.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    set cells [expr {int(ceil(($margin - $slack) / $step))}]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    set name [get_full_name $pin]
    if {$setup - $cells * $step < $::env(LTI_CLOSE_MARGIN)} {
      utl::warn FLW 249 "$name: hold [format %.1f $slack] ps, setup [format %.1f $setup] ps leaves no room for $cells delay cells"
      incr skipped
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    lassign [$term getAvgXY] found x y
    set net [[$term getNet] getName]
    for {set i 0} {$i < $cells} {incr i} {
      set cell close_hold_$count
      lappend lines "cell $cell $::env(LTI_CLOSE_DELAY) $x $y R0 $net ${cell}_net"
      set net ${cell}_net
      lappend added $cell
      incr count
    }
    lappend lines "pin [$inst getName] [[$term getMTerm] getName] $net"
    utl::info FLW 250 "$name: hold [format %.1f $slack] ps, $cells delay cells"
    incr chains
  }
  set list [open $::env(RESULTS_DIR)/close_hold.txt w]
  puts -nonewline $list [join [concat $lines {{}}] \n]
  close $list
  apply_close_edits $block $::env(RESULTS_DIR)/close_hold.txt
  utl::info FLW 251 "$chains hold endpoints took delay cells, $skipped had no setup room"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# EDITS FOR THE FINAL DATABASE
# One line for each resized cell and for each pin that moved to another net.
set edits [open $::env(RESULTS_DIR)/close_edits.txt w]
foreach name $added {
  set inst [$block findInst $name]
  set in_net ""
  set out_net ""
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      set in_net [[$term getNet] getName]
    } elseif {[$term getIoType] eq "OUTPUT"} {
      set out_net [[$term getNet] getName]
    }
  }
  puts $edits "cell $name [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient] $in_net $out_net"
}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $added} continue
  if {![dict exists $before $name]} {
    utl::error FLW 242 "the repair added $name, which the final database cannot take"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] ne $master} {
    puts $edits "master $name $master"
    incr count
  }
}
set moved 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set key "[$inst getName] [[$term getMTerm] getName]"
    if {[$term getNet] eq "NULL" || ![dict exists $connections $key]} continue
    set net [[$term getNet] getName]
    if {[dict get $connections $key] ne $net} {
      puts $edits "pin $key $net"
      incr moved
    }
  }
}
close $edits
utl::info FLW 243 "$count cells resized, $moved pins moved to another net"
