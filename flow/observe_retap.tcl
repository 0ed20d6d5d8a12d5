# The test-mode observation of each SRAM's inputs taps the signals where synthesis left them, and the
# buffers and hold cells that placement, the tree and the repairs put between a tap and the macro pin stay
# seen only through the macro. After the last repair each tap moves to the net at the macro pin, along
# the longest chain of buffers, inverters and delay cells that leads there, and the moved nets are routed
# again. The observation flops are loaded only in test mode, so no functional path changes.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

set block [ord::get_db_block]

proc master_of {inst} { [$inst getMaster] getName }
proc is_chain_cell {inst} { regexp {^sg13g2_(buf|inv|dlygate|dlygate4sd)} [master_of $inst] }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# the parity tree of each wrapper: backward from its observation flops through the gates whose output
# feeds the tree alone (the XORs, the test-mode hold and any buffer a repair put inside), so that no pin of
# the functional logic is ever moved
proc sinks {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}
set trees [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*\.)observe\\?\[\d+\\?\]} $name -> prefix]} continue
  if {![string match *df* [master_of $inst]]} continue
  set frontier [list [[$inst findITerm D] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $trees $prefix [$driver getName]]} continue
    if {![string match sg13g2_* [master_of $driver]] || [regexp {df|dl|lgcp|tie} [master_of $driver]]} continue
    set loads [sinks $net]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {$load ne $inst && ![dict exists $trees $prefix [$load getName]]} continue
    dict set trees $prefix [$driver getName] 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
  }
}

# longest chain from a net to an input pin of the given macro: returns {length net macro-pin}
proc longest_chain {net macro depth} {
  set best {-1 NULL NULL}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $macro} {
      if {[lindex $best 0] < $depth} { set best [list $depth $net $iterm] }
    } elseif {[is_chain_cell $inst] && $depth < 12} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set found [longest_chain $next $macro [expr {$depth + 1}]]
        if {[lindex $found 0] > [lindex $best 0]} { set best $found }
      }
    }
  }
  return $best
}

# taps by the net at the macro pin that they move to
set moves [dict create]
set pins [dict create]
dict for {prefix cells} $trees {
  set macro [$block findInst ${prefix}u_macro]
  if {$macro eq "NULL"} continue
  foreach cell [dict keys $cells] {
    set inst [$block findInst $cell]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver ne "NULL" && [dict exists $cells [$driver getName]]} continue
      lassign [longest_chain $net $macro 0] length target pin
      if {$length < 1} continue
      dict lappend moves [$target getName] $iterm
      dict set pins [$target getName] $pin
    }
  }
}

# Each net at a macro pin takes one buffer beside the pin, which drives the taps that move to it, so that
# the pin's net gains one load and the wire back to the tree hangs on the buffer.
set master [[ord::get_db] findMaster sg13g2_buf_2]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set moved 0
set buffers 0
set touched [dict create]
dict for {name leaves} $moves {
  set target [$block findNet $name]
  lassign [[dict get $pins $name] getAvgXY] found x y
  # a buffer drives at most 8 taps, the fanout limit
  for {set first 0} {$first < [llength $leaves]} {incr first 8} {
    if {[llength [sinks $target]] >= 8} break
    set buffer [odb::dbInst_create $block $master observe_tap_$buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tap [odb::dbNet_create $block observe_tap_${buffers}_net]
    [$buffer findITerm A] connect $target
    [$buffer findITerm X] connect $tap
    dict set touched $name 1
    foreach leaf [lrange $leaves $first [expr {$first + 7}]] {
      dict set touched [[$leaf getNet] getName] 1
      $leaf disconnect
      $leaf connect $tap
      incr moved
    }
    incr buffers
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect
puts "observe retap: [dict size $trees] trees, $moved taps moved to their macro pins through $buffers buffers"
if {$moved == 0} exit

# the moved nets lose their wires and are routed again
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
source [file join [file dirname [info script]] antennas.tcl]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(DATABASE).retap_drc.rpt -verbose 1
check_antennas
write_db $::env(DATABASE)
