# PORT SLACK OF ONE PARTITION
# Times a partition alone from its hand-off netlist and slow SPEF, with the SDC files given, and prints
# the worst setup slack through each port bus: "PORT SS LEVEL input|output BUS SLACK ps (port)".
# Scan ports carry no mission-mode budget and are left out. A bus without a timed path fails.
set level $::env(PORT_LEVEL)
set views $::env(PORT_VIEWS)

proc fail {message} {
  puts "PORT ERROR $message"
  exit 1
}

# LIBERTY AND NETLIST
set channel [open $::env(PORT_LIBS)]
foreach library [split [string trim [read $channel]]] {
  read_liberty $library
}
close $channel
if {![file readable $views/lti_$level.v] || ![file readable $views/lti_${level}_slow.spef]} {
  fail "no netlist or slow SPEF of lti_$level in $views"
}
read_verilog $views/lti_$level.v
link_design lti_$level
read_spef $views/lti_${level}_slow.spef

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(PORT_SDC) {
  puts "PORT SDC $sdc"
  read_sdc $sdc
}

# WORST PATH A BUS
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set failed 0
foreach direction {input output} {
  set buses {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in $clock_ports} continue
    dict lappend buses [regsub {\[\d+\]$} $name {}] $port
  }
  dict for {bus ports} $buses {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} {
      puts "PORT SS $level $direction $bus none"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set point [expr {$direction eq "input" ? [lindex [get_property $path points] 0] : [lindex [get_property $path points] end]}]
    puts [format "PORT SS %s %s %s %.1f ps (%s)" $level $direction $bus [get_property $path slack] \
      [get_full_name [get_property $point pin]]]
  }
}
if {$failed} {
  fail "a port bus without a timed path"
}
