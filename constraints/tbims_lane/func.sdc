# core clock
# The specification's period is 8.695 ns (115 MHz). The speed grade gives its own in CORE_PERIOD,
# 7.143 ns (140 MHz) for the layout and for its own sign-off.
set core_period 8.695
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional mode
# test_mode low takes the resets through the lane's synchronizer
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop and leaves the clock gate to its enable
set_case_analysis 0 [get_ports scan_en]

source constraints/tbims_lane/ports.tcl

# reset
# rst_n is asserted asynchronously and released through the lane's two-stage synchronizer, so it has no
# clock of its own; the bound keeps its assertion at every clear pin within one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# hold is not checked on rst_n because it is asynchronous to clk and bounded above
set_false_path -hold -from [get_ports rst_n]
