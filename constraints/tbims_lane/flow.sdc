# core clock
# The specification's period is 8.695 ns (115 MHz). The speed grade gives its own in CORE_PERIOD,
# 7.143 ns (140 MHz) for the layout and for its own sign-off.
set core_period 8.695
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test controls
# test_mode low takes the resets through their synchronizers; the bypass is timed in shift and capture
set_case_analysis 0 [get_ports test_mode]

source constraints/tbims_lane/ports.tcl

# scan_en is left free in the flow, so the shift paths are timed at the core period and get hold repair.
# It settles many shift cycles before a capture edge, so it gets the whole period to spread over the strip.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# reset
# rst_n is asserted asynchronously and released through the lane's two-stage synchronizer, so it has no
# clock of its own; the bound keeps its assertion at every clear pin within one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# hold is not checked on rst_n because it is asynchronous to clk and bounded above
set_false_path -hold -from [get_ports rst_n]
