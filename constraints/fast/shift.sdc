# Piave-SYNC fast grade, scan shift mode

# Define the core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Define the configuration clock
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Set the mode
# Hold scan shift on. Every flop then takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, so the tester drives every clear.
set_case_analysis 1 [get_ports test_mode]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Time the sample input
set sample_inputs [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay {*}$core_edge -max 3.8 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs

# Time the equalizer stream
set stream_outputs [get_ports {eq_valid eq_i[*] eq_q[*] eq_mid eq_seg_mark eq_field_mark eq_field_odd}]
set_output_delay {*}$core_edge -max 4.7 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# Time lock and status
set status_outputs [get_ports {sts_seg_lock sts_field_lock sts_overrun}]
set_output_delay {*}$core_edge -max 5.0 $status_outputs
set_output_delay {*}$core_edge -min 0.0 $status_outputs

# Time the core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 3.8 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4.7 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# Time the register port
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 18.0 $port_inputs
set_input_delay {*}$cfg_edge -min 0.0 $port_inputs
set_output_delay {*}$cfg_edge -max 18.0 $port_outputs
set_output_delay {*}$cfg_edge -min 0.0 $port_outputs

# Time the configuration scan chain
set_input_delay {*}$cfg_edge -max 3.8 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_edge -max 4.7 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports {scan_out[8]}]

# Bound the clock domain crossings
# The clocks are asynchronous. Every crossing enters a two-stage synchronizer
# or is held by the handshake while its synchronized qualifier settles, so its
# delay is bounded to one core period and its hold check is dropped. From clk
# come the acknowledge, the held read data and the status mirrors.
set_max_delay -ignore_clock_latency 8.3 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# From cfg_clk come the request and the held address, data and write flag.
set_max_delay -ignore_clock_latency 8.3 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Bound the asynchronous resets
# With its synchronizer bypassed, rst_n reaches every clear straight from the
# tester, which holds it steady while it shifts. cfg_rst_n only enters its
# synchronizers, whose first stages need a clocked start point to be timed,
# so it gets input delays on both clocks. Bound both like a crossing.
set_input_delay {*}$core_edge -max 3.8 [get_ports cfg_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_edge -max 3.8 -add_delay [get_ports cfg_rst_n]
set_input_delay {*}$cfg_edge -min 0.0 -add_delay [get_ports cfg_rst_n]
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 8.3 -from $reset_inputs
set_false_path -hold -from $reset_inputs
