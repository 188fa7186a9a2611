# TEQ top, functional mode, ten-candidate derivative
# The 115 MHz constraints with the reset budget of the derivative's partition pins (Port budgets
# document, section "Ten-candidate derivative").

# Core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to the core clock
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Test controls
# Scan is off in this mode: the shift paths, the clock gates' test enable and the synchronizer bypasses stay untimed.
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
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# Samples from the decimator, adjacent on the west
set samples_in [get_ports {smp_valid smp_line* smp_data*}]
set_input_delay {*}$core -max 3.1 $samples_in
set_input_delay {*}$core -min 0.0 $samples_in
set_output_delay {*}$core -max 3.1 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# FFT bins from the demodulator, across the die
set bins_in [get_ports {fft_valid fft_re[*] fft_im[*] fft_bin[*] fft_line[*] fft_first fft_last}]
set_input_delay {*}$core -max 4.3 $bins_in
set_input_delay {*}$core -min 0.0 $bins_in
set_output_delay {*}$core -max 4.3 [get_ports fft_ready]
set_output_delay {*}$core -min 0.0 [get_ports fft_ready]

# Probe streams to the demodulator
set probes_out [get_ports {prb*_valid prb*_data* prb*_line* prb*_cand* prb*_mode* prb*_marker}]
set_output_delay {*}$core -max 3.9 $probes_out
set_output_delay {*}$core -min 0.0 $probes_out
set_input_delay {*}$core -max 3.9 [get_ports prb*_ready]
set_input_delay {*}$core -min 0.0 [get_ports prb*_ready]

# Core reset
# rst_n only reaches the synchronizers' clears, and its budget bounds the wire to them.
set_input_delay {*}$core -max 4.3 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Partition resets
# Each partition's rst_n pin is driven by a reset register of the top, and the partition's views
# would accept it well after the pin's budget (7.2 ns, Port budgets document), since the partition's
# own synchronizer sits behind the pin. The budget therefore bounds the path into each pin here. The
# views' setup arc at the pin (about -0.26 ns) counts into the bound, so it is the budget less 0.3
# ns. In shift mode the pins take the rst_n port through the bypass.
set_max_delay -ignore_clock_latency 6.9 -to [get_pins {u_part0/rst_n u_part1/rst_n u_part2/rst_n u_part3/rst_n}]

# APB, 8 ns of its 20 ns period
set apb_in [get_ports {apb_rst_n apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb -max 8.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -max 8.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Scan data, a quarter of the period of each chain's clock; chain 19 holds the APB registers
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 2.174 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.174 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 5.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 5.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# APB bridge crossing
# The request and acknowledge pass two-flop synchronizers and the data are held while they do,
# so each crossing path is bounded by the faster clock's period and has no hold check.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
