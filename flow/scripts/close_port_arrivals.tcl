source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# PORT REGISTER ARRIVALS AT ONE CORNER
# Sign-off holds the registers on port paths within 5% of the period of their mean clock arrival, at each
# corner alone. OpenSTA gives a pin's arrival over all loaded corners at once, so this session loads the one
# corner of CORNERS, reads the routed base with its extraction and the mission constraints, and writes
# RESULTS_DIR/port_arrivals_CORNER.txt for close_repair.tcl:
#   register INSTANCE CLOCK ARRIVAL_PS LEAF   a register that a path reaches from an input port or leaves
#                                             for an output port, its clock, its latest rising clock arrival
#                                             and the cell that drives its clock pin
#   step DELAY_PS COUNT                 what one delay buffer ahead of a leaf adds here: the mean, over the
#                                       tree stage's leaf delay buffers, of the arrival from its input to the next input
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 260 "close_port_arrivals.tcl reads one corner, not '$corner'"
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
# brackets of a name, so cells are kept as timing objects and turned into odb instances.
set registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  dict set registers [get_full_name $cell] $cell
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  set cell [get_cells -of_objects $start]
  dict set registers [get_full_name $cell] $cell
}

set file [open $::env(RESULTS_DIR)/port_arrivals_$corner.txt w]
set count 0
foreach name [lsort [dict keys $registers]] {
  set cell [dict get $registers $name]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
  set arrival ""
  set clocks {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set arrival [get_property $pin arrival_max_rise]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  }
  if {$arrival eq "" || [llength $clocks] != 1} continue
  set leaf ""
  foreach term [[$clock_term getNet] getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set leaf [[$term getInst] getName] }
  }
  if {$leaf eq ""} { utl::error FLW 261 "$name/CLK has no driving cell" }
  puts $file "register [$inst getName] $clocks [format %.2f $arrival] $leaf"
  incr count
}
if {$count == 0} {
  utl::error FLW 262 "no register on a port path of [$block getName] has a clock arrival"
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
  set start [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set end [get_property [get_pins [[$next getInst] getName]/[[$next getMTerm] getName]] arrival_max_rise]
  if {$start eq "" || $end eq ""} continue
  set sum [expr {$sum + $end - $start}]
  incr delays
}
if {$delays == 0} {
  utl::error FLW 263 "no leaf delay buffer of the tree stage to measure one delay step at $corner"
}
puts $file "step [format %.2f [expr {$sum / $delays}]] $delays"
close $file
utl::info FLW 264 "$corner: $count registers on port paths, one leaf delay step [format %.1f [expr {$sum / $delays}]] ps over $delays buffers"
