{
  "top": "vxu",
  "files": [
    "rtl/vxu_pkg.sv",
    "rtl/vxu_clock_gate.sv",
    "rtl/vxu_delay.sv",
    "rtl/vxu_leading_zeros.sv",
    "rtl/vxu_bf16_round.sv",
    "rtl/vxu_fp8_round.sv",
    "rtl/vxu_unpack.sv",
    "rtl/vxu_fma.sv",
    "rtl/vxu_alu.sv",
    "rtl/vxu_activation.sv",
    "rtl/vxu_convert.sv",
    "rtl/vxu_coef_table.sv",
    "rtl/vxu_lane.sv",
    "rtl/vxu_tile.sv",
    "rtl/vxu_stream_column.sv",
    "rtl/vxu_regfile.sv",
    "rtl/vxu_dispatch.sv",
    "rtl/vxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "vxu_tb",
    "files": [
      "model/vxu_model_pkg.sv",
      "model/vxu_model.sv",
      "tb/vxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ps/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle +idle_carry",
      "+test=two_tile",
      "+test=random",
      "+test=activation",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=tile_enable",
      "+test=bursts",
      "+test=special",
      "+test=chain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vxu_model_pkg.sv",
  "macros": [
    "vxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vxu/config.mk",
    "sdc": [
      "constraints/vxu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
