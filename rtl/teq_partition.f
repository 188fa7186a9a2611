rtl/common/teq_clock_gate.sv
rtl/common/teq_reset_sync.sv
rtl/common/teq_sram_256x16.sv
rtl/common/teq_sram_256x64.sv
rtl/common/teq_sram_512x16.sv
rtl/partition/teq_sample_buffer.sv
rtl/partition/teq_config.sv
rtl/partition/teq_pass_sequencer.sv
rtl/partition/teq_history.sv
rtl/partition/teq_target.sv
rtl/partition/teq_lane.sv
rtl/partition/teq_error_store.sv
rtl/partition/teq_coef_port.sv
rtl/partition/teq_selection.sv
rtl/partition/teq_probe_filter.sv
rtl/partition/teq_probe_output.sv
rtl/partition/teq_partition.sv
