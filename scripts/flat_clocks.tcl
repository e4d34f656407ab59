set flat_propagated 1
source $::env(FLAT_ROOT)/scripts/flat_read.tcl

set insertion_limit $::env(CLOCK_INSERTION_PS)
set partition_limit $::env(CLOCK_PARTITION_PS)
set skew_limit $::env(CLOCK_SKEW_PS)
set failed 0

proc judge {label value limit} {
  global failed
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %.1f ps limit %s %s" $label $value $limit $verdict]
}

proc scope_of {name} {
  global partitions
  set scope [lindex [split $name /] 0]
  return [expr {$scope in $partitions ? $scope : "top"}]
}

# Arrivals are the late rising-edge arrivals at the registers' and macros' clock pins, with the
# SDC's derates, counted from the clock's port at the top.
foreach clock {core_clk reg_clk} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    dict lappend arrivals [scope_of $name] [get_property $pin arrival_max_rise]
  }
  if {![dict exists $arrivals top]} {
    puts "CLOCK $corner_name $clock no registers in the top"
    set failed 1
    continue
  }

  # INSERTION FROM THE TOP PORT
  set every {}
  dict for {scope values} $arrivals {
    set values [lsort -real $values]
    puts [format "CLOCK %s %s earliest %s %.1f ps" $corner_name $clock $scope [lindex $values 0]]
    judge "CLOCK $corner_name $clock insertion $scope" [lindex $values end] $insertion_limit
    set every [concat $every $values]
  }

  # INSERTION INSIDE EACH PARTITION
  # A partition's own insertion counts from the first cell on its clock net, because the
  # boundary pin is no timing node in a flat netlist.
  foreach partition $partitions {
    if {![dict exists $arrivals $partition]} {
      if {$clock eq "core_clk"} {
        puts "CLOCK $corner_name $clock no registers in $partition"
        set failed 1
      }
      continue
    }
    set port [get_pins $partition/$clock]
    set roots [get_pins -quiet -of_objects [get_nets $partition/$clock] -filter "direction == input"]
    set entry {}
    foreach root $roots {
      if {![get_property $root is_hierarchical]} {
        lappend entry [get_property $root arrival_max_rise]
      }
    }
    if {![llength $entry]} {
      puts "CLOCK $corner_name $clock no cell on the clock net of $partition"
      set failed 1
      continue
    }
    set entry [lindex [lsort -real $entry] 0]
    set latest [lindex [lsort -real [dict get $arrivals $partition]] end]
    puts [format "CLOCK %s %s entry %s %.1f ps" $corner_name $clock $partition $entry]
    judge "CLOCK $corner_name $clock partition $partition" [expr {$latest - $entry}] $partition_limit
  }

  # SKEW ACROSS THE HIERARCHY
  # The spread of arrivals over the top's registers and one partition's, and over all of them.
  set every [lsort -real $every]
  judge "CLOCK $corner_name $clock skew all" [expr {[lindex $every end] - [lindex $every 0]}] $skew_limit
  foreach partition $partitions {
    if {![dict exists $arrivals $partition]} {
      continue
    }
    set pair [lsort -real [concat [dict get $arrivals top] [dict get $arrivals $partition]]]
    judge "CLOCK $corner_name $clock skew top+$partition" [expr {[lindex $pair end] - [lindex $pair 0]}] $skew_limit
  }
}

if {$failed} {
  puts "CLOCK FAIL at $corner_name"
  exit 1
}
puts "CLOCK PASS at $corner_name"
