{
  "top": "ludlow_dpd",
  "files": [
    "build/ludlow_dpd_fast/src/rtl/ludlow_dpd_pkg.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_axi_slave.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_booth_encoder.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_booth_select.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_branch.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_clock_gate.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_compressor_4to2.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_compressor_tree.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_engine.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_engine_delta.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_engine_rmw.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_engine_schedule.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_engine_window.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_envelope.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_forward.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_memories.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_prefix_adder.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_product_tree.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_registers.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_reset_tree.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_round_saturate.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_splitter.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_sram_256x128.sv",
    "build/ludlow_dpd_fast/src/rtl/dpd_sram_256x64.sv",
    "build/ludlow_dpd_fast/src/rtl/ludlow_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7398,
      "target_ns": 0.7398
    },
    {
      "port": "axi_clk",
      "period_ns": 1.4796,
      "target_ns": 1.4796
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
      "build/ludlow_dpd_fast/src/tb/ludlow_dpd_model.sv",
      "build/ludlow_dpd_fast/src/tb/ludlow_dpd_ports.sv",
      "build/ludlow_dpd_fast/src/tb/ludlow_dpd_bench.sv",
      "build/ludlow_dpd_fast/src/tb/ludlow_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +period_ns=0.7398",
      "+test=registers +period_ns=0.7398",
      "+test=gaps +period_ns=0.7398",
      "+test=saturation +period_ns=0.7398",
      "+test=bins +period_ns=0.7398",
      "+test=swap +period_ns=0.7398",
      "+test=limits +period_ns=0.7398",
      "+test=core_reset +period_ns=0.7398",
      "+test=axi_reset +period_ns=0.7398",
      "+test=resets +period_ns=0.7398",
      "+test=resets +seed=5 +period_ns=0.7398",
      "+test=clip +period_ns=0.7398"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ludlow_dpd_fast/src/tb/ludlow_dpd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fast/func.sdc"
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
