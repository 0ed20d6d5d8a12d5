# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at the block edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# clk
set outside [at_mean_arrival clk]

# events, south edge
set events [get_ports {ev*_time* ev*_valid}]
set_input_delay {*}$outside -max 3.9 $events
set_input_delay {*}$outside -min 0.0 $events

# output stream, north edge; out_ready drives the output register's load enable directly
set_input_delay {*}$outside -max 3.5 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max 3.5 [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_data* out_valid}]

# gate pulse, east edge
set_output_delay {*}$outside -max 3.5 [get_ports gate_out]
set_output_delay {*}$outside -min 0.0 [get_ports gate_out]

# scan chains, west edge; scan_budget is the tester's 20 ns in the test modes
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reg_clk
set outside [at_mean_arrival reg_clk]

# register port, west edge
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 20.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 20.0 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata* reg_ack}]

# tck
set outside [at_mean_arrival tck]

# TAP, west edge
set_input_delay {*}$outside -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 20.0 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]
