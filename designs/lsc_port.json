{
  "top": "lsc_port",
  "files": [
    "rtl/lsc_pkg.sv",
    "rtl/lsc_check_enable.sv",
    "rtl/lsc_sync.sv",
    "rtl/lsc_reset_sync.sv",
    "rtl/lsc_icg.sv",
    "rtl/lsc_async_fifo.sv",
    "rtl/lsc_trace_rx.sv",
    "rtl/lsc_rx_fifo.sv",
    "rtl/lsc_occupancy.sv",
    "rtl/lsc_compressor.sv",
    "rtl/lsc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "rx_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsc_port_tb",
    "files": [
      "tb/lsc_tb_pkg.sv",
      "tb/lsc_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=lock",
      "+test=compress",
      "+test=egress",
      "+test=occupancy",
      "+test=backlog",
      "+test=saturation",
      "+test=search",
      "+test=reset",
      "+test=full_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsc_port.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsc_port/config.mk",
    "sdc": [
      "constraints/lsc_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mrecords_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
