read_db $::env(DATABASE)
set ::block [ord::get_db_block]
set ::branches {}

proc microns {value} { return [format %.2f [ord::dbu_to_microns $value]] }

proc place_of {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# cells that pass a scan signal on unchanged: repair buffers, hold delays and inverter pairs
proc passes {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlygate4sd|clkbuf|clkinv)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the root of a clock net: a port, or a clock gate or a clock tap named after its own root
proc branch_of {net} {
  if {$net eq "NULL"} { return "none" }
  set name [$net getName]
  if {[dict exists $::branches $name]} { return [dict get $::branches $name] }
  set branch "net:$name"
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { set branch [$term getName] }
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set branch "[branch_of [[$inst findITerm CLK] getNet]]>[$inst getName]"
    } elseif {[string match clk_tap_* [$inst getName]]} {
      set branch "[branch_of [[$inst findITerm A] getNet]]:[$inst getName]"
    } elseif {[passes $inst]} {
      set branch [branch_of [[$inst findITerm A] getNet]]
    }
  }
  dict set ::branches $name $branch
  return $branch
}

# the next scan element after a net, through any cells that pass the signal on, each with the number of
# inversions on the way
proc successors {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets head]
    lassign $head current inversions
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list out $term $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} { lappend found [list block $iterm $inversions] }
      } elseif {$pin eq "SCD" && [string match sg13g2_sdf* [$master getName]]} {
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "D" && [string match sg13g2_df* [$master getName]] && [string match scan_* [$inst getName]]} {
        # a plain flop that the stitch placed beside a scan_out pin
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "D" && [string match sg13g2_dl* [$master getName]]} {
        lappend found [list latch $inst $inversions]
      } elseif {[passes $inst]} {
        set step [regexp {inv} [$master getName]]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [list [$other getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

set out [open $::env(TRACE) w]
puts $out [join {chain kind name cell branch inverted x y} \t]
set index 0
while {[set port [$::block findBTerm scan_in\[$index\]]] ne "NULL"} {
  puts $out [join [list $index in [$port getName] port - 0 {*}[place_of [lindex [$port getBPins] 0]]] \t]
  set net [$port getNet]
  set steps 0
  while {1} {
    set next [expr {$net eq "NULL" ? {} : [successors $net]}]
    if {[llength $next] != 1} {
      puts $out [join [list $index break [llength $next] - - - - -] \t]
      puts "scan trace: chain $index breaks after $steps elements with [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind object inversions
    set inverted [expr {$inversions % 2}]
    incr steps
    if {$kind eq "out"} {
      puts $out [join [list $index out [$object getName] port - $inverted {*}[place_of [lindex [$object getBPins] 0]]] \t]
      break
    } elseif {$kind eq "block"} {
      set inst [$object getInst]
      set exit [$inst findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
      set master [[$inst getMaster] getName]
      foreach {kind pin} [list block_in $object block_out $exit] {
        set name "[$inst getName]/[[$pin getMTerm] getName]"
        puts $out [join [list $index $kind $name $master - [expr {$kind eq "block_in" ? $inverted : 0}] {*}[place_of $pin]] \t]
      }
      set net [$exit getNet]
    } else {
      set clock [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]
      set branch [branch_of [[$object findITerm $clock] getNet]]
      set master [[$object getMaster] getName]
      puts $out [join [list $index $kind [$object getName] $master $branch $inverted {*}[place_of $object]] \t]
      set net [[$object findITerm Q] getNet]
    }
    if {$steps > 100000} { error "scan trace: chain $index does not end" }
  }
  incr index
}
close $out
puts "scan trace: $index chains written to $::env(TRACE)"

# the netlist of the same database, for the shift simulation
if {[info exists ::env(NETLIST)]} { write_verilog $::env(NETLIST) }
