source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(LTI_STAGE)
set stage_number [lindex [extract_stage $::env(RESULTS_DIR)/$stage.odb] 0]

# DESIGN AND ONE CORNER
# The stage's own SDC is not read, because it drives every input through a buffer.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Pins are placed with the global placement, so a floorplan database gives an abstract without them.
set unplaced 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![lindex [$term getFirstPinLocation] 0]} {
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 131 "$unplaced pins of $stage have no place, so its abstract would have no pins; use 3_place or later"
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# Before the clock tree the clock stays ideal, so the views carry no insertion delay of their own.
set ::clock_tree_built [expr {$stage_number >= 4}]
read_sdc $::env(LTI_ROOT)/constraints/$::env(DESIGN_NAME)_views.sdc

# CLOCK PIN BEFORE THE TREE
# Without a tree the clock port drives every register, so the view would give the pin several picofarads,
# which no tree at the top can drive. A root buffer is put at the pin in this session only, as the tree
# will put one, and the ideal clock keeps its delay out of the timing model.
if {$stage_number < 4} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      lassign [$bterm getFirstPinLocation] found x y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name [get_full_name $source]_root
    }
  }
}
if {$stage_number >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {$stage_number >= 3} {
  estimate_parasitics -placement
}

# TIMING MODEL AND ABSTRACT
# write_timing_model counts source latency into every arc, so it is cleared first.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(LTI_VIEWS_OUT)/$::env(DESIGN_NAME)_$::env(CORNERS).lib

# CLOCK TREE PATH THROUGH THE PARTITIONS
# At the top, write_timing_model gives each clock pin a tree path that matches neither the top's own
# registers nor the partitions' (a latest rise of 239.8 ps at SS, where the top's registers see up to
# 558.2 ps). So each clock pin's earliest and latest path are set again: over the top's registers, and
# over each partition's clock pin with the tree path of the partition's own view added.
proc view_tree_path {file port} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$port\")" $text]
  set paths {}
  foreach type {min max} {
    set at [string first "timing_type : ${type}_clock_tree_path;" $text $start]
    foreach edge {rise fall} {
      if {$start < 0 || $at < 0 || ![regexp -start $at [format {cell_%s\(scalar\) \{\s*values\("([-0-9.]+)"\)} $edge] $text -> value]} {
        utl::error FLW 135 "$file has no ${type}_clock_tree_path $edge value on $port"
      }
      lappend paths $value
    }
  }
  return $paths
}

proc set_view_tree_path {file port paths} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$port\")" $text]
  foreach type {min max} {
    set at [string first "timing_type : ${type}_clock_tree_path;" $text $start]
    if {$start < 0 || $at < 0} { utl::error FLW 132 "$file has no ${type}_clock_tree_path on $port" }
    foreach edge {rise fall} {
      if {![regexp -start $at -indices [format {cell_%s\(scalar\) \{\s*values\("([-0-9.]+)"\)} $edge] $text -> span]} {
        utl::error FLW 136 "$file has no ${type}_clock_tree_path $edge value on $port"
      }
      set text [string replace $text {*}$span [format %.5f [lindex $paths 0]]]
      set paths [lrange $paths 1 end]
    }
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

set view_lib $::env(LTI_VIEWS_OUT)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if {[info exists ::env(LTI_VIEWS)]} {
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    # Every clock has the default waveform, so it falls at half its period.
    set fall_edge [expr {[get_property $clock period] / 2.0}]
    lassign {1e9 1e9 -1e9 -1e9} min_rise min_fall max_rise max_fall
    set sinks 0
    set partitions 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[get_property $pin arrival_max_rise] eq ""} continue
      incr sinks
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set partition_lib $::env(LTI_VIEWS)/$master/${master}_$::env(CORNERS).lib
      set inner {0 0 0 0}
      if {[file exists $partition_lib]} {
        set inner [view_tree_path $partition_lib [get_property $pin lib_pin_name]]
        incr partitions
      }
      lassign $inner inner_min_rise inner_min_fall inner_max_rise inner_max_fall
      set min_rise [expr {min($min_rise, [get_property $pin arrival_min_rise] + $inner_min_rise)}]
      set min_fall [expr {min($min_fall, [get_property $pin arrival_min_fall] - $fall_edge + $inner_min_fall)}]
      set max_rise [expr {max($max_rise, [get_property $pin arrival_max_rise] + $inner_max_rise)}]
      set max_fall [expr {max($max_fall, [get_property $pin arrival_max_fall] - $fall_edge + $inner_max_fall)}]
    }
    if {!$sinks} { utl::error FLW 134 "no register on [get_name $clock] has a clock arrival" }
    set_view_tree_path $view_lib $port [list $min_rise $min_fall $max_rise $max_fall]
    utl::info FLW 133 "$port tree path [format {%.1f to %.1f ps rising, %.1f to %.1f ps falling} $min_rise $max_rise $min_fall $max_fall],\
      over $sinks clock pins, $partitions of them on partitions"
  }
}
write_abstract_lef -bloat_occupied_layers $::env(LTI_VIEWS_OUT)/$::env(DESIGN_NAME).lef

# The stage goes beside the views, because views from before the final database are estimates.
set record [open $::env(LTI_VIEWS_OUT)/$::env(DESIGN_NAME).stage w]
puts $record $stage
close $record
