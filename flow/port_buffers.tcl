# Every port that switches must meet a buffer, not logic. The port buffers of the placement step miss
# ports that scan stitching connected afterwards, so any port still wired to logic gets one here. Every
# port buffer is then kept from later repair, which otherwise takes some out as it recovers area.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set added 0

proc is_buffer {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc is_diode {iterm} {
  string match {sg13g2_antenna*} [[[$iterm getInst] getMaster] getName]
}

foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getSigType] in {POWER GROUND} || [$net getSigType] eq "CLOCK"} continue
  set input [expr {[$term getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} continue
    if {$input && ![is_buffer $iterm]} { set bare 1 }
    if {!$input && [$iterm isOutputSignal] && ![is_buffer $iterm]} { set bare 1 }
  }
  if {!$bare} {
    foreach iterm [$net getITerms] {
      if {[is_buffer $iterm]} { [$iterm getInst] setDoNotTouch 1 }
    }
    continue
  }

  set name [$term getName]
  set inner [odb::dbNet_create $block port_buffer_net_$added]
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} continue
    $iterm disconnect
    $iterm connect $inner
  }
  set cell [odb::dbInst_create $block $buffer port_buffer_$added]
  if {$input} {
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $inner
  } else {
    [$cell findITerm A] connect $inner
    [$cell findITerm X] connect $net
  }
  set box [$term getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  incr added
  puts "port buffer on $name"
}
puts "port buffers: $added added"
