{
  "top": "falun_mxu",
  "files": [
    "rtl/mxu_icg.sv",
    "rtl/mxu_mod3.sv",
    "rtl/mxu_mod3_onehot.sv",
    "rtl/mxu_prefix_add.sv",
    "rtl/mxu_sram_sp256x64.sv",
    "rtl/mxu_sram_sp128x64.sv",
    "rtl/mxu_sram_1r1w128x64.sv",
    "rtl/mxu_pe.sv",
    "rtl/mxu_residue_lane.sv",
    "rtl/mxu_pe_array.sv",
    "rtl/mxu_feeder.sv",
    "rtl/mxu_fill_buffer.sv",
    "rtl/mxu_fill_stage.sv",
    "rtl/mxu_drain_ctrl.sv",
    "rtl/mxu_check_acc.sv",
    "rtl/mxu_seq.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_skid.sv",
    "rtl/mxu_fill.sv",
    "rtl/mxu_drain_buffer.sv",
    "rtl/mxu_drain_merge.sv",
    "rtl/mxu_drain_node.sv",
    "rtl/mxu_drain.sv",
    "rtl/mxu_cdc.sv",
    "rtl/mxu_regs.sv",
    "rtl/mxu_clk_regs.sv",
    "rtl/mxu_fault.sv",
    "rtl/falun_mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "falun_mxu_tb",
    "files": [
      "tb/mxu_bench_pkg.sv",
      "tb/falun_mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fill",
      "+test=short",
      "+test=replay",
      "+test=simultaneous",
      "+test=weight",
      "+test=wrap",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=review",
      "+test=faults",
      "+test=rates"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/falun_mxu/config.mk",
    "sdc": [
      "constraints/falun_mxu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Enabling Extreme Energy Efficiency Via Timing Speculation for Deep Neural Network Accelerators",
      "ThUnderVolt: Enabling Aggressive Voltage Underscaling and Timing Error Resilience for Energy Efficient Deep Neural Network Accelerators",
      "Timing speculation-aware binary optimization"
    ]
  }
}
