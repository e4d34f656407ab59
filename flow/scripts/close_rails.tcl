source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [$block getTech]

# RAIL ENDS BESIDE THE MACROS
# The rows beside the history macros end at the halo, and the nearest core strap of a net can stand just
# beyond a rail's end (54 nm on the west side), so that rail only reaches its net through the next strap
# inward. Each such rail is carried on under the strap and joined to it with the grid's own via stack,
# unless a signal wire, the other supply net or a stack already added comes within twice the layer's
# spacing of the new shapes.
set limit [$block getDbUnitsPerMicron]
set layers [dict create]
foreach name {M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  dict set layers $name $layer
  dict set margins $name [expr {2 * [$layer getSpacing]}]
}

set candidates {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # The net's own rail to strap stack
  set vias [dict create]
  set rails {}
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          dict set vias [[$via getBottomLayer] getName] $via
        }
        continue
      }
      set name [[$box getTechLayer] getName]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$name eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails $corners
      } elseif {$name eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps $corners
      } elseif {$name eq "M3" && [$box getWireShapeType] eq "DRCFILL" && ![info exists patch]} {
        set patch [list [expr {[$box getDX] / 2}] [expr {[$box getDY] / 2}]]
      }
    }
  }
  set stack {}
  foreach name {M2 M3 M4} {
    lappend stack [dict get $vias $name]
  }
  set enclosure 0
  foreach box [[lindex $stack 0] getBoxes] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      set enclosure [expr {max($enclosure, -[$box xMin], [$box xMax])}]
    }
  }

  foreach rail $rails {
    lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
    set y [expr {($rail_y0 + $rail_y1) / 2}]

    # Nearest strap of the net beyond either end
    set best {}
    foreach strap $straps {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      if {$strap_y0 > $rail_y0 || $strap_y1 < $rail_y1} continue
      if {$strap_x1 < $rail_x0} {
        set gap [expr {$rail_x0 - $strap_x1}]
      } elseif {$strap_x0 > $rail_x1} {
        set gap [expr {$strap_x0 - $rail_x1}]
      } else {
        continue
      }
      if {$gap <= $limit && ($best eq {} || $gap < [lindex $best 0])} {
        set best [list $gap $strap_x0 $strap_x1]
      }
    }
    if {$best eq {}} continue
    lassign $best gap strap_x0 strap_x1
    set x [expr {($strap_x0 + $strap_x1) / 2}]
    if {$x < $rail_x0} {
      set extension [list [expr {$x - $enclosure}] $rail_y0 [expr {$rail_x0 + $enclosure}] $rail_y1]
    } else {
      set extension [list [expr {$rail_x1 - $enclosure}] $rail_y0 [expr {$x + $enclosure}] $rail_y1]
    }

    lappend candidates [list $net_name $swire $stack $x $y $extension]
  }
}

# SIGNAL WIRES AND VIAS NEAR THE NEW SHAPES
set windows {}
foreach candidate $candidates {
  lassign $candidate net_name swire stack x y extension
  lappend windows [list [expr {$x - $limit / 10}] [expr {$x + $limit / 10}]] [list [lindex $extension 0] [lindex $extension 2]]
}
set windows [lsort -unique $windows]
set reach [tcl::mathfunc::max {*}[dict values $margins]]
set blockages [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set near 0
      foreach window $windows {
        if {[$shape xMax] > [lindex $window 0] - $reach && [$shape xMin] < [lindex $window 1] + $reach} {
          set near 1
          break
        }
      }
      if {!$near} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$shape getTechLayer] getName]]
      }
      foreach name $names {
        dict lappend blockages $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# The other supply net counts as a blockage too.
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$box getTechLayer] getName]]
      }
      foreach window $windows {
        if {[$box xMax] > [lindex $window 0] - $reach && [$box xMin] < [lindex $window 1] + $reach} {
          foreach name $names {
            dict lappend blockages $net_name/$name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          break
        }
      }
    }
  }
}

proc blocked {keys margin x0 y0 x1 y1} {
  upvar blockages blockages
  foreach key $keys {
    if {![dict exists $blockages $key]} continue
    foreach box [dict get $blockages $key] {
      lassign $box a0 b0 a1 b1
      if {$a1 > $x0 - $margin && $a0 < $x1 + $margin && $b1 > $y0 - $margin && $b0 < $y1 + $margin} {
        return 1
      }
    }
  }
  return 0
}

# NEW RAIL ENDS AND STACKS
# The macros' pin wires cross the halo on M4, often on a track beside a rail. The upper half of the stack
# then moves along the strap by whole M4 pitches, up to a row height, with an M3 column back to the rail.
set pitch [[dict get $layers M4] getPitch]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set steps 0
for {set step 1} {$step * $pitch < $row_height} {incr step} {
  lappend steps $step -$step
}
lassign $patch half_x half_y
dict set added VDD 0
dict set added VSS 0
dict set skipped VDD 0
dict set skipped VSS 0
foreach candidate $candidates {
  lassign $candidate net_name swire stack x y extension
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set landing {}
  foreach step $steps {
    set upper [expr {$y + $step * $pitch}]
    set column [list [expr {$x - $half_x}] [expr {min($y, $upper) - $half_y}] [expr {$x + $half_x}] [expr {max($y, $upper) + $half_y}]]
    set shapes [list M2 $extension M3 $column]
    foreach via $stack center [list $y $upper $upper] {
      foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        if {![dict exists $layers $name]} continue
        lappend shapes $name [list [expr {$x + [$box xMin]}] [expr {$center + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$center + [$box yMax]}]]
      }
    }
    set clear 1
    foreach {name box} $shapes {
      if {[blocked [list $name $other/$name added/$name] [dict get $margins $name] {*}$box]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set landing [list $upper $column $shapes]
      break
    }
  }
  if {$landing eq {}} {
    utl::warn FLW 251 "$net_name rail at y [expr {$y / double($limit)}] um: no clear stack on the strap at x [expr {$x / double($limit)}] um"
    dict incr skipped $net_name
    continue
  }

  lassign $landing upper column shapes
  foreach {name box} $shapes {
    dict lappend blockages added/$name $box
  }
  odb::dbSBox_create $swire [dict get $layers M2] {*}$extension FOLLOWPIN
  odb::dbSBox_create $swire [lindex $stack 0] $x $y STRIPE
  odb::dbSBox_create $swire [dict get $layers M3] {*}$column DRCFILL
  odb::dbSBox_create $swire [lindex $stack 1] $x $upper STRIPE
  odb::dbSBox_create $swire [lindex $stack 2] $x $upper STRIPE
  dict incr added $net_name
}
foreach net_name {VDD VSS} {
  utl::info FLW 250 "$net_name: [dict get $added $net_name] rails carried on to a strap beyond their end, [dict get $skipped $net_name] left as they were"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
