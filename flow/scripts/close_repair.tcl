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
# Each net of LTI_CLOSE_SPLIT (and of LTI_CLOSE_SPLIT_REACH below) gets one buffer per group of at most LTI_CLOSE_FANOUT loads, grouped along x,
# and each pin of LTI_CLOSE_HOLD gets a delay cell. The cells are made by odb, as close_edits.tcl makes them
# on the final database, and they go to the list with the master that the repair leaves them.
source [file join [file dirname [info script]] close_edits.tcl]
set added {}
set lines {}
set count 0
set split_nets [regexp -all -inline {\S+} [expr {[info exists ::env(LTI_CLOSE_SPLIT)] ? $::env(LTI_CLOSE_SPLIT) : ""}]]
foreach name $split_nets {
  if {[$block findNet $name] eq "NULL"} { utl::error FLW 253 "LTI_CLOSE_SPLIT names $name, which is not a net of [$block getName]" }
}
# With LTI_CLOSE_SPLIT_REACH set (in um), every clock net of two or more loads whose driver stands farther than
# that (along x plus y) from its loads' centroid is split as well, in the order of the nets' names.
if {[info exists ::env(LTI_CLOSE_SPLIT_REACH)]} {
  set reach [expr {$::env(LTI_CLOSE_SPLIT_REACH) * [$block getDbUnitsPerMicron]}]
  set far_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if {[$term getIoType] eq "OUTPUT"} {
        set driver [list $x $y]
      } elseif {[$term getIoType] eq "INPUT"} {
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if {$driver eq "" || $loads < 2} continue
    set distance [expr {abs($sum_x / $loads - [lindex $driver 0]) + abs($sum_y / $loads - [lindex $driver 1])}]
    if {$distance > $reach} {
      lappend far_nets [$net getName]
      utl::info FLW 254 "[$net getName]: driver [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um from the centroid of its $loads loads, split"
    }
  }
  foreach name [lsort $far_nets] {
    if {$name ni $split_nets} { lappend split_nets $name }
  }
}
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

# CLUSTERS OF CLOCK SINKS AWAY FROM THEIR LEAF
# With LTI_CLOSE_CLOCK_CLUSTER set (in um), the register and clock gate pins of a clock net that lie farther
# than that from its driver are grouped, each group within that distance of its first pin, and a group of two
# or more gets one LTI_CLOSE_CLOCK_BUFFER at its centroid that drives it. A single far pin is left to the
# reach below. The seventh top pass's closure left 19 register port registers 40 to 47 um from their leaf
# buffer (clknet_3_3_0_reg_clk), beside the west edge's pins, at up to 63.5 ps of clock slew at TT against
# 60; the three other leaves of that buffer site, with 9 to 14 such pins, stayed under it.
set clustered [dict create]
set reached [dict create]
set removed_cells {}
if {[info exists ::env(LTI_CLOSE_CLOCK_CLUSTER)]} {
  set cluster [expr {$::env(LTI_CLOSE_CLOCK_CLUSTER) * [$block getDbUnitsPerMicron]}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set driver $term }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups {}
    foreach term [$net getITerms] {
      if {$term eq $driver || [[$term getMTerm] getName] ne "CLK" || [[[$term getInst] getMaster] isBlock]} continue
      lassign [$term getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $cluster} continue
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $cluster} {
          lset groups $index [concat [lindex $groups $index] [list [list $x $y $term]]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list [list $x $y $term]] }
    }
    foreach group $groups {
      if {[llength $group] < 2} continue
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set cell close_clock_$count
      lappend lines "cell $cell $::env(LTI_CLOSE_CLOCK_BUFFER) [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] R0 [$net getName] ${cell}_net"
      foreach load $group {
        set term [lindex $load 2]
        lappend lines "pin [[$term getInst] getName] [[$term getMTerm] getName] ${cell}_net"
        dict set clustered "[[$term getInst] getName] [[$term getMTerm] getName]" 1
      }
      lappend added $cell
      incr count
      utl::info FLW 258 "[$net getName]: [llength $group] clock pins beyond $::env(LTI_CLOSE_CLOCK_CLUSTER) um of [[$driver getInst] getName] take one clock buffer"
    }
  }
}

# CLOCK SINKS FAR FROM THEIR LEAF
# With LTI_CLOSE_CLOCK_REACH set (in um), a clock sink farther than that from its driver gets a chain of
# LTI_CLOSE_CLOCK_BUFFER cells along the way, one at the driver and one every reach or less. Only register
# and clock gate pins count, so the tree's own long nets stay as they are. The seventh
# top pass left u_reg_port.core_we 137 um from its leaf buffer, beside the register port's pins, and its
# clock slew read 120 ps at TT against 60 ps, with 11 more pins of that leaf net over it.
if {[info exists ::env(LTI_CLOSE_CLOCK_REACH)]} {
  set reach [expr {$::env(LTI_CLOSE_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set driver $term }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach term [$net getITerms] {
      if {$term eq $driver || [[$term getMTerm] getName] ne "CLK" || [[[$term getInst] getMaster] isBlock]} continue
      if {[dict exists $clustered "[[$term getInst] getName] [[$term getMTerm] getName]"]} continue
      lassign [$term getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $reach} continue
      set steps [expr {int(ceil(double($distance) / $reach))}]
      set chain_net [$net getName]
      for {set step 0} {$step < $steps} {incr step} {
        set cell close_clock_$count
        set cell_x [expr {int($driver_x + ($x - $driver_x) * double($step) / $steps)}]
        set cell_y [expr {int($driver_y + ($y - $driver_y) * double($step) / $steps)}]
        lappend lines "cell $cell $::env(LTI_CLOSE_CLOCK_BUFFER) $cell_x $cell_y R0 $chain_net ${cell}_net"
        set chain_net ${cell}_net
        lappend added $cell
        incr count
      }
      lappend lines "pin [[$term getInst] getName] [[$term getMTerm] getName] $chain_net"
      dict set reached "[[$term getInst] getName] [[$term getMTerm] getName]" 1
      utl::info FLW 256 "[[$term getInst] getName]/[[$term getMTerm] getName]: [format %.1f [expr {double($distance) / [$block getDbUnitsPerMicron]}]] um from [[$driver getInst] getName], $steps clock buffers"
    }
  }
}

# PORT REGISTERS ACROSS CORNERS
# With LTI_CLOSE_PORT_SKEW set (in ps), the registers of LTI_CLOSE_PORT_CLOCK on port paths are brought nearer
# the mean clock arrival of all its registers, at every corner of LTI_CLOSE_PORT_CORNERS at once, from the
# arrivals that close_port_arrivals.tcl wrote on the routed base, one corner a session. The tree stage
# balances its leaves at the slow corner, on placement parasitics. Where a branch carries more wire and fewer
# cells than the rest, its registers come late at the fast corner, whose cells take 0.6 times as long and
# whose wires do not. The top's input skid sits along the north edge beside the clock port, but the leaves of
# most of its registers hang on a branch that runs 170 um down to the crossbar band and back: routed, their
# paths carry 145 to 153 ps of wire at FF against 57 to 94 ps for the output skid's along the south edge, and
# sign-off of the closed top of the present RTL read an input skid register 49.6 ps after the mean at FF
# (47.15 allowed) while SS passed.
# Two edits serve, each judged by the sum of squares of the port registers' distances from the mean beyond
# LTI_CLOSE_PORT_SKEW over every corner, the mean moving with every register that an edit delays:
# - late registers: one clock cell on the path of late port registers (up to their leaf), within
#   LTI_CLOSE_PORT_FEED_REACH um of the driver of the net at the root of the tree, is fed again from that net
#   through up to LTI_CLOSE_PORT_FEED_MOST delay buffers LTI_CLOSE_PORT_DELAY and one repeater
#   LTI_CLOSE_PORT_FEED_BUFFER beside that driver, counted at the steps that the tree stage's leaf delay
#   buffers and clock repeaters give at each corner; the cells left without loads above it are removed. The
#   branch's long wires give way to cells, which speed up at FF as the rest of the tree does. The cell and
#   the count that score best are taken, and only if they score better than no edit.
# - early registers: a leaf buffer that clocks port registers takes up to LTI_CLOSE_PORT_MOST delay buffers
#   ahead of its input, one at a time where it lowers the sum most, until no port register is beyond or no
#   buffer lowers the sum.
# A register that the clock cluster or reach steps above put behind a clock buffer of its own is counted at
# its base arrival. The closure's repair and hold cells then see the new tree.
if {[info exists ::env(LTI_CLOSE_PORT_SKEW)]} {
  set port_clock_name $::env(LTI_CLOSE_PORT_CLOCK)
  set port_corners [regexp -all -inline {\S+} $::env(LTI_CLOSE_PORT_CORNERS)]
  set aim $::env(LTI_CLOSE_PORT_SKEW)
  set reg_arrival [dict create]
  set reg_leaf [dict create]
  set port_names {}
  set all_names {}
  set buffer_arrival [dict create]
  set buffer_leaving [dict create]
  set port_steps [dict create]
  set repeater_steps [dict create]
  foreach corner $port_corners {
    set path $::env(RESULTS_DIR)/port_arrivals_$corner.txt
    if {![file exists $path]} { utl::error FLW 265 "$path is missing: close_port_arrivals.tcl has not run at $corner" }
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if {$line eq ""} continue
      set fields [regexp -all -inline {\S+} $line]
      switch [lindex $fields 0] {
        register {
          lassign $fields kind name clock arrival leaf port
          if {$clock ne $port_clock_name} continue
          dict set reg_arrival $name $corner $arrival
          dict set reg_leaf $name $leaf
          if {$corner eq [lindex $port_corners 0]} {
            lappend all_names $name
            if {$port} { lappend port_names $name }
          }
        }
        buffer {
          dict set buffer_arrival [lindex $fields 1] $corner [lindex $fields 2]
          dict set buffer_leaving [lindex $fields 1] $corner [lindex $fields 3]
        }
        step { dict set port_steps $corner [lindex $fields 1] }
        repeater { dict set repeater_steps $corner [lindex $fields 1] }
        default { utl::error FLW 266 "$path: unread line '$line'" }
      }
    }
    close $handle
    if {![dict exists $port_steps $corner] || ![dict exists $repeater_steps $corner]} { utl::error FLW 266 "$path has no delay or repeater step" }
  }
  foreach name $all_names {
    if {[dict size [dict get $reg_arrival $name]] != [llength $port_corners]} {
      utl::error FLW 266 "$name has no arrival at some corner of $port_corners"
    }
  }
  if {![llength $port_names]} { utl::error FLW 266 "no register on a port path of $port_clock_name" }
  set leaf_count [dict create]
  foreach name $all_names { dict incr leaf_count [dict get $reg_leaf $name] }

  # Score and figures with EXTRA (leaf -> corner -> ps) added to every register of a leaf
  proc port_score {extra} {
    upvar #0 port_names port_names all_names all_names reg_arrival reg_arrival reg_leaf reg_leaf \
      leaf_count leaf_count port_corners port_corners aim aim
    set excess 0.0
    set worst 0.0
    set figures {}
    foreach corner $port_corners {
      set sum 0.0
      foreach name $all_names { set sum [expr {$sum + [dict get $reg_arrival $name $corner]}] }
      dict for {leaf delays} $extra {
        if {[dict exists $leaf_count $leaf] && [dict exists $delays $corner]} {
          set sum [expr {$sum + [dict get $delays $corner] * [dict get $leaf_count $leaf]}]
        }
      }
      set mean [expr {$sum / [llength $all_names]}]
      set early 0.0
      set late 0.0
      foreach name $port_names {
        set leaf [dict get $reg_leaf $name]
        set value [dict get $reg_arrival $name $corner]
        if {[dict exists $extra $leaf $corner]} { set value [expr {$value + [dict get $extra $leaf $corner]}] }
        set distance [expr {$value - $mean}]
        set early [expr {min($early, $distance)}]
        set late [expr {max($late, $distance)}]
        set beyond [expr {abs($distance) - $aim}]
        if {$beyond > 0} { set excess [expr {$excess + $beyond * $beyond}] }
      }
      set worst [expr {max($worst, -$early, $late)}]
      lappend figures "$corner [format %.1f $mean] [format %+.1f $early]/[format %+.1f $late]"
    }
    return [list $excess $worst [join $figures {, }]]
  }
  # EXTRA plus a delay per corner on the leaves LEAVES
  proc port_extra_add {extra leaves delays} {
    foreach leaf $leaves {
      dict for {corner delay} $delays {
        set now [expr {[dict exists $extra $leaf $corner] ? [dict get $extra $leaf $corner] : 0.0}]
        dict set extra $leaf $corner [expr {$now + $delay}]
      }
    }
    return $extra
  }

  # The clock cell that drives an instance's clock input, or ""
  proc clock_parent {inst} {
    foreach term [$inst getITerms] {
      if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "CLOCK"} continue
      foreach driver [[$term getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT"} { return [$driver getInst] }
      }
    }
    return ""
  }
  proc clock_input {inst} {
    foreach term [$inst getITerms] {
      if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { return $term }
    }
    return ""
  }
  # The cells on the clock path above a leaf, the leaf first, up to the tree's root (the root excluded):
  # the root is the last cell whose driver is a delay buffer ahead of the tree or no clock cell
  set ancestors [dict create]
  set tree_root ""
  foreach leaf [dict keys $leaf_count] {
    set chain {}
    set inst [$block findInst $leaf]
    while {$inst ne "" && $inst ne "NULL"} {
      set parent [clock_parent $inst]
      if {$parent eq "" || [string match lti_*_treedelay_* [$parent getName]] || ![dict exists $buffer_arrival [$parent getName]]} {
        set tree_root [$inst getName]
        break
      }
      lappend chain [$inst getName]
      set inst $parent
    }
    dict set ancestors $leaf $chain
  }

  set moved_names [lmap name $port_names {expr {[dict exists $clustered "$name CLK"] || [dict exists $reached "$name CLK"] ? $name : [continue]}}]
  if {[llength $moved_names]} {
    utl::warn FLW 280 "[llength $moved_names] port registers took a clock buffer of their own above and are counted at their base arrival, first [lindex $moved_names 0]"
  }
  set extra [dict create]
  lassign [port_score $extra] excess spread figures
  utl::info FLW 267 "[llength $port_names] port registers of $port_clock_name, [llength $all_names] registers on [dict size $leaf_count] leaves, mean and port registers about it at $figures ps"

  # LATE REGISTERS: one buffer fed again from the root of the tree
  if {[info exists ::env(LTI_CLOSE_PORT_FEED_MOST)] && $tree_root ne "" && $excess > 0} {
    set root_inst [$block findInst $tree_root]
    set feed_term [clock_input $root_inst]
    set feed_net [$feed_term getNet]
    # The chain starts beside the root net's driver, at the arrival that leaves it (the wire from there
    # to the root's input, 86 um on the top built on tree-stage views, put the fed branch 20 ps early
    # when the root's input arrival was counted); a net driven by the clock port starts at the root.
    set feed_x ""
    set feed_arrival [dict get $buffer_arrival $tree_root]
    foreach term [$feed_net getITerms] {
      if {[$term getIoType] ne "OUTPUT"} continue
      lassign [[$term getInst] getLocation] feed_x feed_y
      if {[dict exists $buffer_leaving [[$term getInst] getName]]} { set feed_arrival [dict get $buffer_leaving [[$term getInst] getName]] }
    }
    if {$feed_x eq ""} { lassign [$root_inst getLocation] feed_x feed_y }
    set feed_reach [expr {$::env(LTI_CLOSE_PORT_FEED_REACH) * [$block getDbUnitsPerMicron]}]
    # Distances from the mean now, to find the late registers
    set late_leaves [dict create]
    foreach corner $port_corners {
      set sum 0.0
      foreach name $all_names { set sum [expr {$sum + [dict get $reg_arrival $name $corner]}] }
      set mean [expr {$sum / [llength $all_names]}]
      foreach name $port_names {
        if {[dict get $reg_arrival $name $corner] - $mean > $aim} { dict set late_leaves [dict get $reg_leaf $name] 1 }
      }
    }
    set candidates [dict create]
    dict for {leaf one} $late_leaves {
      foreach name [dict get $ancestors $leaf] { dict set candidates $name 1 }
    }
    set best [list $excess "" 0]
    dict for {candidate one} $candidates {
      if {![dict exists $buffer_arrival $candidate]} continue
      lassign [[clock_input [$block findInst $candidate]] getAvgXY] found x y
      if {abs($x - $feed_x) + abs($y - $feed_y) > $feed_reach} continue
      set below {}
      dict for {leaf chain} $ancestors {
        if {$candidate in $chain} { lappend below $leaf }
      }
      for {set number 0} {$number <= $::env(LTI_CLOSE_PORT_FEED_MOST)} {incr number} {
        set delays [dict create]
        foreach corner $port_corners {
          dict set delays $corner [expr {[dict get $feed_arrival $corner] + $number * [dict get $port_steps $corner] + [dict get $repeater_steps $corner] - [dict get $buffer_arrival $candidate $corner]}]
        }
        set value [lindex [port_score [port_extra_add $extra $below $delays]] 0]
        if {$value < [lindex $best 0]} { set best [list $value $candidate $number $below $delays] }
      }
    }
    lassign $best value candidate number below delays
    if {$candidate ne ""} {
      set inst [$block findInst $candidate]
      set input [clock_input $inst]
      set old_parent [clock_parent $inst]
      set chain_net [$feed_net getName]
      for {set index 0} {$index <= $number} {incr index} {
        set cell close_feed_$count
        set master [expr {$index < $number ? $::env(LTI_CLOSE_PORT_DELAY) : $::env(LTI_CLOSE_PORT_FEED_BUFFER)}]
        lappend lines "cell $cell $master $feed_x $feed_y R0 $chain_net ${cell}_net"
        set chain_net ${cell}_net
        lappend added $cell
        incr count
      }
      lappend lines "pin $candidate [[$input getMTerm] getName] $chain_net"
      # Cells above that are left without loads go, up to the root
      set removed {}
      set inst $old_parent
      set from $candidate
      while {$inst ne "" && [$inst getName] ne $tree_root} {
        set output ""
        foreach term [$inst getITerms] {
          if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} { set output $term }
        }
        if {$output eq ""} break
        set loads [lmap term [[$output getNet] getITerms] {expr {$term eq $output ? [continue] : [[$term getInst] getName]}}]
        if {$loads ne [list $from]} break
        lappend lines "remove [$inst getName]"
        lappend removed [$inst getName]
        lappend removed_cells [$inst getName]
        set from [$inst getName]
        set inst [clock_parent $inst]
      }
      set extra [port_extra_add $extra $below $delays]
      lassign [port_score $extra] excess spread figures
      utl::info FLW 288 "$candidate ([llength $below] leaves) fed from the tree's root through $number delay buffers and a repeater, [llength $removed] cells above it removed ([join $removed {, }]); expected at $figures ps"
    } else {
      utl::info FLW 288 "no clock buffer fed from the tree's root lowers the late port registers"
    }
  }

  # EARLY REGISTERS: delay buffers ahead of leaves
  set port_leaves [lsort -unique [lmap name $port_names {dict get $reg_leaf $name}]]
  set counts [dict create]
  while {$excess > 0} {
    set trial_best ""
    foreach leaf $port_leaves {
      if {[dict exists $counts $leaf] && [dict get $counts $leaf] >= $::env(LTI_CLOSE_PORT_MOST)} continue
      set value [lindex [port_score [port_extra_add $extra [list $leaf] $port_steps]] 0]
      if {$trial_best eq "" || $value < [lindex $trial_best 0]} { set trial_best [list $value $leaf] }
    }
    if {$trial_best eq "" || [lindex $trial_best 0] >= $excess} break
    set leaf [lindex $trial_best 1]
    dict incr counts $leaf
    set extra [port_extra_add $extra [list $leaf] $port_steps]
    lassign [port_score $extra] excess spread figures
  }
  set port_buffers 0
  dict for {leaf number} $counts {
    set inst [$block findInst $leaf]
    if {$inst eq "NULL"} { utl::error FLW 268 "port register leaf $leaf is not a cell of [$block getName]" }
    set input [clock_input $inst]
    if {$input eq ""} { utl::error FLW 268 "port register leaf $leaf has no clock input" }
    lassign [$input getAvgXY] found x y
    set chain_net [[$input getNet] getName]
    for {set index 0} {$index < $number} {incr index} {
      set cell close_skew_$count
      lappend lines "cell $cell $::env(LTI_CLOSE_PORT_DELAY) $x $y R0 $chain_net ${cell}_net"
      set chain_net ${cell}_net
      lappend added $cell
      incr count
      incr port_buffers
    }
    lappend lines "pin $leaf [[$input getMTerm] getName] $chain_net"
    utl::info FLW 269 "$leaf: $number delay buffers ahead of its input"
  }
  utl::info FLW 267 "$port_buffers delay buffers at [dict size $counts] leaves, port registers expected at $figures ps"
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

# BUFFERS NEAR THE SLEW LIMIT
# With LTI_CLOSE_SLEW_SIZE set, a buffer or inverter that drives a pin within 10% of its slew limit on the
# routed parasitics, on a net of at most LTI_CLOSE_FANOUT loads, takes the next size of at least twice its
# drive in the same threshold. The seventh top pass's closure left BUFx3 place8208 at 326.7 ps at SS
# (320 allowed) on its 244 um run to u_lane3's cfg_wdata[25].
if {[info exists ::env(LTI_CLOSE_SLEW_SIZE)] && $::env(LTI_CLOSE_SLEW_SIZE)} {
  set sizes {BUF {2 3 4f 6f 8 10 12f 16f} INV {1 2 3 4 5 6 8 11 13}}
  set_max_transition 288 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set resized [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT"} { incr loads }
      if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] }
    }
    if {$driver eq "" || $loads > $::env(LTI_CLOSE_FANOUT) || [dict exists $resized [$driver getName]]} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive threshold]} continue
    set strength [string trimright $drive f]
    foreach size [dict get $sizes $kind] {
      if {[string trimright $size f] >= 2 * $strength} {
        $driver swapMaster [[ord::get_db] findMaster ${kind}x${size}_ASAP7_75t_$threshold]
        dict set resized [$driver getName] 1
        utl::info FLW 257 "[$driver getName]: $master to ${kind}x${size}_ASAP7_75t_$threshold for $name"
        break
      }
    }
  }
  # The libraries' own limit is 320 ps on every pin.
  set_max_transition 320 [current_design]
}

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
# Removed cells last, in the order in which they were removed, each after its loads
foreach name $removed_cells {
  puts $edits "remove $name"
}
close $edits
utl::info FLW 243 "$count cells resized, $moved pins moved to another net, [llength $removed_cells] cells removed"
