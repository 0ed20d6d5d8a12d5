# the core clock's network of a routed level at one corner: trunk, taps, groups and cell counts
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
source [file join [file dirname [info script]] corner_parasitics.tcl]
set spef [file rootname $::env(REPORT)]_report.spef
write_corner_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

set block [ord::get_db_block]
set out [open $::env(REPORT) w]

proc arrival {pin} { get_property [get_pins $pin] arrival_max_rise }
proc kind_of {name} {
  foreach {pattern kind} {clk_trunk_* trunk clk_lane_* trunk clk_tap_* trunk clk_delay* delay u_lane*_clk_delay* trim} {
    if {[string match $pattern $name]} { return $kind }
  }
  return tree
}

# walk from the pin: cells by kind, and every clock pin with its group, the first tap or gate above it
set counts [dict create trunk 0 delay 0 tree 0 trim 0 gate 0]
set levels [dict create]
set sinks {}
set work [list [list [[$block findBTerm clk] getNet] 0 pin]]
while {[llength $work]} {
  set work [lassign $work item]
  lassign $item net depth group
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    if {[string match *lgcp* $master]} {
      dict incr counts gate
      lappend work [list $output [expr {$depth + 1}] $name]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && $output ne ""} {
      set kind [kind_of $name]
      dict incr counts $kind
      dict incr levels $depth
      if {$kind eq "trunk"} {
        puts $out [format "node %-22s %-16s %8.1f %8.1f  in %.3f  out %.3f" $name $master \
          [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] \
          [arrival $name/A] [arrival $name/X]]
      }
      set below [expr {[string match clk_tap_* $name] || [string match clk_lane_* $name] ? $name : $group}]
      lappend work [list $output [expr {$depth + 1}] $below]
    } else {
      lappend sinks [list $group $name/[[$iterm getMTerm] getName] [arrival $name/[[$iterm getMTerm] getName]] $master]
    }
  }
}

set groups [dict create]
foreach sink $sinks {
  lassign $sink group pin value master
  dict lappend groups $group $value
}
dict for {group values} $groups {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "group %-48s %5d pins  min %.3f mean %.3f max %.3f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold }
}
puts $out "levels [dict size $levels] below the pin, cells by level: [lsort -integer -stride 2 $levels]"
puts $out "clock cells: trunk [dict get $counts trunk], delay [dict get $counts delay],\
 tree [dict get $counts tree], trim [dict get $counts trim], gates [dict get $counts gate];\
 buffers and inverters [expr {[dict get $counts trunk] + [dict get $counts delay] + [dict get $counts tree] + [dict get $counts trim]}]"
puts $out "hold buffers: $hold"
close $out
puts "clock report: [exec tail -2 $::env(REPORT)]"
