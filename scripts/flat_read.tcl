set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_index}
set levels [dict create top $::env(FLAT_TOP) lane $::env(FLAT_LANE) index $::env(FLAT_INDEX)]

proc fail {message} {
  puts "FLAT ERROR $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# INPUTS
# Each level's folder holds what its hand-off target writes: netlist, SPEF per corner and a
# record of the stage and of whether the SPEF was extracted or estimated.
set all_final 1
set all_trees 1
dict for {level folder} $levels {
  set record [need $folder/lti_$level.handoff]
  set channel [open $record]
  lassign [split [string trim [read $channel]]] stage origin
  close $channel
  dict set stages $level $stage
  dict set origins $level $origin
  if {$origin ne "extracted"} {
    set all_final 0
  }
  if {[string index $stage 0] < 4} {
    set all_trees 0
  }
}
if {$::env(FLAT_FINAL) && !$all_final} {
  fail "every level needs extracted parasitics: [dict get $origins top] top, [dict get $origins lane] lane, [dict get $origins index] index"
}

# LIBERTY
set channel [open [need $::env(FLAT_LIBS)]]
foreach library [split [string trim [read $channel]]] {
  read_liberty [need $library]
}
close $channel

# NETLISTS
dict for {level folder} $levels {
  read_verilog [need $folder/lti_$level.v]
}
link_design lti_top
foreach partition $partitions {
  set cell [get_cells $partition]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    fail "$partition is not linked to its partition netlist"
  }
}

# PARASITICS
# A partition's SPEF names its own nets, so it is read once for every placement with -path.
set spef_files [dict create top [need [dict get $levels top]/lti_top_$corner.spef]]
foreach partition $partitions {
  set level [expr {$partition eq "u_index" ? "index" : "lane"}]
  dict set spef_files $partition [need [dict get $levels $level]/lti_${level}_$corner.spef]
}
dict for {scope spef} $spef_files {
  set level [expr {$scope eq "top" ? "top" : ($scope eq "u_index" ? "index" : "lane")}]
  puts "SPEF $corner_name $scope [dict get $origins $level] at [dict get $stages $level] $spef"
  if {$scope eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $scope $spef
  }
}

# Every driver with a load must carry parasitics, or a SPEF belongs to another netlist. Drivers
# that nothing reads (unread inputs, tie cells, the tree's dummy loads) have no net in the SPEF.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
puts "SPEF $corner_name [llength $unannotated] loaded drivers without parasitics"
if {[llength $unannotated]} {
  puts [join [lrange $unannotated 0 19] \n]
  fail "[llength $unannotated] loaded drivers without parasitics at $corner_name"
}

# CONSTRAINTS
# Slack is taken with propagated clocks only once every level has its tree, and with ideal
# clocks before. The clock figures always propagate, and show an unbuffered net as it is.
set ::clock_tree_built [expr {$all_trees || [info exists ::flat_propagated]}]
read_sdc $::env(FLAT_CONSTRAINTS)_$mode.sdc
puts "CLOCKS [expr {$::clock_tree_built ? "propagated" : "ideal"}], stages [dict get $stages top] top, [dict get $stages lane] lane, [dict get $stages index] index"

# The SRAM macros have only a typical view, so their cells carry 10% as in the partitions' own SDCs.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros
