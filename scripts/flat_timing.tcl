source $::env(FLAT_ROOT)/scripts/flat_read.tcl

# ENDPOINTS BY LEVEL
# Registers and macros are sorted by the partition that holds them, and the rest belong to the top.
foreach scope [concat top $partitions] {
  dict set members $scope {}
}
foreach cell [all_registers] {
  set scope [lindex [split [get_full_name $cell] /] 0]
  if {$scope ni $partitions} {
    set scope top
  }
  dict lappend members $scope $cell
}
dict set members top [concat [dict get $members top] [all_inputs] [all_outputs]]

# One line a figure. A group that holds no path fails, because a crossing or a level that
# times nothing means the netlists or the constraints do not fit together.
set empty 0
set violated 0
proc figure {check label paths} {
  global mode corner_name empty violated
  if {![llength $paths]} {
    puts "FLAT $mode $corner_name $check $label none"
    set empty 1
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    set violated 1
  }
  puts [format "FLAT %s %s %s %s %.1f ps %s" $mode $corner_name $check $label $slack $verdict]
  puts "  from $start"
  puts "  to   $end"
}

foreach check {setup hold} {
  set delay_type [expr {$check eq "setup" ? "max" : "min"}]
  set whole [find_timing_paths -path_delay $delay_type -group_path_count 1 -sort_by_slack]
  figure $check "whole" $whole

  # ACROSS THE BOUNDARIES
  foreach partition $partitions {
    set inputs [get_pins -filter "direction == input" $partition/*]
    set outputs [get_pins -filter "direction == output" $partition/*]
    figure $check "top -> $partition" \
      [find_timing_paths -path_delay $delay_type -through $inputs -group_path_count 1 -sort_by_slack]
    figure $check "$partition -> top" \
      [find_timing_paths -path_delay $delay_type -through $outputs -group_path_count 1 -sort_by_slack]
  }

  # INSIDE EACH LEVEL
  foreach scope [concat $partitions top] {
    set cells [dict get $members $scope]
    figure $check "$scope inside" \
      [find_timing_paths -path_delay $delay_type -from $cells -to $cells -group_path_count 1 -sort_by_slack]
  }
}

if {$empty} {
  puts "FLAT ERROR an empty path group at $mode $corner_name"
}
if {$violated} {
  puts "FLAT ERROR negative slack at $mode $corner_name"
}
if {$empty || $violated} {
  exit 1
}
