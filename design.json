{
  "top": "fap_top",
  "files": [
    "rtl/fap_axi_slave.sv",
    "rtl/fap_backend.sv",
    "rtl/fap_clock_gate.sv",
    "rtl/fap_column_memories.sv",
    "rtl/fap_cordic.sv",
    "rtl/fap_distributor.sv",
    "rtl/fap_fft_elastic.sv",
    "rtl/fap_fft_elastic_stage.sv",
    "rtl/fap_fft_sdf.sv",
    "rtl/fap_fft_stage.sv",
    "rtl/fap_lane.sv",
    "rtl/fap_lane_fifo.sv",
    "rtl/fap_line_config.sv",
    "rtl/fap_mem_access.sv",
    "rtl/fap_out_fifo.sv",
    "rtl/fap_overlap_store.sv",
    "rtl/fap_peak_search.sv",
    "rtl/fap_phase_lines.sv",
    "rtl/fap_regfile.sv",
    "rtl/fap_reorder.sv",
    "rtl/fap_res_port.sv",
    "rtl/fap_reset_sync.sv",
    "rtl/fap_sideband_read.sv",
    "rtl/fap_spectrum_store.sv",
    "rtl/fap_sram_1p256x16.sv",
    "rtl/fap_sram_1p256x64.sv",
    "rtl/fap_sram_1p64x64.sv",
    "rtl/fap_sram_2p256x32.sv",
    "rtl/fap_top.sv",
    "rtl/fap_tracker.sv",
    "rtl/fap_twiddle.sv",
    "rtl/fap_twiddle_rom16.sv",
    "rtl/fap_twiddle_rom256.sv",
    "rtl/fap_twiddle_rom64.sv",
    "rtl/fap_window_mult.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fap_tb",
    "files": [
      "tb/fap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_random +seed=3",
      "+test=stall_eol",
      "+test=framing",
      "+test=overrate",
      "+test=reset_core +memory_reset",
      "+test=reset_axi",
      "+test=carrier_sweep +seed=2",
      "+test=config_change",
      "+test=axi_collide +seed=5",
      "+test=gap_lines",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fap_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/fap_func.sdc"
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
