{
  "top": "grain_analyzer",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/axil_slave.sv",
    "rtl/cfg_block.sv",
    "rtl/cfg_regs.sv",
    "rtl/dot_lut.sv",
    "rtl/ellipse_centroid.sv",
    "rtl/ellipse_cordic.sv",
    "rtl/ellipse_moments.sv",
    "rtl/ellipse_normalize.sv",
    "rtl/ellipse_ratio.sv",
    "rtl/ellipse_register.sv",
    "rtl/ellipse_unit.sv",
    "rtl/feeder.sv",
    "rtl/level_sync.sv",
    "rtl/link_reset.sv",
    "rtl/moment_tile.sv",
    "rtl/param_loader.sv",
    "rtl/pixel_input.sv",
    "rtl/reset_sync.sv",
    "rtl/result_buffer.sv",
    "rtl/row_buffer.sv",
    "rtl/stall_ctrl.sv",
    "rtl/tile_accumulator.sv",
    "rtl/tile_beat_sums.sv",
    "rtl/tile_increments.sv",
    "rtl/tile_register.sv",
    "rtl/tile_slot_match.sv",
    "rtl/window_fifo.sv",
    "rtl/window_queue.sv",
    "rtl/grain_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grain_analyzer_tb",
    "files": [
      "tb/grain_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/backpressure",
      "tests/cases/adjacent_windows",
      "tests/cases/frames_rows",
      "tests/cases/stall_sweep",
      "tests/cases/early_tuser",
      "tests/cases/lut_rules",
      "tests/cases/lut_update",
      "tests/cases/resets",
      "tests/cases/backlog_cuts",
      "tests/cases/random",
      "tests/cases/first_frames"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=adjacent_windows",
      "+test=frames_rows",
      "+test=stall_sweep",
      "+test=early_tuser",
      "+test=lut_rules",
      "+test=lut_update",
      "+test=resets",
      "+test=reset_lengths",
      "+test=random +seed=2",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grain_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "moment_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grain_analyzer/config.mk",
    "sdc": [
      "flow/sdc/grain_analyzer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}