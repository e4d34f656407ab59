# PARTITION CLOCK CHAINS
# Each partition's clock pin gets a buffer chain of its own from the clock port, down a lane channel and along
# the crossbar band. The top's own tree is then moved later (below), and delay buffers at each pin bring the
# partition's registers (the pin's arrival plus the insertion delay in its view) to the middle of the top's
# own registers' arrivals.
# The flow SDC is read with the tree in place, so that arrivals count the port's driving cell and the derates.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LTI_SDC)
estimate_parasitics -placement

proc clock_arrival {pin} {
  sta::find_timing_cmd 0
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path == "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc view_insertion {master pin} {
  set handle [open $::env(LTI_VIEWS)/$master/${master}_slow.lib]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [expr {$start + 1500}]]
  set early ""
  set late ""
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $body -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $body -> late
  if {$early == "" || $late == ""} {
    utl::error FLW 232 "no clock tree path on $pin in the slow view of $master"
  }
  return [list $early $late]
}

proc connect_buffer {name master_name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# FAR CLOCK LOADS FED FROM AN EARLIER TREE BUFFER
# The tree builder and its wire repair leave clock loads 100 to 210 um from their driver, behind one BUFx16f
# repeater at most. On the release build's top, the north strip's six leaves hung 196 and 150 um behind two
# such repeaters, on a branch that first ran 400 um away from them through the band. Balancing reads those
# wires at placement parasitics, which put the branch in line, while routed they took 90 and 73 ps (57 and
# 63 estimated) and the rest of the tree came out 40 to 50 ps faster than estimated: the strip's registers
# were 80 ps late among the port registers at SS. Repeaters alone on those wires made the branch 67 ps later
# still at placement, and balancing then delayed every other leaf after it.
# So each group of loads farther than LTI_TOP_CLOCK_REACH um from its driver (within LTI_TOP_CLOCK_STEP um of
# the group's farthest load), latest first, is fed from another non-leaf buffer of the same clock's tree,
# through buffers at most LTI_TOP_CLOCK_STEP um apart (the last at the group's centroid), counting
# LTI_TOP_CLOCK_STEP_PS for each step. Of the buffers that reach the group by the median arrival at the
# leaves' inputs (and by its present arrival), the latest is taken, which keeps the most tree in common;
# where none does, the earliest. A group is moved only if that is at least 20 ps earlier than now. No buffer
# feeds more than three such groups, and a buffer left without loads is removed. Balancing below then
# delays the groups that come early, with delay cells whose placement estimate holds once routed.
proc outside_blocks {x y} {
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc clock_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { return $term }
  }
  return ""
}

# Instances in the clock fanout of an instance, itself included
proc clock_subtree {inst} {
  set found [dict create [$inst getName] 1]
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [clock_output $current]
    if {$output eq ""} continue
    foreach term [[$output getNet] getITerms] {
      set load [$term getInst]
      if {$term eq $output || [dict exists $found [$load getName]]} continue
      dict set found [$load getName] 1
      lappend pending $load
    }
  }
  return $found
}

# The clock port at the root of an instance's clock input, or ""
proc clock_root {inst} {
  set seen 0
  while {[incr seen] < 200} {
    set input ""
    foreach term [$inst getITerms] {
      if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { set input $term }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set next [$term getInst] }
    }
    if {$next eq ""} { return "" }
    set inst $next
  }
  return ""
}

proc far_groups {reach step} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set driver $term }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach term [$net getITerms] {
      if {$term eq $driver} continue
      lassign [$term getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} { lappend far [list $distance $x $y $term] }
    }
    set far [lsort -integer -decreasing -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] distance first_x first_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load distance x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $step} { lappend group $load } else { lappend rest $load }
      }
      set far $rest
      lappend groups [list $net $driver $group]
    }
  }
  return $groups
}

set repeater_master BUFx12f_ASAP7_75t_SL
set micron [$block getDbUnitsPerMicron]
set clock_reach [expr {$::env(LTI_TOP_CLOCK_REACH) * $micron}]
set clock_step [expr {$::env(LTI_TOP_CLOCK_STEP) * $micron}]
set step_delay $::env(LTI_TOP_CLOCK_STEP_PS)
set repeaters 0
set moved_groups 0
set removed 0
set feeds [dict create]
set tried [dict create]
# Non-leaf tree buffers: a clock input and a clock output whose loads are all buffers or inverters
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set output [clock_output $inst]
  if {$output eq ""} continue
  set input ""
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { set input $term }
  }
  if {$input eq ""} continue
  set leaf 0
  foreach term [[$output getNet] getITerms] {
    if {$term eq $output} continue
    if {![regexp {^(BUF|INV|CKINV)} [[[$term getInst] getMaster] getName]]} { set leaf 1; break }
  }
  if {!$leaf} { lappend tree_buffers [list [$inst getName] [clock_root $inst]] }
}
# The target is the median clock arrival at the leaves' inputs, leaves being the buffers that clock registers.
set leaf_inputs {}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [[[$term getInst] getMaster] isBlock] || [$term getNet] eq "NULL"} continue
  foreach driver [[$term getNet] getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
      dict set leaf_inputs "[[$driver getInst] getName]/[[$input getMTerm] getName]" 1
    }
  }
}
set arrivals {}
foreach name [dict keys $leaf_inputs] {
  set arrival [clock_arrival [get_pins $name]]
  if {$arrival ne ""} { lappend arrivals $arrival }
}
set arrivals [lsort -real $arrivals]
set clock_target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
utl::info FLW 241 "[llength $arrivals] leaf inputs from [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps, median [format %.1f $clock_target] ps"
while {1} {
  # The latest far group not yet tried
  set latest ""
  foreach entry [far_groups $clock_reach $clock_step] {
    lassign $entry net driver group
    set key [[[lindex $group 0 3] getInst] getName]
    if {[dict exists $tried $key]} continue
    set arrival 0.0
    foreach load $group {
      set term [lindex $load 3]
      set pin_arrival [clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
      if {$pin_arrival ne "" && $pin_arrival > $arrival} { set arrival $pin_arrival }
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $key $entry] }
  }
  if {$latest eq ""} break
  lassign $latest arrival key entry
  dict set tried $key 1
  lassign $entry net driver group
  set sum_x 0
  set sum_y 0
  set below [dict create]
  foreach load $group {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
    set below [dict merge $below [clock_subtree [[lindex $load 3] getInst]]]
  }
  set end_x [expr {$sum_x / [llength $group]}]
  set end_y [expr {$sum_y / [llength $group]}]

  set root [clock_root [$driver getInst]]
  set limit [expr {min($arrival, $clock_target)}]
  set best ""
  foreach candidate $tree_buffers {
    lassign $candidate name candidate_root
    if {$candidate_root ne $root} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $below $name]} continue
    if {[dict exists $feeds $name] && [dict get $feeds $name] >= 3} continue
    set output [clock_output $inst]
    if {$output eq ""} continue
    set out_arrival [clock_arrival [get_pins $name/[[$output getMTerm] getName]]]
    if {$out_arrival eq ""} continue
    lassign [$output getAvgXY] found x y
    set steps [expr {max(1, int(ceil(double(abs($end_x - $x) + abs($end_y - $y)) / $clock_step)))}]
    set reach_time [expr {$out_arrival + $steps * $step_delay}]
    # The latest that comes by the limit keeps the most tree in common; the earliest, where none does.
    if {$reach_time <= $limit} {
      set score [expr {-$reach_time}]
    } else {
      set score [expr {1e6 + $reach_time}]
    }
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $reach_time $inst $output $x $y $steps] }
  }
  if {$best eq "" || [lindex $best 1] > $arrival - 20.0} continue
  lassign $best score reach_time source output source_x source_y steps
  # A single load ends the chain itself; a group gets the last buffer at its centroid.
  set last [expr {[llength $group] == 1 ? $steps - 1 : $steps}]
  set chain_net [$output getNet]
  for {set index 1} {$index <= $last} {incr index} {
    lassign [outside_blocks [expr {int($source_x + ($end_x - $source_x) * double($index) / $steps)}] \
      [expr {int($source_y + ($end_y - $source_y) * double($index) / $steps)}]] x y
    set chain_net [connect_buffer "lti_clock_feed_[incr repeaters]" $repeater_master $chain_net $x $y]
  }
  foreach load $group {
    set term [lindex $load 3]
    $term disconnect
    $term connect $chain_net
  }
  dict incr feeds [$source getName]
  incr moved_groups
  utl::info FLW 240 "[llength $group] clock loads from $key, [format %.1f $arrival] ps behind [[$driver getInst] getName], now fed from [$source getName] (estimate [format %.1f $reach_time] ps, $last buffers)"
  # Buffers left without loads go, up the branch.
  set inst [$driver getInst]
  while {1} {
    set output [clock_output $inst]
    if {$output eq ""} break
    if {[llength [[$output getNet] getITerms]] > 1} break
    set input ""
    foreach term [$inst getITerms] {
      if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL"} { set input $term }
    }
    set output_net [$output getNet]
    set next ""
    if {$input ne ""} {
      foreach term [[$input getNet] getITerms] {
        if {[$term getIoType] eq "OUTPUT"} { set next [$term getInst] }
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
    if {$next eq ""} break
    set inst $next
  }
  estimate_parasitics -placement
}
utl::info FLW 239 "$moved_groups far clock load groups fed from earlier tree buffers through $repeaters buffers, $removed buffers left without loads removed"

# Window of the top's own registers, partition clock pins aside
proc top_register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [clock_arrival $pin]
    if {$arrival != ""} {
      lappend arrivals [list $arrival $pin]
    }
  }
  return [lsort -real -index 0 $arrivals]
}
set top_arrivals [top_register_arrivals]
lassign [lindex $top_arrivals 0] top_early top_early_pin
lassign [lindex $top_arrivals end] top_late top_late_pin
set top_middle [expr {($top_early + $top_late) / 2.0}]
utl::info FLW 233 "top registers on core_clk: [llength $top_arrivals] from [format %.1f $top_early] to [format %.1f $top_late] ps"

# Channels and band
# A chain runs along the north strip to the channel between north-row partitions that makes its path shortest,
# down that channel and along the band between the north row and the south partitions to the pin.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] > 2 * $middle_y} {
    lappend north [list [$box xMin] [$box xMax]]
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set band_y [expr {($north_bottom + $south_top) / 2}]
set north [lsort -integer -index 0 $north]

set micron [$block getDbUnitsPerMicron]
set spacing [expr {60 * $micron}]
set chain_master BUFx12f_ASAP7_75t_SL
set delay_master BUFx2_ASAP7_75t_L
set insertion_limit 590.0
set chain_roots {}
set chains {}

foreach entry $::lti_partition_clock_pins {
  lassign $entry inst_name pin_name port_name
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set bterm [$block findBTerm $port_name]
  set port_box [$bterm getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set start_y [expr {min([$port_box yMin], [$core yMax] - 2 * $micron)}]

  set end_y [expr {$pin_y + ($band_y > $pin_y ? 1 : -1) * 2 * $micron}]
  set channel_x $port_x
  set best ""
  foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
    set gap [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    set detour [expr {abs($gap - $port_x) + abs($gap - $pin_x)}]
    if {$best == "" || $detour < $best} {
      set best $detour
      set channel_x $gap
    }
  }
  set corners [list $port_x $start_y $channel_x $start_y $channel_x $end_y $pin_x $end_y]
  utl::info FLW 235 "$inst_name/$pin_name: chain through the channel at [format %.2f [expr {double($channel_x) / $micron}]] um"

  # Buffers at equal steps of at most 60 um along the path, the first beside the port and the last at the pin
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 == ""} break
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set steps [expr {max(1, int(ceil(double($length) / $spacing)))}]
  # One root buffer beside the port feeds every chain. The port's driving cell takes 120 ps at SS with all
  # five chain heads on its net, and that delay reaches the top's registers too.
  if {![dict exists $chain_roots $port_name]} {
    dict set chain_roots $port_name [connect_buffer "lti_${port_name}_chain_root" $chain_master [$bterm getNet] $port_x $start_y]
  }
  set net [dict get $chain_roots $port_name]
  for {set step 0} {$step <= $steps} {incr step} {
    set remaining [expr {double($length) * $step / $steps}]
    foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
      if {$x1 == ""} break
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$segment == 0} continue
      if {$remaining <= $segment} break
      set remaining [expr {$remaining - $segment}]
    }
    set fraction [expr {min(1.0, $remaining / $segment)}]
    set x [expr {int($x0 + ($x1 - $x0) * $fraction)}]
    set y [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    set net [connect_buffer "lti_${inst_name}_clkbuf_$step" $chain_master $net $x $y]
  }
  $iterm connect $net

  lassign [view_insertion $master $pin_name] inside_early inside_late
  lappend chains [list $inst_name $pin_name $port_name $steps $pin_x $end_y $inside_early $inside_late]
}

# DELAY AHEAD OF THE TOP'S OWN TREE
# A chain to a far partition pin takes 220 to 330 ps, and the partition's own tree 200 to 300 ps more, so the
# partitions' registers come after the top's. The top's tree is then moved later by delay buffers between
# the port and its root, until its middle meets the latest partition's middle or its latest register
# reaches 20 ps under the insertion limit. The chains leave the port ahead of that delay.
# The routed top's own registers came earlier than this placement estimate (fifth pass: 449.7 to 507.5 ps
# flat at SS against 491.5 to 570.2 here), and the partitions' registers later, so the flat skew of 133.6 ps
# lay between the top's earliest registers and the index. The top's tree is aimed LTI_TOP_TREE_LEAD ps
# later than the estimate asks, its insertion limit moved by as much, and each partition pin keeps the
# target that it had without the lead.
set lead [expr {[info exists ::env(LTI_TOP_TREE_LEAD)] ? double($::env(LTI_TOP_TREE_LEAD)) : 0.0}]
estimate_parasitics -placement
set chain_middle 0.0
foreach chain $chains {
  lassign $chain inst_name pin_name port_name steps pin_x end_y inside_early inside_late
  set arrival [clock_arrival [get_pins $inst_name/$pin_name]]
  set chain_middle [expr {max($chain_middle, $arrival + ($inside_early + $inside_late) / 2.0)}]
}
set shift [expr {min($chain_middle - $top_middle, $insertion_limit - 20.0 - $top_late) + $lead}]
set root_delays 0
if {$shift > 6.0} {
  foreach port_name [dict keys $chain_roots] {
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set port_box [$bterm getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set start_y [expr {min([$port_box yMin], [$core yMax] - 2 * $micron)}]
    set tree_loads {}
    foreach iterm [$port_net getITerms] {
      if {[[$iterm getInst] getName] != "lti_${port_name}_chain_root"} {
        lappend tree_loads $iterm
      }
    }
    set tail $port_net
    set arrival [clock_arrival $top_early_pin]
    set goal [expr {$top_early + $shift - 6.0}]
    while {$arrival < $goal && $root_delays < 24} {
      foreach iterm $tree_loads {
        $iterm disconnect
      }
      set tail [connect_buffer "lti_${port_name}_treedelay_$root_delays" $delay_master $tail $port_x $start_y]
      foreach iterm $tree_loads {
        $iterm connect $tail
      }
      incr root_delays
      estimate_parasitics -placement
      set arrival [clock_arrival $top_early_pin]
    }
  }
  set moved [expr {$arrival - $top_early}]
  set top_early [expr {$top_early + $moved}]
  set top_late [clock_arrival $top_late_pin]
  set top_middle [expr {($top_early + $top_late) / 2.0}]
}
utl::info FLW 236 "top tree: $root_delays delay buffers ahead of its root (aim [format %.1f $shift] ps), its registers from [format %.1f $top_early] to [format %.1f $top_late] ps"

# BALANCING THE TOP'S LEAVES
# The tree builder spreads the top's registers over about 160 ps, more than the skew that the whole hierarchy
# may have. The registers are grouped by the leaf buffer that clocks them, and a group that arrives early
# gets delay buffers ahead of its leaf buffer's input, as many as its gap to the latest group takes at the
# delay that one such buffer was measured to add, aiming 10 ps under the latest. The routed top's port
# registers of the third pass still spread 56 ps about their mean at SS (47 allowed) with a 15 ps aim and
# groups within 30 ps left alone.
proc leaf_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival == ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate getIoType] == "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver == ""} continue
    dict lappend groups [$driver getName] $arrival
  }
  return $groups
}

proc delay_leaf {inst_name master count} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
      set input $iterm
    }
  }
  if {$input == ""} {
    return 0
  }
  lassign [$inst getLocation] x y
  set net [$input getNet]
  for {set index 0} {$index < $count} {incr index} {
    $input disconnect
    set net [connect_buffer "lti_leafdelay_[incr ::lti_leaf_delays]" $::lti_delay_master $net $x $y]
    $input connect $net
  }
  return $count
}

# The leaves take SLVT BUFx4 delays, whose delay scales from SS to FF as the SLVT tree's does (0.62 against
# 0.64). With LVT BUFx2 (0.57) the port registers of the sixth pass spread 37.2 ps at SS but 57.3 ps at FF.
set ::lti_delay_master BUFx4_ASAP7_75t_SL
set ::lti_leaf_delays 0
estimate_parasitics -placement
set groups [leaf_groups]
set latest 0.0
set earliest ""
dict for {name arrivals} $groups {
  set late [tcl::mathfunc::max {*}$arrivals]
  set latest [expr {max($latest, $late)}]
  if {$earliest == "" || $late < [lindex $earliest 1]} {
    set earliest [list $name $late]
  }
}
set leaf_buffers 0
if {$earliest != "" && $latest - [lindex $earliest 1] > 30.0} {
  # One buffer ahead of the earliest group gives the delay of one step.
  lassign $earliest name before
  delay_leaf $name $::lti_delay_master 1
  estimate_parasitics -placement
  set step [expr {[tcl::mathfunc::max {*}[dict get [leaf_groups] $name]] - $before}]
  utl::info FLW 237 "one delay buffer ahead of a leaf adds [format %.1f $step] ps"
  if {$step > 2.0} {
    set leaf_buffers 1
    dict for {name arrivals} $groups {
      set late [tcl::mathfunc::max {*}$arrivals]
      if {$name == [lindex $earliest 0]} {
        set late [expr {$late + $step}]
      }
      set gap [expr {$latest - 10.0 - $late}]
      if {$gap < 14.0} continue
      incr leaf_buffers [delay_leaf $name $::lti_delay_master [expr {min(12, int(round($gap / $step)))}]]
    }
  }
}
estimate_parasitics -placement
set top_arrivals [top_register_arrivals]
set top_early [lindex $top_arrivals 0 0]
set top_late [lindex $top_arrivals end 0]
set top_middle [expr {($top_early + $top_late) / 2.0}]
utl::info FLW 238 "top leaves: $leaf_buffers delay buffers, its registers from [format %.1f $top_early] to [format %.1f $top_late] ps"

# DELAY AT EACH PARTITION PIN
foreach chain $chains {
  lassign $chain inst_name pin_name port_name steps pin_x end_y inside_early inside_late
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  # On the routed third pass the top's registers came 30 to 42 ps earlier than this placement estimate and
  # the pins up to 30 ps later (u_lane2 reached 603.6 ps at SS), so each pin aims 30 ps under its estimate.
  set target [expr {min($top_middle - $lead - ($inside_early + $inside_late) / 2.0, $insertion_limit - 20.0 - $inside_late) - 30.0}]
  estimate_parasitics -placement
  set pin [get_pins $inst_name/$pin_name]
  set arrival [clock_arrival $pin]
  set delays 0
  while {$arrival < $target - 6.0 && $delays < 24} {
    $iterm disconnect
    set net [connect_buffer "lti_${inst_name}_clkdelay_$delays" $delay_master $net $pin_x $end_y]
    $iterm connect $net
    incr delays
    estimate_parasitics -placement
    set arrival [clock_arrival $pin]
  }
  utl::info FLW 234 "$inst_name/$pin_name: [expr {$steps + 1}] chain and $delays delay buffers, pin at [format %.1f $arrival] ps (target [format %.1f $target]), registers inside at [format %.1f [expr {$arrival + $inside_early}]] to [format %.1f [expr {$arrival + $inside_late}]] ps"
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again now that the tree exists, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(LTI_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1

# REPAIR
# Repair buffers and the chains' buffers in the crossbar band can land far from a free site, so the
# legalizer gets the reach that placement uses (DETAIL_PLACEMENT_ARGS, which the tree stage does not see).
repair_timing_helper
detailed_placement -max_displacement {3000 600}
check_placement -verbose
