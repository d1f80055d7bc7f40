{
  "top": "spmv_engine",
  "files": [
    "rtl/common/spmv_config_pkg.sv",
    "rtl/slice/slice_datapath_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/x_bank.sv",
    "rtl/common/y_bank.sv",
    "rtl/common/leading_zero_count.sv",
    "rtl/common/carry_save_adder.sv",
    "rtl/common/prefix_adder.sv",
    "rtl/common/fp32_mul.sv",
    "rtl/common/fp32_add.sv",
    "rtl/slice/lane.sv",
    "rtl/slice/segment_tree.sv",
    "rtl/slice/accumulator.sv",
    "rtl/slice/slice_datapath.sv",
    "rtl/slice/slice_queue.sv",
    "rtl/slice/slice_feeder.sv",
    "rtl/slice/slice_row_length.sv",
    "rtl/slice/slice_result_queue.sv",
    "rtl/slice/spmv_slice.sv",
    "rtl/engine/engine_fifo.sv",
    "rtl/engine/engine_reset.sv",
    "rtl/engine/engine_clock.sv",
    "rtl/engine/row_length_queue.sv",
    "rtl/engine/nonzero_distributor.sv",
    "rtl/engine/row_length_distributor.sv",
    "rtl/engine/x_loader.sv",
    "rtl/engine/y_row_tracker.sv",
    "rtl/engine/y_collector.sv",
    "rtl/engine/slice_return.sv",
    "rtl/engine/engine_control.sv",
    "rtl/engine/apb_bridge.sv",
    "rtl/engine/spmv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "spmv_engine_tb",
    "files": [
      "tb/stream_source.sv",
      "tb/y_sink.sv",
      "tb/apb_master.sv",
      "tb/port_monitor.sv",
      "tb/spmv_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=duty40",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=short",
      "+test=backpressure",
      "+test=reload",
      "+test=review",
      "+test=disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "spmv_slice",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spmv_engine/config.mk",
    "sdc": [
      "constraints/spmv_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nz_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dickov et al., Row-interleaved streaming data flow implementation of Sparse Matrix Vector Multiplication in FPGA, section 3.2"
    ]
  }
}
