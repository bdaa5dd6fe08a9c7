{
  "top": "bmrx",
  "files": [
    "rtl/bmrx.sv",
    "rtl/bmrx_apb.sv",
    "rtl/bmrx_apply.sv",
    "rtl/bmrx_apply_unit.sv",
    "rtl/bmrx_back.sv",
    "rtl/bmrx_cache.sv",
    "rtl/bmrx_clock_gate.sv",
    "rtl/bmrx_clock_mux.sv",
    "rtl/bmrx_code_queue.sv",
    "rtl/bmrx_desc_fifo.sv",
    "rtl/bmrx_det_energy.sv",
    "rtl/bmrx_det_onset.sv",
    "rtl/bmrx_detector.sv",
    "rtl/bmrx_front.sv",
    "rtl/bmrx_gain_loop.sv",
    "rtl/bmrx_input_stage.sv",
    "rtl/bmrx_marker_queue.sv",
    "rtl/bmrx_output.sv",
    "rtl/bmrx_power.sv",
    "rtl/bmrx_regfile_128x64.sv",
    "rtl/bmrx_regs.sv",
    "rtl/bmrx_replay.sv",
    "rtl/bmrx_reset_sync.sv",
    "rtl/bmrx_sched.sv",
    "rtl/bmrx_sram_256x64.sv",
    "rtl/bmrx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_sched",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sched_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmrx_tb",
    "files": [
      "tb/bmrx_tb_ref.sv",
      "tb/bmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +groups=2 +group=0",
      "+test=cases +groups=2 +group=1",
      "+test=regs",
      "+test=resets_core +seed=1",
      "+test=resets_core +seed=4",
      "+test=resets_side +seed=2",
      "+test=resets_side +seed=5",
      "+test=cache_race +seed=3",
      "+test=detector"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bmrx_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bmrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
