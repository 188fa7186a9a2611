# TEQ top, scan shift

# Both clocks at the tester's rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Test controls
# Both are held high while the chains shift: flops take scan data, clock gates are open and the synchronizers are bypassed.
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
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# Tester timing, a quarter of the period at every port, on the clock of the logic behind it
set apb_ports [get_ports {apb_rst_n apb_addr* apb_sel apb_enable apb_write apb_wdata* scan_in[19]}]
set core_in [get_ports {rst_n smp_valid smp_line* smp_data* fft_valid fft_re[*] fft_im[*] fft_bin[*] fft_line[*] fft_first fft_last prb*_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_input_delay {*}$apb -max 10.0 $apb_ports
set_input_delay {*}$apb -min 0.0 $apb_ports
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr scan_out[19]}]
set core_out [get_ports {smp_ready fft_ready prb*_valid prb*_data* prb*_line* prb*_cand* prb*_mode* prb*_marker scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# APB bridge crossing
# The bound is the 115 MHz grade's functional one, and it binds nothing in shift, at either grade.
# With scan_en high every flop takes its scan input, so the crossing paths, which end at
# functional data pins but for rst_n's below, carry no data here, and no chain mixes the two
# clocks. It stays, without hold as in functional mode, because every crossing keeps a bound, and
# each grade's functional constraints hold the same paths to that grade's period.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# rst_n into the APB half
# The bridge's copy of rst_n passes its synchronizer's bypass in this mode, so the tester's rst_n
# reaches the APB half's clears and its completion logic directly. It is a level set a quarter
# period after the tester's clock edge, like every input, and both clocks take the same 40 ns
# period from the tester, so the APB registers see it a period after that edge. The crossing
# bound above is the functional synchronizers' and does not apply to it.
set_max_delay 30.0 -from [get_ports rst_n] -to [get_clocks apb_clk]
