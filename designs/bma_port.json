{
  "top": "bma_port",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux2.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sync_word.sv",
    "rtl/port/bma_port.sv",
    "rtl/port/burst_detector.sv",
    "rtl/port/capture_controller.sv",
    "rtl/port/grant_receiver.sv",
    "rtl/port/partition_reset.sv",
    "rtl/port/port_clock_mux.sv",
    "rtl/port/port_config.sv",
    "rtl/port/port_input.sv",
    "rtl/port/preamble_correlator.sv",
    "rtl/port/schedule_fifo.sv",
    "rtl/port/window_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pf",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_ph",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_scan",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_port_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bma_port_tb",
    "files": [
      "tb/bma_bench_pkg.sv",
      "tb/bma_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stream",
      "+test=reduced",
      "+test=config",
      "+test=resets",
      "+test=schedule",
      "+test=early +seed=6",
      "+test=faults",
      "+test=loads"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bma_port/func_full.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
