{
  "top": "ludlow_dpd",
  "files": [
    "rtl/ludlow_dpd_pkg.sv",
    "rtl/dpd_axi_slave.sv",
    "rtl/dpd_booth_encoder.sv",
    "rtl/dpd_booth_select.sv",
    "rtl/dpd_branch.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_compressor_4to2.sv",
    "rtl/dpd_compressor_tree.sv",
    "rtl/dpd_engine.sv",
    "rtl/dpd_engine_delta.sv",
    "rtl/dpd_engine_rmw.sv",
    "rtl/dpd_engine_schedule.sv",
    "rtl/dpd_engine_window.sv",
    "rtl/dpd_envelope.sv",
    "rtl/dpd_forward.sv",
    "rtl/dpd_memories.sv",
    "rtl/dpd_prefix_adder.sv",
    "rtl/dpd_product_tree.sv",
    "rtl/dpd_registers.sv",
    "rtl/dpd_reset_tree.sv",
    "rtl/dpd_round_saturate.sv",
    "rtl/dpd_splitter.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/ludlow_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ludlow_dpd_tb",
    "files": [
      "build/ludlow_dpd/src/tb/ludlow_dpd_model.sv",
      "build/ludlow_dpd/src/tb/ludlow_dpd_ports.sv",
      "build/ludlow_dpd/src/tb/ludlow_dpd_bench.sv",
      "build/ludlow_dpd/src/tb/ludlow_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=gaps",
      "+test=saturation",
      "+test=bins",
      "+test=swap",
      "+test=limits",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=resets",
      "+test=resets +seed=5",
            "+test=clip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ludlow_dpd/src/tb/ludlow_dpd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
