{
  "top": "apus_edm",
  "files": [
    "rtl/common/apus_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/march_c.sv",
    "rtl/probe/cmd_queue.sv",
    "rtl/probe/probe_cfg.sv",
    "rtl/probe/normalize.sv",
    "rtl/probe/hash.sv",
    "rtl/probe/issue.sv",
    "rtl/probe/compare.sv",
    "rtl/probe/displace.sv",
    "rtl/probe/result_out.sv",
    "rtl/probe/mbist_probe.sv",
    "rtl/probe/apus_probe.sv",
    "rtl/top/ex_ingress.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/reorder.sv",
    "rtl/top/cooc.sv",
    "rtl/top/pe_egress.sv",
    "rtl/top/regport_rp.sv",
    "rtl/top/regport.sv",
    "rtl/top/mem_clear.sv",
    "rtl/top/mbist_top.sv",
    "rtl/top/apus_edm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8547,
      "target_ns": 0.8547
    },
    {
      "port": "clk_rp",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "apus_edm_tb",
    "files": [
      "model/apus_model_pkg.sv",
      "tb/apus_edm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +ram_fault",
      "+test=handshake",
      "+test=table",
      "+test=config",
      "+test=cooc",
      "+test=handshake+fallback +seed=2",
      "+test=resets +seed=2",
      "+test=config+order +seed=3",
      "+test=table+refusal +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/apus_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "apus_probe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/apus_edm_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
