{
  "top": "kaval_dte",
  "files": [
    "rtl/dte_pkg.sv",
    "rtl/dte_atb_master.sv",
    "rtl/dte_bank_engine.sv",
    "rtl/dte_buffer_ram.sv",
    "rtl/dte_capture.sv",
    "rtl/dte_clock_gate.sv",
    "rtl/dte_clock_mux.sv",
    "rtl/dte_config_sink.sv",
    "rtl/dte_config_source.sv",
    "rtl/dte_delay_line.sv",
    "rtl/dte_delta_encoder.sv",
    "rtl/dte_filter_index.sv",
    "rtl/dte_group_assembly.sv",
    "rtl/dte_holder_delta.sv",
    "rtl/dte_packer.sv",
    "rtl/dte_request_xbar.sv",
    "rtl/dte_reset_sync.sv",
    "rtl/dte_return_xbar.sv",
    "rtl/dte_ring_node.sv",
    "rtl/dte_status_snapshot.sv",
    "rtl/dte_sync_2ff.sv",
    "rtl/dte_table_ram.sv",
    "rtl/kaval_dte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_atb",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_atb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kaval_dte_tb",
    "files": [
      "model/dte_model_pkg.sv",
      "tb/kaval_dte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=model +then=frame_straddle +then_seed=1",
      "+test=workload",
      "+test=sync +then=frame_first +then_seed=1",
      "+test=overflow +then=frame_reset,frame_strobe +then_seed=1",
      "+test=overflow +seed=2 +then=frame_straddle +then_seed=2",
      "+test=table",
      "+test=config",
      "+test=reset_alone +then=frame_reset,frame_strobe +then_seed=2",
      "+test=reset_min +seed=1 +then=frame_straddle +then_seed=3",
      "+test=reset_min +seed=2 +then=frame_reset,frame_first +then_seed=3",
      "+test=conflict +then=frame_first +then_seed=2",
      "+test=rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dte_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kaval_dte.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
