{
  "top": "sagebrush_red",
  "files": [
    "rtl/red_pkg.sv",
    "rtl/red_sync.sv",
    "rtl/red_reset_sync.sv",
    "rtl/red_clock_gate.sv",
    "rtl/red_sram_256x64.sv",
    "rtl/red_sram_256x32.sv",
    "rtl/red_sram_256x16.sv",
    "rtl/red_sample_fifo.sv",
    "rtl/red_sample_store.sv",
    "rtl/red_tap_port.sv",
    "rtl/red_sts_port.sv",
    "rtl/red_result_port.sv",
    "rtl/red_sequencer.sv",
    "rtl/red_polarity_window.sv",
    "rtl/red_replica_lane.sv",
    "rtl/red_residual_file.sv",
    "rtl/red_prefix_adder.sv",
    "rtl/red_recorr_lane_mux.sv",
    "rtl/red_recorr_lane_adder.sv",
    "rtl/red_recorr_lane.sv",
    "rtl/red_energy_compare.sv",
    "rtl/red_energy.sv",
    "rtl/sagebrush_red.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_fe",
      "period_ns": 8.012,
      "target_ns": 8.012
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sagebrush_red_tb",
    "files": [
      "tb/sagebrush_red_tb_pkg.sv",
      "tb/tb_stream_driver.sv",
      "tb/tb_result_monitor.sv",
      "tb/sagebrush_red_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=replay +case=attack +seed=2 +stall_result=10",
      "+test=replay +case=edges +sts_stall +sts_unchecked",
      "+test=replay +case=arith",
      "+test=replay +case=threshold +seed=3 +stall_sample=30 +stall_tap=30 +stall_sts=30 +stall_result=30 +hold_window=1 +hold_cycles=50000",
      "+test=replay +case=workload +windows=3 +stall_sample=96",
      "+test=replay +case=packet",
      "+test=replay +case=frame +lead=0-2-4-7-8-10-9-6-0",
      "+test=faults +case=attack +seed=5",
      "+test=resets +reset=core +case=edges +seed=11 +stored +cut",
      "+test=resets +reset=fe +case=edges +seed=12 +stored",
      "+test=resets +reset=both +case=edges +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/red_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sagebrush_red_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
