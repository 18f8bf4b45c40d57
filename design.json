{
  "top": "kuduro_mcd",
  "files": [
    "rtl/line_2048/kuduro_line.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/line_2048/sram_line.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/u_pixin.sv",
    "rtl/window_buffer.sv",
    "rtl/u_window.sv",
    "rtl/hessian_compress.sv",
    "rtl/hessian_filter.sv",
    "rtl/hessian_scale.sv",
    "rtl/u_hessian.sv",
    "rtl/ridge_scale.sv",
    "rtl/u_ridge.sv",
    "rtl/u_nms.sv",
    "rtl/linker_join.sv",
    "rtl/linker_qualify.sv",
    "rtl/linker_readout.sv",
    "rtl/linker_segment.sv",
    "rtl/linker_translate.sv",
    "rtl/linker.sv",
    "rtl/stats.sv",
    "rtl/records.sv",
    "rtl/regs.sv",
    "rtl/kuduro_mcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_kuduro_mcd",
    "files": [
      "tb/tb_kuduro_mcd.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slopes",
      "+test=segtable",
      "+test=arch",
      "+test=backtoback",
      "+test=gaps",
      "+test=resets",
      "+test=regs",
      "+test=regs +reg_phase_ps=1000",
      "+test=tiles",
      "+test=ends",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kuduro_mcd.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kuduro_mcd_func.sdc"
    ]
  },
  "goal": {
    "figure": "stream_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
