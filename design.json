{
  "top": "vireo",
  "files": [
    "rtl/axis_multiplier.v",
    "rtl/cfg_regs.v",
    "rtl/clk_rst.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/field_corr.v",
    "rtl/field_lerp.v",
    "rtl/fine_divider.v",
    "rtl/head_link.v",
    "rtl/intake.v",
    "rtl/intake_cosine.v",
    "rtl/intake_limit.v",
    "rtl/intake_reciprocal_high.v",
    "rtl/intake_reciprocal_low.v",
    "rtl/intake_root.v",
    "rtl/intake_square.v",
    "rtl/mbist.v",
    "rtl/mbist_collar.v",
    "rtl/planner.v",
    "rtl/planner_cell.v",
    "rtl/point_sampler.v",
    "rtl/profile_gen.v",
    "rtl/pulse_sync.v",
    "rtl/radix4_accumulate.v",
    "rtl/radix4_divide.v",
    "rtl/radix4_root.v",
    "rtl/ratio_divider.v",
    "rtl/reset_sync.v",
    "rtl/seg_queue.v",
    "rtl/spi_slave.v",
    "rtl/sram_512x16.v",
    "rtl/sram_512x32.v",
    "rtl/sram_512x64.v",
    "rtl/sync_2ff.v",
    "rtl/vec_fifo.v",
    "rtl/vec_rx.v",
    "rtl/vireo.v",
    "rtl/vireo_core.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "vec_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vireo_tb",
    "files": [
      "tb/vireo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=corners_long_moves",
      "+test=entry",
      "+test=resets",
      "+test=spi",
      "+test=vec_reset",
      "+test=core_flush",
      "+test=mbist",
      "+test=grid",
      "+test=spacing",
      "+test=intake_range",
      "+test=unserved"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vireo_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vireo_flow.sdc"
    ]
  },
  "goal": {
    "figure": "segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
