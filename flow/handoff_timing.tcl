# one level in one mode at one corner, timed from the hand-off files alone

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# The hand-off SDC names its reference registers, so it needs no clock tree before it. The parasitics are
# read after it, so that its port loads count.
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set ::report_out [open $::env(REPORT).part w]
proc row {args} { puts $::report_out [join $args \t] }
proc ns {value} { format %.4f $value }

# worst setup and hold, each with the clock that captures
set summary {}
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} { error "handoff timing: no $check path" }
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
  set slack [get_property $path slack]
  row slack $check $clock [ns $slack] [get_full_name [get_property $path endpoint]]
  lappend summary $check [ns $slack]
}

# An input that drives nothing in the netlist is listed as an endpoint. Its antenna diode is the only load
# in the layout, and the netlist leaves the diodes out, so it is reported apart.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set listed 0
set names {}
if {[regexp {There are (\d+) unconstrained endpoints} $text -> listed]} {
  set names [regexp -all -inline -line {^  \S+$} $text]
  if {[llength $names] != $listed} {
    error "handoff timing: $listed unconstrained endpoints, [llength $names] named"
  }
}
set unconstrained 0
foreach name $names {
  set name [string trim $name]
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    row unloaded $name
  } else {
    row unconstrained $name
    incr unconstrained
  }
}
lappend summary unconstrained $unconstrained

# a driver whose net has loads must carry parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { error "handoff timing: no annotation report" }
foreach name [regexp -all -inline -line {^ \S+$} $text] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    row unannotated $name
  }
}

# clock arrival at the register and macro clock pins, midway between early and late
# A register on the falling edge takes its clock half a period later, which is taken off. Its clock pin
# sees that edge as a fall, or as a rise behind an inverter, whichever comes later. Clock gates are no sinks
# of the tree, and a hardened block's clock pin leads on to a tree of its own.
proc environment_list {variable} { expr {[info exists ::env($variable)] ? $::env($variable) : {}} }
set memories [environment_list MACROS]
set blocks [environment_list BLOCKS]
proc midway {pin edge offset} {
  if {$edge eq "rise"} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
  } else {
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $offset}]
    set early [expr {max([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $offset}]
  }
  expr {($late + $early) / 2.0}
}
proc spread {clock group times} {
  if {![llength $times]} return
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  row arrival $clock $group [llength $times] [ns [tcl::mathfunc::min {*}$times]] [ns $mean] \
    [ns [tcl::mathfunc::max {*}$times]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  # The arrival at the first cells behind the clock port is mostly the SDC's driving cell, which the
  # timing views are written without.
  set entry {}
  foreach source [get_property $clock sources] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
      lappend entry [midway $pin rise 0.0]
    }
  }
  row clock $name [ns $period] [ns [expr {[llength $entry] ? [tcl::mathfunc::min {*}$entry] : 0.0}]]
  set times {registers {} macros {} blocks {}}
  foreach edge {rise fall} {
    set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master in $memories || $master in $blocks} continue
      if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
      dict lappend times registers [midway $pin $edge $offset]
    }
  }
  foreach {group masters} [list macros $memories blocks $blocks] {
    foreach master $masters {
      foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"] {
          if {$name ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} continue
          dict lappend times $group [midway $pin rise 0.0]
        }
      }
    }
  }
  dict for {group values} $times { spread $name $group $values }
}

# the registers that the port budgets count from, as the SDC names them
set sdc [open $::env(SDC)]
set text [read $sdc]
close $sdc
set referenced {}
set pattern {_delay [-0-9.]+ -clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {-> clock pin} [regexp -all -inline $pattern $text] {
  if {[dict exists $referenced $clock]} continue
  dict set referenced $clock $pin
  row reference $clock $pin [ns [midway [get_pins $pin] rise 0.0]]
}

# worst slack at each port, for the check of the timing view's port arcs
if {[info exists ::env(PORT_SLACKS)] && $::env(PORT_SLACKS) eq "1"} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[llength [get_property $port clocks]] && $direction eq "input"} continue
    set slacks {}
    foreach side {max min} {
      set paths [if {$direction eq "input"} {
        find_timing_paths -path_delay $side -from $port -group_path_count 1 -sort_by_slack
      } else {
        find_timing_paths -path_delay $side -to $port -group_path_count 1 -sort_by_slack
      }]
      lappend slacks [expr {[llength $paths] ? [ns [get_property [lindex $paths 0] slack]] : "-"}]
    }
    row port $name {*}$slacks
  }
}

row end
close $::report_out
file rename -force $::env(REPORT).part $::env(REPORT)
puts "handoff $::env(DESIGN) $::env(MODE) $::env(CORNER): [join $summary { }]"
