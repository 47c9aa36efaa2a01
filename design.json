{
  "top": "strsort",
  "files": [
    "rtl/strsort_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/axi_master.sv",
    "rtl/clock_gate.sv",
    "rtl/control_registers.sv",
    "rtl/handshake.sv",
    "rtl/mbist.sv",
    "rtl/partition_lane.sv",
    "rtl/pointer_loader.sv",
    "rtl/pulse_sync.sv",
    "rtl/read_aligner.sv",
    "rtl/record_buffer.sv",
    "rtl/refetch_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_32x46.sv",
    "rtl/strsort.sv",
    "rtl/sync_bit.sv",
    "rtl/write_compactor.sv",
    "rtl/writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "strsort_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/ahb_master.sv",
      "tb/strsort_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=edges +seed=2",
      "+test=large +seed=3",
      "+test=stress +seed=4",
      "+test=axi_errors +seed=5",
      "+test=config +seed=6",
      "+test=registers +seed=7",
      "+test=bist +seed=8",
      "+test=resets +seed=9",
      "+test=review +seed=10",
      "+test=loader +seed=11",
      "+test=windows +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/strsort_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sort_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
