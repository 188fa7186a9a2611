# TEQ partition, functional mode, ten-candidate derivative
# The 115 MHz constraints with the port budgets of the derivative (Port budgets document, section
# "Ten-candidate derivative").

# Core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Scan is off in this mode: the shift paths, the clock gates' test enable and the synchronizer bypass stay untimed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples from the sample unit
set samples_in [get_ports {smp_valid smp_line* smp_data*}]
set_input_delay {*}$outside -max 3.1 $samples_in
set_input_delay {*}$outside -min 0.0 $samples_in
set_output_delay {*}$outside -max 3.8 [get_ports smp_ready]
set_output_delay {*}$outside -min 0.0 [get_ports smp_ready]

# Probe stream to the top's link stages
set probe_out [get_ports {prb_valid prb_data* prb_line* prb_cand* prb_mode* prb_marker}]
set_output_delay {*}$outside -max 6.1 $probe_out
set_output_delay {*}$outside -min 0.0 $probe_out
set_input_delay {*}$outside -max 4.3 [get_ports prb_ready]
set_input_delay {*}$outside -min 0.0 [get_ports prb_ready]

# Selection from the score unit
set selection_in [get_ports {sel_valid sel_line* sel_cand* sel_mode*}]
set_input_delay {*}$outside -max 4.3 $selection_in
set_input_delay {*}$outside -min 0.0 $selection_in
set_output_delay {*}$outside -max 4.3 [get_ports sel_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sel_ready]

# Configuration link from the register block
set config_in [get_ports {cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata* cfg_rsp_ready}]
set config_out [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_rdata*}]
set_input_delay {*}$outside -max 4.3 $config_in
set_input_delay {*}$outside -min 0.0 $config_in
set_output_delay {*}$outside -max 6.2 $config_out
set_output_delay {*}$outside -min 0.0 $config_out

# Scan data, straight from and to the top's ports
set_input_delay {*}$outside -max 4.8 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.8 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset
# rst_n only reaches the synchronizer's clears. A clocked budget bounds its wire from the top's
# port, and the synchronizer takes care of the release.
set_input_delay {*}$outside -max 7.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
