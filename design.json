{
  "top": "pbuf",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_buffer.sv",
    "rtl/slice_ram.sv",
    "rtl/queue_table_ram.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_core.sv",
    "rtl/aligner.sv",
    "rtl/dispatcher.sv",
    "rtl/slice.sv",
    "rtl/ahb_regs.sv",
    "rtl/pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "tb/pbuf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=random_ready +seed=1",
      "+test=lane_reset +seed=1",
      "+test=lane_reset +seed=2",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=3",
      "+test=ahb_reset +seed=1",
      "+test=marker_loss +seed=1",
      "+test=marker_loss +seed=2",
      "+test=skew",
      "+test=stall +seed=1",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pbuf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
