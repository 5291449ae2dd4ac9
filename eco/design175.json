{
  "top": "vdu",
  "files": [
    "build/vdu175/eco/rtl/vdu_cfg_port.sv",
    "build/vdu175/eco/rtl/vdu_channel_store.sv",
    "build/vdu175/eco/rtl/vdu_clock_gate.sv",
    "build/vdu175/eco/rtl/vdu_cmul.sv",
    "build/vdu175/eco/rtl/vdu_egress.sv",
    "build/vdu175/eco/rtl/vdu_fft32.sv",
    "build/vdu175/eco/rtl/vdu_fft_butterfly.sv",
    "build/vdu175/eco/rtl/vdu_fft_stage1.sv",
    "build/vdu175/eco/rtl/vdu_fft_stage2.sv",
    "build/vdu175/eco/rtl/vdu_fft_stage3.sv",
    "build/vdu175/eco/rtl/vdu_fft_twiddle16.sv",
    "build/vdu175/eco/rtl/vdu_fold_selector.sv",
    "build/vdu175/eco/rtl/vdu_header_queue.sv",
    "build/vdu175/eco/rtl/vdu_ingress.sv",
    "build/vdu175/eco/rtl/vdu_lane.sv",
    "build/vdu175/eco/rtl/vdu_peak_tracker.sv",
    "build/vdu175/eco/rtl/vdu_read_sequencer.sv",
    "build/vdu175/eco/rtl/vdu_regs.sv",
    "build/vdu175/eco/rtl/vdu_reset_sync.sv",
    "build/vdu175/eco/rtl/vdu_rotator.sv",
    "build/vdu175/eco/rtl/vdu_sine_rom.sv",
    "build/vdu175/eco/rtl/vdu_sram_256x32.sv",
    "build/vdu175/eco/rtl/vdu_sync.sv",
    "build/vdu175/eco/rtl/vdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdu_tb",
    "files": [
      "tb/vdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=3",
      "+test=framing +seed=4",
      "+test=reset_main +seed=5",
      "+test=regs +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=reset_both +seed=8",
      "+test=gaps +seed=9",
      "+test=cases +seed=10",
      "+test=handshake_reset +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vdu175_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_detection",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "VDU_175"
  ]
}
