{
  "top": "lsc_top",
  "files": [
    "rtl/lsc_pkg.sv",
    "rtl/lsc_check_enable.sv",
    "rtl/lsc_async_fifo.sv",
    "rtl/lsc_clock_divider.sv",
    "rtl/lsc_clock_mux.sv",
    "rtl/lsc_column.sv",
    "rtl/lsc_column_counters.sv",
    "rtl/lsc_comparator.sv",
    "rtl/lsc_compressor.sv",
    "rtl/lsc_csr.sv",
    "rtl/lsc_egress.sv",
    "rtl/lsc_egress_merge.sv",
    "rtl/lsc_hold_control.sv",
    "rtl/lsc_icg.sv",
    "rtl/lsc_ingress.sv",
    "rtl/lsc_mismatch_log.sv",
    "rtl/lsc_occupancy.sv",
    "rtl/lsc_port.sv",
    "rtl/lsc_ref_queue.sv",
    "rtl/lsc_ref_stage.sv",
    "rtl/lsc_report_stage.sv",
    "rtl/lsc_reset_sync.sv",
    "rtl/lsc_router.sv",
    "rtl/lsc_rx_fifo.sv",
    "rtl/lsc_sram_256x128.sv",
    "rtl/lsc_sram_256x32.sv",
    "rtl/lsc_sync.sv",
    "rtl/lsc_top.sv",
    "rtl/lsc_trace_rx.sv",
    "rtl/lsc_window_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx4_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx5_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx6_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx7_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_host",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsc_top_tb",
    "files": [
      "tb/lsc_tb_pkg.sv",
      "tb/lsc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +then=queue_slots",
      "+test=reset_csr +then=discards",
      "+test=reset_host",
      "+test=reset_port +then=slow_core",
      "+test=reset_min",
      "+test=errors",
      "+test=mismatch",
      "+test=link_start +then=idle_core",
      "+test=egress",
      "+test=registers",
      "+test=reset_min +seed=2 +then=log_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsc_port.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "lsc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsc_top/config.mk",
    "sdc": [
      "constraints/lsc_top.sdc"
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
