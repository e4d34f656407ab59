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
write_abstract_lef -bloat_occupied_layers $::env(LTI_VIEWS_OUT)/$::env(DESIGN_NAME).lef

# The stage goes beside the views, because views from before the final database are estimates.
set record [open $::env(LTI_VIEWS_OUT)/$::env(DESIGN_NAME).stage w]
puts $record $stage
close $record
