# PORT BUDGETS FROM FLAT TIMING
# Reads the three levels as flat_timing.tcl does and, for each partition placement and each group of its
# ports, prints what the top actually uses of the cycle on the top's side of the pin:
#   input:  the latest data arrival at the pin, less the mean clock arrival at the partition's registers,
#           which is the reference that the partition's SDC gives its input delays (at_mean_arrival);
#   output: the period plus that mean, less the latest time the data may leave the pin
#           (the pin's arrival plus the slack of the worst path through it).
# Each pin's use plus the slack of its worst path is its room: the largest port delay that the partition's
# own path through the pin would still meet, uncertainty included on an output. The lines are
# "BUDGET MODE CORNER PARTITION input|output GROUP USE ps (pin) room ROOM ps (pin)", after a line
# "USE MODE CORNER PARTITION input|output PIN USE room ROOM" for each pin. A group with no timed path
# fails the script, because then the budget cannot be read.
source $::env(FLAT_ROOT)/scripts/flat_read.tcl

set period [expr {[get_property [get_clocks core_clk] period]}]
# One group a bus, since on one edge the top's longest wire and the partition's longest path can lie on
# different buses.
set default_groups {
  cin_valid cin_data cin_last cin_credit dsc_credit dsc_valid dsc_bank dsc_data cfg_we cfg_addr cfg_wdata
  sts_done sts_error sts_idle sts_slot_free sts_drop core_rst ins_valid ins_lane ins_data ins_credit
  m_axis_tready m_axis_tvalid m_axis_tdata m_axis_tlast scan_
}
set groups [expr {[info exists ::env(FLAT_BUDGET_GROUPS)] ? $::env(FLAT_BUDGET_GROUPS) : $default_groups}]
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
      set room ""
      set room_pin ""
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
        set pin_room [expr {$used + [get_property $path slack]}]
        puts [format "USE %s %s %s %s %s %.1f room %.1f" $mode $corner_name $partition $direction \
          [get_full_name $pin] $used $pin_room]
        if {$room eq "" || $pin_room < $room} {
          set room $pin_room
          set room_pin [get_full_name $pin]
        }
      }
      if {$worst eq ""} {
        puts "BUDGET $mode $corner_name $partition $direction $group none"
        set failed 1
        continue
      }
      puts [format "BUDGET %s %s %s %s %s %.1f ps (%s) room %.1f ps (%s)" $mode $corner_name $partition \
        $direction $group $worst $worst_pin $room $room_pin]
    }
  }
}
if {$failed} {
  puts "BUDGET ERROR a port group without a timed path"
  exit 1
}
