{
  "top": "emt_solver",
  "files": [
    "rtl/branch_lane.v",
    "rtl/branch_unit.v",
    "rtl/clock_gate.v",
    "rtl/emt_solver.v",
    "rtl/fp_add.v",
    "rtl/fp_csa.v",
    "rtl/fp_fma.v",
    "rtl/fp_lzc.v",
    "rtl/fp_mul_tree.v",
    "rtl/inject_unit.v",
    "rtl/line_unit.v",
    "rtl/recip_seed.v",
    "rtl/refac_chain.v",
    "rtl/refac_colq.v",
    "rtl/refac_copy.v",
    "rtl/refac_fetch.v",
    "rtl/refactor_seq.v",
    "rtl/reg_port.v",
    "rtl/regfile_128x64.v",
    "rtl/reset_sync.v",
    "rtl/sram_2048x39.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/step_seq.v",
    "rtl/subst_engine.v",
    "rtl/subst_row_table.v",
    "rtl/subst_vout_queue.v",
    "rtl/sync_bit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "emt_solver_tb",
    "files": [
      "tb/emt_solver_tb.sv",
      "tb/tb_driver.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=stated",
      "+test=resets +case=small",
      "+test=access +case=small +seed=2",
      "+test=stall +case=small +seed=7",
      "+case=corners +seed=3",
      "+case=scatter +seed=4",
      "+case=lines +seed=11",
      "+test=latelines +case=lines +seed=5",
      "+case=fulllist",
      "+case=pairs",
      "+test=ratio +case=hostnode +period_ns=1.112 +cfg_period_ns=1.946",
      "+case=infinity"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/step.c",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Study on high performance architecture for multimedia processing LSIs"
    ]
  }
}
