{
  "top": "rasterizer",
  "files": [
    "rtl/rasterizer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/prefix_adder.sv",
    "rtl/sram_512x32.sv",
    "rtl/segment_input.sv",
    "rtl/carry_save_tree.sv",
    "rtl/slope_divider.sv",
    "rtl/crossing_product.sv",
    "rtl/start_product.sv",
    "rtl/edge_setup.sv",
    "rtl/walker_dispatch.sv",
    "rtl/backdrop_table.sv",
    "rtl/edge_walker.sv",
    "rtl/lane_crossbar.sv",
    "rtl/accumulator_buffer.sv",
    "rtl/accumulator_bank.sv",
    "rtl/buffer_control.sv",
    "rtl/resolve.sv",
    "rtl/coverage_output.sv",
    "rtl/axi_registers.sv",
    "rtl/core_status.sv",
    "rtl/rasterizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "aclk",
      "period_ns": 24.0,
      "target_ns": 24.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rasterizer_tb",
    "files": [
      "tb/rasterizer_tb_pkg.sv",
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/axi_lite_master.sv",
      "tb/axi_lite_checker.sv",
      "tb/segment_source.sv",
      "tb/coverage_sink.sv",
      "tb/rasterizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=rate",
      "+test=ready",
      "+test=axi",
      "+test=reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_min +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rasterizer_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walker_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
