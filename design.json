{
  "top": "dsd_slice",
  "files": [
    "rtl/dsd_pkg.sv",
    "rtl/dsd_acs.sv",
    "rtl/dsd_boundary_store.sv",
    "rtl/dsd_clock_gate.sv",
    "rtl/dsd_engine.sv",
    "rtl/dsd_extrinsic_store.sv",
    "rtl/dsd_llr_lane.sv",
    "rtl/dsd_metric_loader.sv",
    "rtl/dsd_output.sv",
    "rtl/dsd_prior.sv",
    "rtl/dsd_reg_port.sv",
    "rtl/dsd_regs.sv",
    "rtl/dsd_sequencer.sv",
    "rtl/dsd_slice.sv",
    "rtl/dsd_sram_256x128.sv",
    "rtl/dsd_sram_256x64.sv",
    "rtl/dsd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dsd_slice_tb",
    "files": [
      "tb/dsd_slice_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=halfload",
      "+test=latency",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=pass_gaps",
      "+test=ldpc_hold",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
