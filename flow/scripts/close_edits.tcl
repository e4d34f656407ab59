# CLOSURE EDITS
# Replays the list that close_repair.tcl wrote on another database of the same netlist. Added cells come
# first, so that a later pin line can move a load onto the net of an added cell, and removed cells last: a
# cell is removed with its output net once its loads have moved away. Returns the nets that the edits
# touched and the cells that grew or were added, which are the ones that may move.
proc apply_close_edits {block path} {
  set db [ord::get_db]
  set touched [dict create]
  set movable {}
  set edits [open $path]
  while {[gets $edits line] >= 0} {
    set fields [split $line]
    set kind [lindex $fields 0]
    set inst [$block findInst [lindex $fields 1]]

    if {$kind eq "cell"} {
      lassign [lrange $fields 2 end] master_name x y orient in_name out_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master [lindex $fields 1]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block $out_name]
      foreach term [$inst getITerms] {
        set direction [[$term getMTerm] getIoType]
        if {$direction eq "INPUT"} {
          $term connect [$block findNet $in_name]
        } elseif {$direction eq "OUTPUT"} {
          $term connect $out_net
        }
      }
      dict set touched $in_name 1
      dict set touched $out_name 1
      lappend movable $inst
    } elseif {$kind eq "master"} {
      set old [$inst getMaster]
      set new [$db findMaster [lindex $fields 2]]
      $inst swapMaster $new
      regsub {_(L|R|SL)$} [$old getName] {} old_base
      regsub {_(L|R|SL)$} [$new getName] {} new_base
      if {$old_base ne $new_base} {
        lappend movable $inst
        foreach term [$inst getITerms] {
          if {[$term getNet] ne "NULL"} {
            dict set touched [[$term getNet] getName] 1
          }
        }
      }
    } elseif {$kind eq "remove"} {
      if {$inst eq "NULL"} { utl::error FLW 287 "$path: no cell [lindex $fields 1] to remove" }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$term getIoType] eq "OUTPUT"} {
          foreach load [$net getITerms] {
            if {$load ne $term} { utl::error FLW 287 "$path: [lindex $fields 1] still drives [[$load getInst] getName]" }
          }
          dict unset touched [$net getName]
          $term disconnect
          odb::dbNet_destroy $net
        } else {
          dict set touched [$net getName] 1
          $term disconnect
        }
      }
      odb::dbInst_destroy $inst
    } else {
      set term [$inst findITerm [lindex $fields 2]]
      set net [$block findNet [lindex $fields 3]]
      if {[$term getNet] ne "NULL"} {
        dict set touched [[$term getNet] getName] 1
      }
      $term disconnect
      $term connect $net
      dict set touched [$net getName] 1
    }
  }
  close $edits
  return [list [dict keys $touched] [lsort -unique $movable]]
}
