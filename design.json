{
  "top": "narok_tad",
  "files": [
    "rtl/tad_pkg.sv",
    "rtl/narok_tad.sv",
    "rtl/tad_apb_slave.sv",
    "rtl/tad_bit_sync.sv",
    "rtl/tad_clear_queue.sv",
    "rtl/tad_clock_gate.sv",
    "rtl/tad_core_regs.sv",
    "rtl/tad_count_mem.sv",
    "rtl/tad_count_update.sv",
    "rtl/tad_entropy_check.sv",
    "rtl/tad_hash.sv",
    "rtl/tad_inc_table.sv",
    "rtl/tad_increment.sv",
    "rtl/tad_ingress.sv",
    "rtl/tad_lane.sv",
    "rtl/tad_log2.sv",
    "rtl/tad_log2_table.sv",
    "rtl/tad_reset_sync.sv",
    "rtl/tad_state_mem.sv",
    "rtl/tad_state_update.sv",
    "rtl/tad_verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tad_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/tad_tb_pkg.sv",
      "tb/tad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=closes",
      "+test=config",
      "+test=apb",
      "+test=resets",
      "+test=vectors",
      "+test=power_up +verilator+rand+reset+2",
      "+test=power_up +seed=2 +verilator+rand+reset+2",
      "+test=bridge_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tad_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/narok_tad.sdc"
    ]
  },
  "goal": {
    "figure": "descriptor_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
