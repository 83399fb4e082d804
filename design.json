{
  "top": "mau_cluster",
  "files": [
    "rtl/mau_clock_gate.sv",
    "rtl/mau_sync.sv",
    "rtl/mau_reset_sync.sv",
    "rtl/mau_sram.sv",
    "rtl/mau_crc32.sv",
    "rtl/mau_ingress.sv",
    "rtl/mau_block.sv",
    "rtl/mau_hit_select.sv",
    "rtl/mau_salu.sv",
    "rtl/mau_merge.sv",
    "rtl/mau_egress.sv",
    "rtl/mau_regs.sv",
    "rtl/mau_cfg_port.sv",
    "rtl/mau_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mau_cluster_tb",
    "files": [
      "tb/mau_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stateful",
      "+test=stateful_regs",
      "+test=tables",
      "+test=config",
      "+test=lanes",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=models",
      "+test=hazards",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mau_ref.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mau_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
