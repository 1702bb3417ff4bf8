{
  "top": "awg_top",
  "files": [
    "rtl/awg_tables_pkg.sv",
    "rtl/awg_sync.sv",
    "rtl/awg_reset_sync.sv",
    "rtl/awg_clock_gate.sv",
    "rtl/awg_clock_bypass.sv",
    "rtl/awg_core_clock_mux.sv",
    "rtl/awg_sram_256x64.sv",
    "rtl/awg_sram_256x32.sv",
    "rtl/awg_stream_rx.sv",
    "rtl/awg_fill.sv",
    "rtl/awg_playback_mem.sv",
    "rtl/awg_sequencer.sv",
    "rtl/awg_interp.sv",
    "rtl/awg_prefix_adder.sv",
    "rtl/awg_carry_save.sv",
    "rtl/awg_accum.sv",
    "rtl/awg_sine_lane.sv",
    "rtl/awg_equalizer.sv",
    "rtl/awg_regs.sv",
    "rtl/awg_core_cfg.sv",
    "rtl/awg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_b",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    },
    {
      "port": "s_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "awg_tb",
    "files": [
      "tb/awg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=f2_stream",
      "+test=pm",
      "+test=sync_apply",
      "+test=restart",
      "+test=segments",
      "+test=mode_apply",
      "+test=core_reset",
      "+test=stream_reset",
      "+test=ahb_reset",
      "+test=dead_clock",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/awg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/f1.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
