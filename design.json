{
  "top": "bma_top",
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
    "rtl/port/window_fifo.sv",
    "rtl/top/bma_top.sv",
    "rtl/top/burst_buffer.sv",
    "rtl/top/bus_pipeline.sv",
    "rtl/top/bus_stage.sv",
    "rtl/top/config_receiver.sv",
    "rtl/top/estimate_bank.sv",
    "rtl/top/estimate_streamer.sv",
    "rtl/top/estimator.sv",
    "rtl/top/estimator_angle_table.sv",
    "rtl/top/estimator_autocorrelation.sv",
    "rtl/top/estimator_cordic.sv",
    "rtl/top/estimator_derotator.sv",
    "rtl/top/estimator_lane.sv",
    "rtl/top/estimator_packer.sv",
    "rtl/top/estimator_power.sv",
    "rtl/top/estimator_preamble.sv",
    "rtl/top/estimator_read_tree.sv",
    "rtl/top/estimator_sequencer.sv",
    "rtl/top/estimator_sine_table.sv",
    "rtl/top/estimator_statistics.sv",
    "rtl/top/estimator_step_sample.sv",
    "rtl/top/estimator_step_table.sv",
    "rtl/top/estimator_symbol_store.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/event_source.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/schedule_router.sv",
    "rtl/top/snapshot_crossing.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/window_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_pf0",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_pf1",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_pf2",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_pf3",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_ph0",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ph1",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ph2",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ph3",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bma_top_tb",
    "files": [
      "tb/bma_bench_pkg.sv",
      "tb/bma_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=transfer",
      "+test=schedule",
      "+test=credit",
      "+test=detection",
      "+test=settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/estimator.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "bma_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bma_top/func_full.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
