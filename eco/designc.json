{
  "top": "vdu",
  "files": [
    "build/vduc/eco/rtl/vdu_cfg_port.sv",
    "build/vduc/eco/rtl/vdu_channel_store.sv",
    "build/vduc/eco/rtl/vdu_clock_gate.sv",
    "build/vduc/eco/rtl/vdu_cmul.sv",
    "build/vduc/eco/rtl/vdu_egress.sv",
    "build/vduc/eco/rtl/vdu_fft32.sv",
    "build/vduc/eco/rtl/vdu_fft_butterfly.sv",
    "build/vduc/eco/rtl/vdu_fft_stage1.sv",
    "build/vduc/eco/rtl/vdu_fft_stage2.sv",
    "build/vduc/eco/rtl/vdu_fft_stage3.sv",
    "build/vduc/eco/rtl/vdu_fft_twiddle16.sv",
    "build/vduc/eco/rtl/vdu_fold_selector.sv",
    "build/vduc/eco/rtl/vdu_header_queue.sv",
    "build/vduc/eco/rtl/vdu_ingress.sv",
    "build/vduc/eco/rtl/vdu_lane.sv",
    "build/vduc/eco/rtl/vdu_peak_tracker.sv",
    "build/vduc/eco/rtl/vdu_read_sequencer.sv",
    "build/vduc/eco/rtl/vdu_regs.sv",
    "build/vduc/eco/rtl/vdu_reset_sync.sv",
    "build/vduc/eco/rtl/vdu_rotator.sv",
    "build/vduc/eco/rtl/vdu_sine_rom.sv",
    "build/vduc/eco/rtl/vdu_sram_256x32.sv",
    "build/vduc/eco/rtl/vdu_sync.sv",
    "build/vduc/eco/rtl/vdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "constraints/vdu_func.sdc"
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
    "VDU_HQ_MACRO"
  ]
}
