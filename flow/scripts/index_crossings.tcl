# Nets of the top with pins on both sides of the index, and the registers and ports that each joins.
read_db $::env(LTI_ODB)
set block [ord::get_db_block]
set index [$block findInst u_index]
if {$index eq "NULL"} { utl::error FLW 150 "the database has no u_index" }
set south_edge [[$index getBBox] yMin]
set north_edge [[$index getBBox] yMax]

proc endpoint {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(SDF|DFF|DHL|DLL)} $master] || [[$inst getMaster] isBlock]}]
}

# Walks through combinational cells to the registers, partitions and ports on one side.
proc reach {net direction depth} {
  if {$depth > 12} { return {} }
  set found {}
  foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne $direction} continue
    set inst [$iterm getInst]
    if {[endpoint $inst]} {
      lappend found [regsub {\$.*} [$inst getName] {}]
      continue
    }
    set next [expr {$direction eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
    foreach other [$inst getITerms] {
      if {[$other getIoType] ne $next || [$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
      lappend found {*}[reach [$other getNet] $direction [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $found]
}

set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set south 0
  set north 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $index} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $south_edge} { incr south } elseif {$y > $north_edge} { incr north }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] placed x y
    if {$y < $south_edge} { incr south } elseif {$y > $north_edge} { incr north }
  }
  if {!$south || !$north} continue
  incr count
  set from [reach $net OUTPUT 0]
  set to [reach $net INPUT 0]
  set clock [expr {[$net getSigType] eq "CLOCK" ? " clock" : ""}]
  puts "CROSSING [$net getName]$clock pins $south south $north north"
  puts "  from [llength $from]: [lrange $from 0 5]"
  puts "  to [llength $to]: [lrange $to 0 5]"
}
puts "CROSSINGS $count nets cross the index"
