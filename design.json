{
  "top": "pasiphae_acl",
  "files": [
    "build/revision/rtl/clock_gate.sv",
    "build/revision/rtl/codeword_encoder.sv",
    "build/revision/rtl/codeword_syndrome.sv",
    "build/revision/rtl/codeword_corrector.sv",
    "build/revision/rtl/row_encoder.sv",
    "build/revision/rtl/row_syndrome.sv",
    "build/revision/rtl/row_corrector.sv",
    "build/revision/rtl/separator_count.sv",
    "build/revision/rtl/separator_parity.sv",
    "build/revision/rtl/separator_node.sv",
    "build/revision/rtl/set_config.sv",
    "build/revision/rtl/sram_tree.sv",
    "build/revision/rtl/sram_rule.sv",
    "build/revision/rtl/lookup_lane.sv",
    "build/revision/rtl/table_executor.sv",
    "build/revision/rtl/set_engine.sv",
    "build/revision/rtl/reset_sync.sv",
    "build/revision/rtl/cdc_sync.sv",
    "build/revision/rtl/register_bridge.sv",
    "build/revision/rtl/update_engine.sv",
    "build/revision/rtl/dependent_match.sv",
    "build/revision/rtl/result_merge.sv",
    "build/revision/rtl/pasiphae_acl.sv"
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
      "build/revision/tb/pasiphae_acl_tb_pkg.sv",
      "build/revision/tb/pasiphae_acl_model_pkg.sv",
      "build/revision/tb/pasiphae_acl_tb.sv"
    ],
    "inc": [
      "build/revision/tb"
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
  "model": "build/revision/model/pasiphae_model.py",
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
