{
  "top": "barite_srch",
  "files": [
    "rtl/srch_sync.sv",
    "rtl/srch_reset_sync.sv",
    "rtl/srch_reset_edge.sv",
    "rtl/srch_clock_gate.sv",
    "rtl/srch_clock_mux.sv",
    "rtl/srch_occ.sv",
    "rtl/srch_sram_256x128.sv",
    "rtl/srch_sram_256x64.sv",
    "rtl/srch_cap_front.sv",
    "rtl/srch_cap_fifo.sv",
    "rtl/srch_snap_store.sv",
    "rtl/srch_replay.sv",
    "rtl/srch_corr_lane.sv",
    "rtl/srch_corr.sv",
    "rtl/srch_pcs.sv",
    "rtl/srch_result.sv",
    "rtl/srch_sched.sv",
    "rtl/srch_regs.sv",
    "rtl/barite_srch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cap_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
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
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barite_srch_tb",
    "files": [
      "tb/barite_srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/srch"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers +seed=3",
      "+test=reset_core",
      "+test=reset_cap",
      "+test=reset_cfg",
      "+test=reset_all +seed=5",
      "+test=reset_sweep +seed=7",
      "+test=refused",
      "+test=crossing +seed=13",
      "+test=limits",
      "+test=reset_refs",
      "+test=scan_modes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/barite_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_interval_cycles",
    "claimed": 8192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
