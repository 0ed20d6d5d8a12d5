set block [ord::get_db_block]
set db [ord::get_db]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set scan_enable [[$block findBTerm scan_en] getNet]

# the mark of flow/keep_observe.tcl ends here, since the twins replace the flops
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match *observe* [$inst getName]]} { $inst setDoNotTouch 0 }
}

# scan twins (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1 and so on), SCE on scan_en
# Until the chains are stitched, SCD takes the net of D, so the flop captures the same data in both
# modes and the placer sees no new connection.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^sg13g2_(dfrbp\w*)$} $master_name -> flop]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} { set skip 1; break }
  }
  set twin [$db findMaster sg13g2_s$flop]
  if {$skip || $twin eq "NULL"} { incr kept; continue }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections D]
  incr swapped
}
puts "scan swap: $swapped flops swapped to scan flops, $kept kept"
