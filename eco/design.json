{
  "top": "pasiphae_acl",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/codeword_encoder.sv",
    "build/eco/rtl/codeword_syndrome.sv",
    "build/eco/rtl/codeword_corrector.sv",
    "build/eco/rtl/row_encoder.sv",
    "build/eco/rtl/row_syndrome.sv",
    "build/eco/rtl/row_corrector.sv",
    "build/eco/rtl/separator_count.sv",
    "build/eco/rtl/separator_parity.sv",
    "build/eco/rtl/separator_node.sv",
    "build/eco/rtl/set_config.sv",
    "build/eco/rtl/sram_tree.sv",
    "build/eco/rtl/sram_rule.sv",
    "build/eco/rtl/lookup_lane.sv",
    "build/eco/rtl/table_executor.sv",
    "build/eco/rtl/set_engine.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/cdc_sync.sv",
    "build/eco/rtl/register_bridge.sv",
    "build/eco/rtl/update_engine.sv",
    "build/eco/rtl/dependent_match.sv",
    "build/eco/rtl/result_merge.sv",
    "build/eco/rtl/pasiphae_acl.sv"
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
      "build/eco/tb/pasiphae_acl_tb_pkg.sv",
      "build/eco/tb/pasiphae_acl_model_pkg.sv",
      "build/eco/tb/pasiphae_acl_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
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
      "+test=random +seed=1 +steps=240",
      "+test=revision"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/pasiphae_model.py",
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
