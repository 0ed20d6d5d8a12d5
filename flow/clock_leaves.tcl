# The tree builder extends only the taps' nets and the nets behind the clock gates; the trunk above them
# stays as planned.
source [file join [file dirname [info script]] clock_plan.tcl]

set block [ord::get_db_block]
set leaves {}
foreach node [clock_plan] {
  lassign $node name cell x y parent kind region
  if {$kind in {tap macro}} { lappend leaves ${name}_net }
}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend leaves [[[$inst findITerm GCLK] getNet] getName]
  }
}
# the register port's and the TAP's clocks get trees of their own from their pins
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} continue
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend leaves [[$term getNet] getName] }
  }
}
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) $tool_args -clk_nets [list $leaves]]
puts "clock leaves: [llength $leaves] nets"
