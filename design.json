{
  "top": "iocu",
  "files": [
    "rtl/iocu_pkg.sv",
    "rtl/iocu.sv",
    "rtl/iocu_arbiter.sv",
    "rtl/iocu_clock_gate.sv",
    "rtl/iocu_clock_root.sv",
    "rtl/iocu_config.sv",
    "rtl/iocu_data_path.sv",
    "rtl/iocu_dma_port.sv",
    "rtl/iocu_dma_queue.sv",
    "rtl/iocu_mem_port.sv",
    "rtl/iocu_reset_sync.sv",
    "rtl/iocu_retry_scheduler.sv",
    "rtl/iocu_return_rows.sv",
    "rtl/iocu_snoop_combiner.sv",
    "rtl/iocu_snoop_slots.sv",
    "rtl/iocu_sram_128x64.sv",
    "rtl/iocu_sram_32x46.sv",
    "rtl/iocu_sram_64x64.sv",
    "rtl/iocu_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iocu_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/models/fakeregfile_32x46.v",
      "tb/iocu_tb_pkg.sv",
      "tb/iocu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=limit",
      "+test=reset",
      "+test=config",
      "+test=retry",
      "+test=errors",
      "+test=review",
      "+test=stress",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/iocu_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mem_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}