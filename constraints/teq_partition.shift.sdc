# TEQ partition, scan shift

# Core clock at the tester's rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Both are held high while the chains shift: flops take scan data, clock gates are open and the synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Tester timing, a quarter of the period at the ports that the top's link registers face
set clocked_in [get_ports {smp_valid smp_line* smp_data* prb_ready sel_valid sel_line* sel_cand* sel_mode* cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata* cfg_rsp_ready}]
set_input_delay {*}$outside -max 10.0 $clocked_in
set_input_delay {*}$outside -min 0.0 $clocked_in
set clocked_out [get_ports {smp_ready prb_valid prb_data* prb_line* prb_cand* prb_mode* prb_marker sel_ready cfg_req_ready cfg_rsp_valid cfg_rsp_rdata*}]
set_output_delay {*}$outside -max 10.0 $clocked_out
set_output_delay {*}$outside -min 0.0 $clocked_out

# Scan data
# The chains run straight to the top's scan ports, which take a quarter of the period outside
# the top, so the wire across the top comes on top of it (Port budgets document).
set_input_delay {*}$outside -max 14.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 14.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset
# With the synchronizer bypassed rst_n reaches every register's clear. The tester holds it
# released while the chains shift, and like the scan data it comes from the top's own port.
set_input_delay {*}$outside -max 14.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
