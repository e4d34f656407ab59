# SCAN FLOP REPLACEMENT
# Every DFFHQN flop becomes the SDFH of the same drive and threshold, with its enable on scan_en.
# scan_replace crashes on this kit, so the swap is made on the database. Scan inputs stay open until
# scan_stitch.tcl links the chains after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en == "NULL"} {
  utl::error FLW 201 "no scan_en port"
}
set enable_net [$scan_en getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_en connect $enable_net
}

# Flops named here stay plain: synchronizer stages must not shift.
set keep_patterns {}
if {[info exists ::env(LTI_SCAN_KEEP)]} {
  set keep_patterns $::env(LTI_SCAN_KEEP)
}

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} continue
  set kept 0
  foreach pattern $keep_patterns {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
      break
    }
  }
  if {$kept} continue
  lappend flops [list $inst $drive $vt]
}

set replaced 0
foreach entry $flops {
  lassign $entry inst drive vt
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$master == "NULL"} {
    utl::error FLW 202 "no SDFHx${drive}_ASAP7_75t_${vt} for $name"
  }
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr replaced
}
utl::info FLW 203 "$replaced flops replaced by scan flops"
