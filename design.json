{
  "top": "pasiphae_acl",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/codeword_encoder.sv",
    "rtl/codeword_syndrome.sv",
    "rtl/codeword_corrector.sv",
    "rtl/row_encoder.sv",
    "rtl/row_syndrome.sv",
    "rtl/row_corrector.sv",
    "rtl/separator_count.sv",
    "rtl/separator_parity.sv",
    "rtl/separator_node.sv",
    "rtl/set_config.sv",
    "rtl/sram_tree.sv",
    "rtl/sram_rule.sv",
    "rtl/lookup_lane.sv",
    "rtl/table_executor.sv",
    "rtl/set_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_sync.sv",
    "rtl/register_bridge.sv",
    "rtl/update_engine.sv",
    "rtl/dependent_match.sv",
    "rtl/result_merge.sv",
    "rtl/pasiphae_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68965,
      "target_ns": 0.68965
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "pasiphae_acl_tb",
    "files": [
      "tb/pasiphae_acl_tb_pkg.sv",
      "tb/pasiphae_acl_model_pkg.sv",
      "tb/pasiphae_acl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=errors",
      "+test=scrub",
      "+test=padding",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pasiphae_model.py",
  "macros": [
    "set_engine",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
