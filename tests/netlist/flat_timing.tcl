# setup and hold of the top with its four lanes flattened, one mode at one corner

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tbims

# parasitics of each level; the lane's own SPEF is read once for every instance
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  if {![string match tbims_lane* [get_property [get_cells $lane] ref_name]]} {
    error "flat timing: $lane is no lane instance in $::env(TOP_NETLIST)"
  }
}
proc read_parasitics {lanes} {
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}
read_parasitics $lanes

# The port budgets need the propagated tree before the SDC is read, and the SDC's loads count only once
# the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $lanes

# every driver must carry parasitics from one of the two SPEFs; an output left open, as the spare cells'
# are, drives no net and counts as none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set open_outputs 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated drivers} $name]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $name]} {
    set section partial
  } elseif {$name ne "" && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]] == 0} {
      incr open_outputs
    } else {
      incr $section
    }
  }
}
puts "open outputs: $open_outputs drivers without a net"

# clock arrival at every register and macro clock pin, for the balance of the trees across the hierarchy
# A register on the falling edge takes its clock half a period later, which is taken off. Its clock pin
# sees that edge as a fall, or as a rise behind an inverter, whichever comes later.
set clocks_out [open $::env(REPORT).clocks w]
puts $clocks_out "clock\tgroup\tpin\tlatency_max\tlatency_min\tslew_max"
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    set offset [expr {$edge eq "fall" ? [get_property $clock period] / 2.0 : 0.0}]
    foreach pin [get_pins -of_objects [all_registers -${edge}_clock $clock] -filter "is_clock==1"] {
      set name [get_full_name $pin]
      set group top
      regexp {^(u_lane[0-3])/} $name -> group
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} { set group ${group}_sram }
      if {$edge eq "rise"} {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
      } else {
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $offset}]
        set early [expr {max([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $offset}]
      }
      puts $clocks_out [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" [get_name $clock] $group $name $late $early \
        [get_property $pin slew_max]]
    }
  }
}

# the lanes' clock pins, for the trunk's share of the latency
foreach lane $lanes {
  set pin [get_pins $lane/clk]
  puts $clocks_out [format "%s\t%s_pin\t%s\t%.4f\t%.4f\t%.4f" clk $lane [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
}
close $clocks_out

set report $::env(REPORT)
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $report
puts [string trim $annotation]

puts "flat $::env(MODE) $::env(CORNER): setup wns [format %.3f [sta::worst_slack -max]]\
 tns [format %.3f [sta::total_negative_slack -max]]\
 hold wns [format %.3f [sta::worst_slack -min]] tns [format %.3f [sta::total_negative_slack -min]]\
 unannotated $unannotated partial $partial"
