source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# CLOCK ARRIVALS AT ONE CORNER
# Sign-off holds the registers on port paths within 5% of the period of the mean clock arrival at the
# registers, at each corner alone. OpenSTA gives a pin's arrival over all loaded corners at once, so this
# session loads the one corner of CORNERS, reads the routed base with its extraction and the mission
# constraints, and writes RESULTS_DIR/port_arrivals_CORNER.txt for close_repair.tcl:
#   register INSTANCE CLOCK ARRIVAL_PS LEAF PORT   every register of the level: its clock, its latest rising
#                                                  clock arrival, the cell that drives its clock pin, and 1
#                                                  where a path reaches it from an input port or leaves it
#                                                  for an output port
#   buffer INSTANCE INPUT_PS OUTPUT_PS             every cell between a clock net and a clock net, with the
#                                                  latest rising arrivals at its clock input and output
#   step DELAY_PS COUNT                            what one delay buffer adds here: the mean, over the tree
#                                                  stage's leaf delay buffers, of the arrival from its input
#                                                  to the next input
#   repeater DELAY_PS COUNT                        the same over the tree stage's clock repeaters
#                                                  (lti_clock_feed_*, BUFx12f with up to 60 um of wire), to
#                                                  their latest load
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 282 "close_port_arrivals.tcl reads one corner, not '$corner'"
}
read_db $::env(LTI_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LTI_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
read_spef $::env(LTI_BASE)/6_final.spef

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}

# Registers at the end of a path from an input, and at the start of a path to an output. Odb escapes the
# brackets of a name, so cells are turned into odb instances.
set on_port [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set on_port [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  dict set on_port [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName] 1
}

proc rise_arrival {inst term} {
  set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
  if {$pin eq ""} { return "" }
  return [get_property $pin arrival_max_rise]
}

set file [open $::env(RESULTS_DIR)/port_arrivals_$corner.txt w]
set count 0
set ports 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
  set clocks {}
  set arrival ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
  }
  if {$arrival eq "" || [llength $clocks] != 1} continue
  set leaf ""
  foreach term [[$clock_term getNet] getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set leaf [[$term getInst] getName] }
  }
  if {$leaf eq ""} { utl::error FLW 283 "[$inst getName]/CLK has no driving cell" }
  set port [dict exists $on_port [$inst getName]]
  puts $file "register [$inst getName] $clocks [format %.2f $arrival] $leaf $port"
  incr count
  incr ports $port
}
if {$ports == 0} {
  utl::error FLW 284 "no register on a port path of [$block getName] has a clock arrival"
}

# Cells between clock nets
set buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "CLOCK"} continue
    if {[$term getIoType] eq "INPUT"} { set input $term }
    if {[$term getIoType] eq "OUTPUT"} { set output $term }
  }
  if {$input eq "" || $output eq ""} continue
  set arrival [rise_arrival $inst $input]
  set leaving [rise_arrival $inst $output]
  if {$arrival eq "" || $leaving eq ""} continue
  puts $file "buffer [$inst getName] [format %.2f $arrival] [format %.2f $leaving]"
  incr buffers
}

# One delay buffer ahead of a leaf: from its input to the input that it drives
set sum 0.0
set delays 0
foreach inst [$block getInsts] {
  if {![string match lti_leafdelay_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set next ""
  foreach term [[$output getNet] getITerms] {
    if {$term ne $output && [$term getIoType] eq "INPUT"} { set next $term }
  }
  if {$next eq ""} continue
  set start [rise_arrival $inst $input]
  set end [rise_arrival [$next getInst] $next]
  if {$start eq "" || $end eq ""} continue
  set sum [expr {$sum + $end - $start}]
  incr delays
}
if {$delays == 0} {
  utl::error FLW 285 "no leaf delay buffer of the tree stage to measure one delay step at $corner"
}
set leaf_step [expr {$sum / $delays}]
puts $file "step [format %.2f $leaf_step] $delays"

# One clock repeater of the tree stage: from its input to its latest load's input
set sum 0.0
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match lti_clock_feed_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set start [rise_arrival $inst $input]
  set end ""
  foreach term [[$output getNet] getITerms] {
    if {$term eq $output || [$term getIoType] ne "INPUT"} continue
    set arrival [rise_arrival [$term getInst] $term]
    if {$arrival ne "" && ($end eq "" || $arrival > $end)} { set end $arrival }
  }
  if {$start eq "" || $end eq ""} continue
  set sum [expr {$sum + $end - $start}]
  incr repeaters
}
if {$repeaters == 0} {
  utl::error FLW 285 "no clock repeater of the tree stage to measure one repeater step at $corner"
}
puts $file "repeater [format %.2f [expr {$sum / $repeaters}]] $repeaters"
close $file
utl::info FLW 286 "$corner: $count registers, $ports on port paths, $buffers clock buffers, one leaf delay step [format %.1f $leaf_step] ps, one repeater step [format %.1f [expr {$sum / $repeaters}]] ps"
