# tester clock on clk
set core_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan capture
# test_mode high hands the resets to the tester and bypasses the synchronizer
set_case_analysis 1 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop for the capture edge
set_case_analysis 0 [get_ports scan_en]

source constraints/tbims_lane/ports.tcl

# reset, driven by the tester
set_input_delay {*}$outside -max [expr {$outside_share * $core_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
