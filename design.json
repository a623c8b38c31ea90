{
  "top": "vdet",
  "files": [
    "rtl/lib/vd_sync.sv",
    "rtl/kit/ihp/vd_clock_gate.sv",
    "rtl/kit/ihp/vd_sram_1p_512x16.sv",
    "rtl/kit/ihp/vd_sram_1p_512x64.sv",
    "rtl/kit/ihp/vd_sram_2p_512x32.sv",
    "rtl/vdet_engine/cascade.sv",
    "rtl/vdet_engine/cascade_norm.sv",
    "rtl/vdet_engine/engine_ctl.sv",
    "rtl/vdet_engine/record.sv",
    "rtl/vdet_engine/resampler.sv",
    "rtl/vdet_engine/sweep_lane.sv",
    "rtl/vdet_engine/sym_sweep.sv",
    "rtl/vdet_engine/vdet_engine.sv",
    "rtl/vdet/axi_regs.sv",
    "rtl/vdet/cascade_load.sv",
    "rtl/vdet/clk_rst.sv",
    "rtl/vdet/dispatcher.sv",
    "rtl/vdet/edge_proj.sv",
    "rtl/vdet/event_counter.sv",
    "rtl/vdet/frame_ctl.sv",
    "rtl/vdet/line_slot.sv",
    "rtl/vdet/line_store.sv",
    "rtl/vdet/lost_flag.sv",
    "rtl/vdet/pix_cdc.sv",
    "rtl/vdet/result_merge.sv",
    "rtl/vdet/shadow_search.sv",
    "rtl/vdet/vdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.417,
      "target_ns": 8.417
    },
    {
      "port": "axi_clk",
      "period_ns": 16.834,
      "target_ns": 16.834
    },
    {
      "port": "pix_clk",
      "period_ns": 33.67,
      "target_ns": 33.67
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdet_tb",
    "files": [
      "tb/vdet_axi_master.sv",
      "tb/vdet_pixel_source.sv",
      "tb/vdet_record_check.sv",
      "tb/vdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=workload",
      "+test=resets +seed=6",
      "+test=reset_min +seed=7",
      "+test=contention +seed=5",
      "+test=cascade_write +seed=4",
      "+test=edges",
      "+test=axi",
      "+test=backpressure +seed=1",
      "+test=axi_reset_toggle",
      "+test=enable +seed=2",
      "+test=proj_init"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vdet_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "vdet_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vdet/settings.tcl",
    "sdc": [
      "constraints/vdet.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_box_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
