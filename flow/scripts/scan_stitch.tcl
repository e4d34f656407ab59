# SCAN CHAINS
# LTI_SCAN_DOMAINS lists, per clock net, the number of chains and the first scan port they use. The flops of
# each domain are cut into vertical strips, one chain a strip, and linked in a serpentine through bands of
# rows, so that each link is short. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set band_height [expr {round(10.8 * $micron)}]

proc lti_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 211 "no port $name"
  }
  return $bterm
}

# FLOPS BY CLOCK NET
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net == "NULL"} {
    utl::error FLW 212 "scan flop [$inst getName] has no clock"
  }
  dict lappend domains [$clock_net getName] $inst
}

set chain_clocks {}
foreach {clock_name chain_count first_port} $::env(LTI_SCAN_DOMAINS) {
  if {![dict exists $domains $clock_name]} {
    utl::error FLW 213 "no scan flops on clock net $clock_name"
  }
  lappend chain_clocks $clock_name
}
dict for {clock_name flops} $domains {
  if {$clock_name ni $chain_clocks} {
    utl::error FLW 214 "[llength $flops] scan flops on clock net $clock_name, which has no chain"
  }
}

set chains 0
foreach {clock_name chain_count first_port} $::env(LTI_SCAN_DOMAINS) {
  set placed {}
  foreach inst [dict get $domains $clock_name] {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # STRIP AND SERPENTINE
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip {}
    foreach entry [lrange $placed $first $last] {
      lassign $entry inst x y
      set band [expr {$y / $band_height}]
      set key [expr {$band % 2 == 0 ? $x : -$x}]
      lappend strip [list $inst $band $key]
    }
    set strip [lsort -integer -index 2 $strip]
    set strip [lsort -integer -index 1 $strip]

    # LINKS
    set port [expr {$first_port + $chain}]
    set scan_in [lti_port $block "scan_in\[$port\]"]
    set scan_out [lti_port $block "scan_out\[$port\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net == "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $previous_net
    }
    foreach entry $strip {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net == "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous_net
      }
    }

    # CHAIN END
    # The RTL ties scan_out low until this point, so the tie is dropped once no load is left on it.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    utl::info FLW 215 "chain $port on $clock_name: [llength $strip] flops"
    incr chains
  }
}
utl::info FLW 216 "$chains scan chains stitched"
