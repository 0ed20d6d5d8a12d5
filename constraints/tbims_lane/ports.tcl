# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at the partition edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# partition budgets
# every port is registered on both sides; the top's registers and its long channel wires take
# outside_share of the period, the lane keeps the rest for one register and its pin buffer
set outside_share 0.6
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# events, sequence broadcast, readout start and clear, south edge
set south_inputs [get_ports {ev_time* ev_valid seq_* ro_start ro_bank clear_start}]
set_input_delay {*}$outside -max [expr {$outside_share * $core_period}] $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs

# configuration and MBIST commands, north edge
set north_inputs [get_ports {cfg_* bist_en bist_men bist_wen bist_ren bist_port bist_addr* bist_wdata bist_check bist_expect bist_clear}]
set_input_delay {*}$outside -max [expr {$outside_share * $core_period}] $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs

# readout, status and MBIST results, north edge
set north_outputs [get_ports {ro_valid ro_bin* ro_data* ro_sat lane_ready stat_* bist_fail*}]
set_output_delay {*}$outside -max [expr {$outside_share * $core_period}] $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# scan segments, north edge; each segment ends in a lockup latch that opens on the falling edge, so the
# top's share of a scan_out path is taken from the half period that is left
set_input_delay {*}$outside -max [expr {$outside_share * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$outside_share * $core_period / 2}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
