{
  "top": "agg_top",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/agg_adder_array.sv",
    "rtl/agg_bank_port.sv",
    "rtl/agg_clock_gate.sv",
    "rtl/agg_config.sv",
    "rtl/agg_directory.sv",
    "rtl/agg_egress.sv",
    "rtl/agg_fp_lane.sv",
    "rtl/agg_hazard_tracker.sv",
    "rtl/agg_ingress.sv",
    "rtl/agg_multicast.sv",
    "rtl/agg_operand_select.sv",
    "rtl/agg_replicator.sv",
    "rtl/agg_reset_sync.sv",
    "rtl/agg_round_bf16.sv",
    "rtl/agg_row_buffer.sv",
    "rtl/agg_sram_bank.sv",
    "rtl/agg_sram_bitmap.sv",
    "rtl/agg_sram_directory.sv",
    "rtl/agg_sync2.sv",
    "rtl/agg_tick_prescaler.sv",
    "rtl/agg_timeout.sv",
    "rtl/agg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tmo_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tmo_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agg_tb",
    "files": [
      "tb/agg_tb_pkg.sv",
      "tb/agg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=hot",
      "+test=specials",
      "+test=malformed",
      "+test=ordering",
      "+test=mixed +seed=1",
      "+test=timeout",
      "+test=reset_core +seed=1",
      "+test=reset_tick",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/agg_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/agg_func.sdc"
    ]
  },
  "goal": {
    "figure": "push_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
