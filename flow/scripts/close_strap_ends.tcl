source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [$block getTech]

# SUPPLY STRAP ENDS AT THE PARTITION'S EDGE
# The partition's supply pins are its straps on LTI_STRAP_LAYER, which the grid extends to the die
# boundary, and pdngen adds a boundary pin a few nanometres long at each end. Both hurt the top:
# - A strap that reaches the edge stands 24 nm from the signal pins beside it (lane, M5), and the
#   top's wire on such a pin breaks the layer's wide-metal spacing (0.072 um beside a 0.12 um strap):
#   140 router markers in the top's fifth pass.
# - The drop analysis at the top feeds a partition's current into each supply pin shape at the
#   shape's middle. A boundary pin then takes a share of the current at the very edge, metres of
#   strap away from the top's nearest crossing strap: the lanes' 16 mV and the index's 28.6 mV.
# So each strap that runs to the boundary is cut back to the core's edge, less LTI_STRAP_MARGIN, and
# never shorter than the strap's own vias; the boundary pins are removed, and the straps that stay
# are the pins. Nothing inside the core changes.
set layer_name $::env(LTI_STRAP_LAYER)
set layer [$tech findLayer $layer_name]
set margin [ord::microns_to_dbu $::env(LTI_STRAP_MARGIN)]
set die [$block getDieArea]
set core [$block getCoreArea]
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

proc touches_edge {box die vertical} {
  if {$vertical} {
    return [expr {[lindex $box 1] <= [$die yMin] || [lindex $box 3] >= [$die yMax]}]
  }
  return [expr {[lindex $box 0] <= [$die xMin] || [lindex $box 2] >= [$die xMax]}]
}

# Cut a box [x0 y0 x1 y1] on its long axis to [low, high], widened to cover the vias that it holds.
proc clip_box {box vertical low high vias} {
  lassign $box x0 y0 x1 y1
  foreach via $vias {
    lassign $via vx0 vy0 vx1 vy1
    if {$vertical && $vx0 < $x1 && $vx1 > $x0 && $vy1 > $y0 && $vy0 < $y1} {
      set low [expr {min($low, $vy0)}]
      set high [expr {max($high, $vy1)}]
    } elseif {!$vertical && $vy0 < $y1 && $vy1 > $y0 && $vx1 > $x0 && $vx0 < $x1} {
      set low [expr {min($low, $vx0)}]
      set high [expr {max($high, $vx1)}]
    }
  }
  if {$vertical} {
    return [list $x0 [expr {max($y0, $low)}] $x1 [expr {min($y1, $high)}]]
  }
  return [list [expr {max($x0, $low)}] $y0 [expr {min($x1, $high)}] $y1]
}

# A strap's pin is written as pieces of LTI_PIN_SEGMENT um or less along it. The top's drop analysis
# feeds each pin shape an equal share of the partition's current at the shape's middle; with one shape
# a strap, each strap's whole current entered the top's grid at one point (6.8% at the index once the
# boundary pins were gone), where the partition's cells draw it all along the strap.
set segment [ord::microns_to_dbu $::env(LTI_PIN_SEGMENT)]
proc segments {box vertical segment} {
  lassign $box x0 y0 x1 y1
  if {$vertical < 0} { return [list $box] }
  set low [expr {$vertical ? $y0 : $x0}]
  set high [expr {$vertical ? $y1 : $x1}]
  set count [expr {max(1, int(ceil(double($high - $low) / $segment)))}]
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    set a [expr {$low + ($high - $low) * $i / $count}]
    set b [expr {$low + ($high - $low) * ($i + 1) / $count}]
    lappend pieces [expr {$vertical ? [list $x0 $a $x1 $b] : [list $a $y0 $b $y1]}]
  }
  return $pieces
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # The net's via shapes on the strap layer: a cut strap keeps each of them covered.
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      foreach shape [$via getBoxes] {
        set shape_layer [$shape getTechLayer]
        if {$shape_layer eq "NULL" || [$shape_layer getName] ne $layer_name} continue
        set dx [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2}]
        set dy [expr {[$box yMin] + ([$box yMax] - [$box yMin]) / 2}]
        lappend vias [list [expr {$dx + [$shape xMin]}] [expr {$dy + [$shape yMin]}] [expr {$dx + [$shape xMax]}] [expr {$dy + [$shape yMax]}]]
      }
    }
  }

  # Special wires: straps that run to the boundary are cut back.
  set cut 0
  foreach wire [$net getSWires] {
    set redo {}
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![touches_edge $corners $die $vertical]} continue
      lappend redo $box $corners
    }
    foreach {box corners} $redo {
      if {$vertical} {
        set clipped [clip_box $corners 1 [expr {[$core yMin] - $margin}] [expr {[$core yMax] + $margin}] $vias]
      } else {
        set clipped [clip_box $corners 0 [expr {[$core xMin] - $margin}] [expr {[$core xMax] + $margin}] $vias]
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $layer {*}$clipped STRIPE
      incr cut
    }
  }

  # Pins: boundary pins go, and the pin shapes of cut straps are cut alike.
  set dropped 0
  set kept 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set shapes {}
      foreach box [$pin getBoxes] {
        set box_layer [$box getTechLayer]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$box_layer ne $layer} {
          lappend shapes $box_layer $corners
          continue
        }
        set along [expr {$vertical ? [$box getDY] : [$box getDX]}]
        set across [expr {$vertical ? [$box getDX] : [$box getDY]}]
        if {![touches_edge $corners $die $vertical]} {
          lappend shapes $layer $corners
        } elseif {$along < $across} {
          # a boundary pin: shorter than the strap is wide
          incr dropped
        } elseif {$vertical} {
          lappend shapes $layer [clip_box $corners 1 [expr {[$core yMin] - $margin}] [expr {[$core yMax] + $margin}] $vias]
        } else {
          lappend shapes $layer [clip_box $corners 0 [expr {[$core xMin] - $margin}] [expr {[$core xMax] + $margin}] $vias]
        }
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach {shape_layer corners} $shapes {
        foreach piece [segments $corners [expr {$shape_layer eq $layer ? $vertical : -1}] $segment] {
          odb::dbBox_create $pin $shape_layer {*}$piece
          incr kept
        }
      }
      $pin setPlacementStatus $status
    }
  }
  utl::info FLW 253 "$net_name: $cut $layer_name straps cut back to the core's edge, $dropped boundary pins removed, $kept pin shapes kept"
  if {$cut == 0 || $dropped == 0} {
    utl::error FLW 254 "$net_name: no $layer_name strap reached the boundary"
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
