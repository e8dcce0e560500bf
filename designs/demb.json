{
  "top": "demb",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/band_input.sv",
    "rtl/band_table.sv",
    "rtl/band_limiter.sv",
    "rtl/band_cmul.sv",
    "rtl/band_ctrl.sv",
    "rtl/demb_band.sv",
    "rtl/demb_rst.sv",
    "rtl/demb_regport.sv",
    "rtl/demb_regs.sv",
    "rtl/demb_cfg_stage.sv",
    "rtl/demb_merge.sv",
    "rtl/demb_stitch.sv",
    "rtl/demb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "demb_tb",
    "files": [
      "tb/demb_ref_pkg.sv",
      "tb/demb_stim_pkg.sv",
      "tb/demb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=commit",
      "+test=limiter",
      "+test=frames,realign",
      "+test=core_reset,port +cfg_half_ns=5.334 +cfg_phase_ns=0.445",
      "+test=cfg_reset,port +cfg_half_ns=5.334 +cfg_phase_ns=0.443",
      "+test=regs,port",
      "+test=profile",
      "+test=random,port +seed=1 +cfg_half_ns=9.1 +cfg_phase_ns=2.0",
      "+test=random,port +seed=2 +cfg_half_ns=10.668 +cfg_phase_ns=0.443",
      "+test=replay,port +cfg_half_ns=12.5 +cfg_phase_ns=0.445"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demb_model.py",
  "macros": [
    "demb_band",
    "fakeram_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/demb_func.sdc",
      "constraints/demb_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 14
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
