{
  "top": "amvr",
  "files": [
    "rtl/amvr_adder.sv",
    "rtl/amvr_clock_gate.sv",
    "rtl/amvr_ctu_buffer.sv",
    "rtl/amvr_decide.sv",
    "rtl/amvr_desc.sv",
    "rtl/amvr_hash.sv",
    "rtl/amvr_interp.sv",
    "rtl/amvr_link_in.sv",
    "rtl/amvr_link_out.sv",
    "rtl/amvr_ref_window.sv",
    "rtl/amvr_region.sv",
    "rtl/amvr_regs.sv",
    "rtl/amvr_reset_sync.sv",
    "rtl/amvr_satd.sv",
    "rtl/amvr_sched.sv",
    "rtl/amvr_slice_acc.sv",
    "rtl/amvr_sram.sv",
    "rtl/amvr_sync.sv",
    "rtl/amvr_xbar.sv",
    "rtl/amvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "amvr_tb",
    "files": [
      "tb/amvr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=sweep_commit",
      "+test=sweep_snapshot",
      "+test=hash",
      "+test=slices",
      "+test=window",
      "+test=regmap +receiver=echo",
      "+test=starve +seed=2 +receiver=toggle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/amvr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/amvr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
