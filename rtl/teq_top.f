rtl/common/teq_clock_gate.sv
rtl/common/teq_reset_sync.sv
rtl/common/teq_sync2.sv
rtl/common/teq_reg_slice.sv
rtl/common/teq_layout_revision.sv
rtl/common/teq_sram_256x16.sv
rtl/common/teq_sram_256x32.sv
rtl/common/teq_sram_256x64.sv
rtl/common/teq_sram_512x16.sv
rtl/common/teq_sram_512x64.sv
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
rtl/top/teq_score_pkg.sv
rtl/top/teq_sample_fifo.sv
rtl/top/teq_sample_unit.sv
rtl/top/teq_score_order.sv
rtl/top/teq_score_accum.sv
rtl/top/teq_score_welford.sv
rtl/top/teq_score_noise.sv
rtl/top/teq_score_bits.sv
rtl/top/teq_score_sweep.sv
rtl/top/teq_score_issue.sv
rtl/top/teq_score_memory.sv
rtl/top/teq_score_unit.sv
rtl/top/teq_apb_slave.sv
rtl/top/teq_apb_core.sv
rtl/top/teq_regs.sv
rtl/top/teq_cfg_router.sv
rtl/top/teq_core_reset.sv
rtl/top/teq_top.sv
