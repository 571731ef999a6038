{
  "top": "mukdahan_fdr",
  "files": [
    "build/eco1/rtl/fdr_clock_gate.sv",
    "build/eco1/rtl/fdr_sync.sv",
    "build/eco1/rtl/fdr_reset_sync.sv",
    "build/eco1/rtl/fdr_ring_ram.sv",
    "build/eco1/rtl/fdr_table_ram.sv",
    "build/eco1/rtl/fdr_framer.sv",
    "build/eco1/rtl/fdr_reader.sv",
    "build/eco1/rtl/fdr_timing_acc.sv",
    "build/eco1/rtl/fdr_bin_ctrl.sv",
    "build/eco1/rtl/fdr_rotator_lane.sv",
    "build/eco1/rtl/fdr_stall.sv",
    "build/eco1/rtl/fdr_link_out.sv",
    "build/eco1/rtl/fdr_xbus.sv",
    "build/eco1/rtl/fdr_ahb_regs.sv",
    "build/eco1/rtl/fdr_cdc.sv",
    "build/eco1/rtl/fdr_core_ctrl.sv",
    "build/eco1/rtl/mukdahan_fdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mukdahan_fdr_tb",
    "files": [
      "tb/mukdahan_fdr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=table_load +seed=6",
      "+test=overflow +seed=7",
      "+test=stall_drops +seed=8",
      "+test=ahb +seed=9",
      "+test=vectors +seed=10",
      "+test=slow_core +seed=11 +clk_ns=4.3",
      "+test=counter_carries +seed=12 +clk_ns=0.3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fdr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reader_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
