{
  "top": "vdet",
  "files": [
    "build/vdet_eco1/src/rtl/lib/vd_sync.sv",
    "build/vdet_eco1/src/rtl/kit/ihp/vd_clock_gate.sv",
    "build/vdet_eco1/src/rtl/kit/ihp/vd_sram_1p_512x16.sv",
    "build/vdet_eco1/src/rtl/kit/ihp/vd_sram_1p_512x64.sv",
    "build/vdet_eco1/src/rtl/kit/ihp/vd_sram_2p_512x32.sv",
    "build/vdet_eco1/src/rtl/vdet_engine/cascade.sv",
    "build/vdet_eco1/src/rtl/vdet_engine/cascade_norm.sv",
    "build/vdet_eco1/src/rtl/vdet_engine/engine_ctl.sv",
    "build/vdet_eco1/src/rtl/vdet_engine/record.sv",
    "build/vdet_eco1/src/rtl/vdet_engine/resampler.sv",
    "build/vdet_eco1/src/rtl/vdet_engine/sweep_lane.sv",
    "build/vdet_eco1/src/rtl/vdet_engine/sym_sweep.sv",
    "build/vdet_eco1/src/rtl/vdet_engine/vdet_engine.sv",
    "build/vdet_eco1/src/rtl/vdet/axi_regs.sv",
    "build/vdet_eco1/src/rtl/vdet/cascade_load.sv",
    "build/vdet_eco1/src/rtl/vdet/clk_rst.sv",
    "build/vdet_eco1/src/rtl/vdet/dispatcher.sv",
    "build/vdet_eco1/src/rtl/vdet/edge_proj.sv",
    "build/vdet_eco1/src/rtl/vdet/event_counter.sv",
    "build/vdet_eco1/src/rtl/vdet/frame_ctl.sv",
    "build/vdet_eco1/src/rtl/vdet/line_slot.sv",
    "build/vdet_eco1/src/rtl/vdet/line_store.sv",
    "build/vdet_eco1/src/rtl/vdet/lost_flag.sv",
    "build/vdet_eco1/src/rtl/vdet/pix_cdc.sv",
    "build/vdet_eco1/src/rtl/vdet/result_merge.sv",
    "build/vdet_eco1/src/rtl/vdet/shadow_search.sv",
    "build/vdet_eco1/src/rtl/vdet/vdet.sv"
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
      "build/vdet_eco1/src/tb/vdet_axi_master.sv",
      "build/vdet_eco1/src/tb/vdet_pixel_source.sv",
      "build/vdet_eco1/src/tb/vdet_record_check.sv",
      "build/vdet_eco1/src/tb/vdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vdet_eco1/src/tests/cases"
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
  "model": "build/vdet_eco1/src/model/vdet_model.py",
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
