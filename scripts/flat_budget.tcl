# PORT BUDGETS FROM FLAT TIMING
# Reads the three levels as flat_timing.tcl does and, for each partition placement and each group of its
# ports, prints what the top actually uses of the cycle on the top's side of the pin:
#   input:  the latest data arrival at the pin, less the mean clock arrival at the partition's registers,
#           which is the reference that the partition's SDC gives its input delays (at_mean_arrival);
#   output: the period plus that mean, less the latest time the data may leave the pin
#           (the pin's arrival plus the slack of the worst path through it).
# The lines are "BUDGET MODE CORNER PARTITION input|output GROUP ps (pin)". A group with no timed path
# fails the script, because then the budget cannot be read.
source $::env(FLAT_ROOT)/scripts/flat_read.tcl

set period [expr {[get_property [get_clocks core_clk] period]}]
set groups [expr {[info exists ::env(FLAT_BUDGET_GROUPS)] ? $::env(FLAT_BUDGET_GROUPS) : {cin_ dsc_ cfg_ sts_ core_rst scan_ ins_ m_axis_}}]
set failed 0

proc worst_arrival {pin} {
  set best ""
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value]} continue
    if {$best eq "" || $value > $best} {
      set best $value
    }
  }
  return $best
}

foreach partition $partitions {
    # Mean clock arrival at the partition's registers (arrivals in ps)
  set arrivals {}
  # Only the rising edge: a clock pin's falling arrival counts from the falling edge at half the period.
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match "$partition/*" [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    puts "BUDGET ERROR no clock arrival at the registers of $partition"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "BUDGET %s %s %s mean_clock %.1f ps over %d registers" $mode $corner_name $partition \
    $mean [llength $arrivals]]

  foreach group $groups {
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $partition/${group}*]
      if {![llength $pins]} continue
      set worst ""
      set worst_pin ""
      foreach pin $pins {
        set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        # The hierarchical pin has no arrival of its own: an input takes the first point of the path inside
        # the partition, and an output the last point inside it.
        set inside ""
        foreach point [get_property $path points] {
          set name [get_full_name [get_property $point pin]]
          if {[string match "$partition/*" $name]} {
            if {$direction eq "input" && $inside ne ""} break
            set inside [get_property $point arrival]
          } elseif {$direction eq "output" && $inside ne ""} {
            break
          }
        }
        if {$inside eq ""} continue
        if {$direction eq "input"} {
          set used [expr {$inside - $mean}]
        } else {
          set used [expr {$period + $mean - ($inside + [get_property $path slack])}]
        }
        if {$worst eq "" || $used > $worst} {
          set worst $used
          set worst_pin [get_full_name $pin]
        }
      }
      if {$worst eq ""} {
        puts "BUDGET $mode $corner_name $partition $direction $group none"
        set failed 1
        continue
      }
      puts [format "BUDGET %s %s %s %s %s %.1f ps (%s)" $mode $corner_name $partition $direction $group \
        $worst $worst_pin]
    }
  }
}
if {$failed} {
  puts "BUDGET ERROR a port group without a timed path"
  exit 1
}
