# clocks: clk and reg_clk from one tester edge, tck asynchronous to both
set core_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $core_period [get_ports reg_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan capture
# test_mode high hands every reset to the tester and bypasses the synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop for the capture edge
set_case_analysis 0 [get_ports scan_en]

set scan_budget 20.0
source constraints/tbims/ports.tcl

# resets, driven by the tester
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 20.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 20.0 [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports reg_rst_n]
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 20.0 [get_ports trst_n]
set_input_delay {*}$outside -min 0.0 [get_ports trst_n]

# crossings
# Each crossing is a two-flop synchronizer on request and acknowledge, with the data held while the
# request is high. The bound is the faster clock's period, so the data settles before its request is used.

# clk to tck: MBIST status read by the TAP, through its synchronizer
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# hold is not checked across an asynchronous crossing; the bound above holds the skew

# tck to clk: MBIST start and TAP commands into the core, through the core's synchronizer
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# hold is not checked across an asynchronous crossing; the bound above holds the skew
