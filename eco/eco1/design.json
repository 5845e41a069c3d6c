{
  "top": "clu",
  "files": [
    "build/clu_eco1/src/rtl/clu_pkg.sv",
    "build/clu_eco1/src/rtl/align_ctrl.sv",
    "build/clu_eco1/src/rtl/apb_regs.sv",
    "build/clu_eco1/src/rtl/binner.sv",
    "build/clu_eco1/src/rtl/cell_store.sv",
    "build/clu_eco1/src/rtl/clock_gate.sv",
    "build/clu_eco1/src/rtl/clu.sv",
    "build/clu_eco1/src/rtl/cluster_ctrl.sv",
    "build/clu_eco1/src/rtl/cluster_lane.sv",
    "build/clu_eco1/src/rtl/cluster_merge.sv",
    "build/clu_eco1/src/rtl/cluster_out.sv",
    "build/clu_eco1/src/rtl/config_sync.sv",
    "build/clu_eco1/src/rtl/counter_sync.sv",
    "build/clu_eco1/src/rtl/fifo_ram_64x64.sv",
    "build/clu_eco1/src/rtl/halo.sv",
    "build/clu_eco1/src/rtl/histogram.sv",
    "build/clu_eco1/src/rtl/reset_sync.sv",
    "build/clu_eco1/src/rtl/rx_align.sv",
    "build/clu_eco1/src/rtl/seed_finder.sv",
    "build/clu_eco1/src/rtl/sram_128x64.sv",
    "build/clu_eco1/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "clu_tb",
    "files": [
      "build/clu_eco1/src/tb/clu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=skew",
      "+test=halo_s0",
      "+test=halo_s5",
      "+test=config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=back_to_back",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/clu_eco1/src/model/clu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/clu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
