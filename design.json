{
  "top": "afc_engine",
  "files": [
    "rtl/afc_pkg.sv",
    "rtl/afc_sync.sv",
    "rtl/afc_icg.sv",
    "rtl/afc_ram.sv",
    "rtl/afc_tbl.sv",
    "rtl/afc_front.sv",
    "rtl/afc_ing_adm.sv",
    "rtl/afc_egr_adm.sv",
    "rtl/afc_cp.sv",
    "rtl/afc_pool.sv",
    "rtl/afc_prof.sv",
    "rtl/afc_stats.sv",
    "rtl/afc_csr.sv",
    "rtl/afc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "clk_csr",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "afc_tb",
    "files": [
      "model/fakeregfile_128x64.sv",
      "model/afc_model.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazards +seed=2",
      "+test=thresholds +seed=3",
      "+test=pools +seed=4",
      "+test=core_reset +seed=5",
      "+test=csr_reset +seed=6",
      "+test=registers +seed=7",
      "+test=register_traffic +seed=12",
      "+test=parity +seed=8",
      "+test=congestion +seed=9",
      "+test=split +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/afc_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/afc_engine_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
