{
  "top": "moment_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/tile_accumulator.sv",
    "rtl/tile_beat_sums.sv",
    "rtl/tile_increments.sv",
    "rtl/tile_register.sv",
    "rtl/tile_slot_match.sv",
    "rtl/moment_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "grain_analyzer_tb",
    "files": [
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
      "rtl/param_loader.sv",
      "rtl/pixel_input.sv",
      "rtl/reset_sync.sv",
      "rtl/result_buffer.sv",
      "rtl/row_buffer.sv",
      "rtl/stall_ctrl.sv",
      "rtl/window_fifo.sv",
      "rtl/window_queue.sv",
      "rtl/grain_analyzer.sv",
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
      "tests/cases/random"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=stall_sweep"
    ]
  },
  "spec": "doc/tile.rst",
  "model": "model/grain_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/moment_tile/config.mk",
    "sdc": [
      "flow/sdc/moment_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}