{
  "top": "demb_band",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/band_input.sv",
    "rtl/band_table.sv",
    "rtl/band_limiter.sv",
    "rtl/band_cmul.sv",
    "rtl/band_ctrl.sv",
    "rtl/demb_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "demb_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/sram_32x46.sv",
      "rtl/demb_rst.sv",
      "rtl/demb_regport.sv",
      "rtl/demb_regs.sv",
      "rtl/demb_cfg_stage.sv",
      "rtl/demb_merge.sv",
      "rtl/demb_stitch.sv",
      "rtl/demb.sv",
      "tb/demb_ref_pkg.sv",
      "tb/demb_stim_pkg.sv",
      "tb/demb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_band0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=commit",
      "+test=limiter",
      "+test=frames",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=regs",
      "+test=profile",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=replay"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/band_func.sdc",
      "constraints/band_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
