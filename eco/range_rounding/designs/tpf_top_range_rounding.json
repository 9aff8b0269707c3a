{
  "top": "tpf_top",
  "files": [
    "build/eco/range_rounding/src/rtl/common/tpf_clock_gate.v",
    "build/eco/range_rounding/src/rtl/common/tpf_clock_mux.v",
    "build/eco/range_rounding/src/rtl/common/tpf_reset_sync.v",
    "build/eco/range_rounding/src/rtl/common/tpf_sram_128x64.v",
    "build/eco/range_rounding/src/rtl/common/tpf_sram_256x128.v",
    "build/eco/range_rounding/src/rtl/common/tpf_sram_256x256.v",
    "build/eco/range_rounding/src/rtl/common/tpf_sram_256x64.v",
    "build/eco/range_rounding/src/rtl/common/tpf_sync2.v",
    "build/eco/range_rounding/src/rtl/engine/tpf_refine.v",
    "build/eco/range_rounding/src/rtl/engine/tpf_sort_engine.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_band_control.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_engine_control.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_event_counter.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_lane.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_lane_registers.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_link_capture.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_link_fifo.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_list_port.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_queue_manager.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_readout.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_ring_node.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_scheduler.v",
    "build/eco/range_rounding/src/rtl/lane/tpf_tracker_port.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_arbiter.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_band_buffer.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_band_control.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_calibration.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_multiplier.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_pairing.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_pipe.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_range.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_relay.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_relay_stage.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_ring_bridge.v",
    "build/eco/range_rounding/src/rtl/top/tpf_top_ring_node.v"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "lane0_rx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane1_rx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane2_rx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane3_rx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane4_rx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane5_rx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane6_rx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane7_rx_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
  "more_resets": [
    {
      "port": "lane0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpf_top_tb",
    "files": [
      "build/eco/range_rounding/src/tb/tpf_model_pkg.sv",
      "build/eco/range_rounding/src/tb/tpf_top_tb.sv"
    ],
    "inc": [
      "build/eco/range_rounding/src/tb",
      "build/eco/range_rounding/src"
    ],
    "plusargs": [
      "+test=workload",
      "+test=late_lane",
      "+test=stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=rx_reset",
      "+test=cal_write",
      "+test=registers",
      "+test=overrun",
      "+test=range_rounding"
    ]
  },
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "tpf_lane"
  ],
  "flow": {
    "config": "flow/tpf_top/config.mk",
    "sdc": [
      "constraints/tpf_top/func.sdc",
      "constraints/tpf_top/shift.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/eco/range_rounding/src/tb/tpf_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A dToF Ranging Sensor with Accurate Photon Detector Measurements for LiDAR Applications, Section 3"
    ]
  }
}
