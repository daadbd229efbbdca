{
  "top": "hdrf_top",
  "files": [
    "rtl/hdrf_pkg.sv",
    "rtl/hdrf_top_pkg.sv",
    "rtl/hdrf_ahb_regs.sv",
    "rtl/hdrf_aligner.sv",
    "rtl/hdrf_axis_hold.sv",
    "rtl/hdrf_axis_load.sv",
    "rtl/hdrf_axis_out.sv",
    "rtl/hdrf_band_control.sv",
    "rtl/hdrf_contrast.sv",
    "rtl/hdrf_core_link.sv",
    "rtl/hdrf_dispatch.sv",
    "rtl/hdrf_estimator.sv",
    "rtl/hdrf_event_queue.sv",
    "rtl/hdrf_evt_router.sv",
    "rtl/hdrf_lane_blend.sv",
    "rtl/hdrf_lane_fetch.sv",
    "rtl/hdrf_merge_array.sv",
    "rtl/hdrf_merge_fifo.sv",
    "rtl/hdrf_merge_lane.sv",
    "rtl/hdrf_motion_bank.sv",
    "rtl/hdrf_output_packer.sv",
    "rtl/hdrf_quad.sv",
    "rtl/hdrf_quad_config.sv",
    "rtl/hdrf_quad_status.sv",
    "rtl/hdrf_reset_sync.sv",
    "rtl/hdrf_rx_capture.sv",
    "rtl/hdrf_rx_drop_counter.sv",
    "rtl/hdrf_rx_fifo.sv",
    "rtl/hdrf_rx_port.sv",
    "rtl/hdrf_rx_reset_ctrl.sv",
    "rtl/hdrf_sram_2048x39.sv",
    "rtl/hdrf_sram_256x128.sv",
    "rtl/hdrf_sram_256x32.sv",
    "rtl/hdrf_sync.sv",
    "rtl/hdrf_thresholds.sv",
    "rtl/hdrf_top.sv",
    "rtl/hdrf_top_core_ctrl.sv",
    "rtl/hdrf_top_fifo.sv",
    "rtl/hdrf_top_handshake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low"
    },
    {
      "port": "rx_rst_n0",
      "active": "low"
    },
    {
      "port": "rx_rst_n1",
      "active": "low"
    },
    {
      "port": "rx_rst_n2",
      "active": "low"
    },
    {
      "port": "rx_rst_n3",
      "active": "low"
    }
  ],
  "bench": {
    "top": "hdrf_tb",
    "files": [
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x128.sv",
      "model/hdrf_model.sv",
      "tb/hdrf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=stagger",
      "+test=band",
      "+test=overload",
      "+test=rx_reset+entry_pairs",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=commit+est_frame",
      "+test=reset_mix",
      "+test=forward",
      "+test=frame_flood+dispatch_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hdrf_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram_256x128",
    "hdrf_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/hdrf_top_1500.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
