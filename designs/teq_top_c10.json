{
  "top": "teq_top",
  "files": [
    "rtl/common/teq_clock_gate.sv",
    "rtl/common/teq_reset_sync.sv",
    "rtl/common/teq_sync2.sv",
    "rtl/common/teq_reg_slice.sv",
    "rtl/common/teq_layout_revision.sv",
    "rtl/common/teq_sram_256x16.sv",
    "rtl/common/teq_sram_256x32.sv",
    "rtl/common/teq_sram_256x64.sv",
    "rtl/common/teq_sram_512x16.sv",
    "rtl/common/teq_sram_512x64.sv",
    "rtl/partition/teq_sample_buffer.sv",
    "rtl/partition/teq_config.sv",
    "rtl/partition/teq_pass_sequencer.sv",
    "rtl/partition/teq_history.sv",
    "rtl/partition/teq_target.sv",
    "rtl/partition/teq_lane.sv",
    "rtl/partition/teq_error_store.sv",
    "rtl/partition/teq_coef_port.sv",
    "rtl/partition/teq_selection.sv",
    "rtl/partition/teq_probe_filter.sv",
    "rtl/partition/teq_probe_output.sv",
    "rtl/partition/teq_partition.sv",
    "rtl/top/teq_score_pkg.sv",
    "rtl/top/teq_sample_fifo.sv",
    "rtl/top/teq_sample_unit.sv",
    "rtl/top/teq_score_order.sv",
    "rtl/top/teq_score_accum.sv",
    "rtl/top/teq_score_welford.sv",
    "rtl/top/teq_score_noise.sv",
    "rtl/top/teq_score_bits.sv",
    "rtl/top/teq_score_sweep.sv",
    "rtl/top/teq_score_issue.sv",
    "rtl/top/teq_score_memory.sv",
    "rtl/top/teq_score_unit.sv",
    "rtl/top/teq_apb_slave.sv",
    "rtl/top/teq_apb_core.sv",
    "rtl/top/teq_regs.sv",
    "rtl/top/teq_cfg_router.sv",
    "rtl/top/teq_core_reset.sv",
    "rtl/top/teq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "apb_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "teq_tb",
    "files": [
      "tb/teq_model_pkg.sv",
      "tb/teq_score_model_pkg.sv",
      "tb/teq_tb.sv"
    ],
    "inc": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=realrate +seed=2",
      "+test=latency +seed=3",
      "+test=sweep +seed=4",
      "+test=precision +seed=5",
      "+test=windows +seed=6",
      "+test=backpressure +seed=7",
      "+test=resets +seed=8",
      "+test=order +seed=9",
      "+test=firmware +seed=10",
      "+test=running +seed=11",
      "+test=stall +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/teq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "teq_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_max_select_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "TEQ_CANDIDATES=10"
  ]
}
