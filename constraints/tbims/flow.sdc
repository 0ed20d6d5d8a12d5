# clocks, asynchronous to each other
# The specification's period is 8.695 ns (115 MHz). The speed grade gives its own in CORE_PERIOD,
# 7.143 ns (140 MHz) for the layout and for its own sign-off.
set core_period 8.695
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# test_mode low takes the resets through their synchronizers; the bypass is timed in shift and capture
set_case_analysis 0 [get_ports test_mode]

set scan_budget [expr {0.4 * $core_period}]
source constraints/tbims/ports.tcl

# scan_en is left free in the flow, so the shift paths are timed at the core period and get hold repair.
# It settles many shift cycles before a capture edge, so it gets the whole period to spread over the strip.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# crossings
# Each crossing is a two-flop synchronizer on request and acknowledge, with the data held while the
# request is high. The bound is the faster clock's period, so the data settles before its request is used.

# clk to reg_clk: core registers read by the register front end, through its synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# hold is not checked across an asynchronous crossing; the bound above holds the skew

# reg_clk to clk: register requests and write data into the core, through the core's synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# hold is not checked across an asynchronous crossing; the bound above holds the skew

# clk to tck: MBIST status read by the TAP, through its synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# hold is not checked across an asynchronous crossing; the bound above holds the skew

# tck to clk: MBIST start and TAP commands into the core, through the core's synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# hold is not checked across an asynchronous crossing; the bound above holds the skew

# resets
# rst_n, reg_rst_n and trst_n are asserted asynchronously and released through their own synchronizers,
# so the ports have no clock; the bound keeps each assertion at every clear pin within one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n reg_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]
# hold is not checked on the resets, which are asynchronous to every clock and bounded above

# lane resets
# Each lane takes the core reset through a synchronizer of its own, so the reset pin of a lane is an
# asynchronous input; two core periods cover the strip-long reset wire to the far lanes
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -to [get_pins u_lane*/rst_n]
set_false_path -hold -to [get_pins u_lane*/rst_n]
# hold is not checked at the lanes' reset pins, which their own synchronizers release
