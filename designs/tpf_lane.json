{
  "top": "tpf_lane",
  "files": [
    "rtl/common/tpf_clock_gate.v",
    "rtl/common/tpf_clock_mux.v",
    "rtl/common/tpf_reset_sync.v",
    "rtl/common/tpf_sram_128x64.v",
    "rtl/common/tpf_sram_256x128.v",
    "rtl/common/tpf_sram_256x256.v",
    "rtl/common/tpf_sram_256x64.v",
    "rtl/common/tpf_sync2.v",
    "rtl/engine/tpf_refine.v",
    "rtl/engine/tpf_sort_engine.v",
    "rtl/lane/tpf_band_control.v",
    "rtl/lane/tpf_engine_control.v",
    "rtl/lane/tpf_event_counter.v",
    "rtl/lane/tpf_lane.v",
    "rtl/lane/tpf_lane_registers.v",
    "rtl/lane/tpf_link_capture.v",
    "rtl/lane/tpf_link_fifo.v",
    "rtl/lane/tpf_list_port.v",
    "rtl/lane/tpf_queue_manager.v",
    "rtl/lane/tpf_readout.v",
    "rtl/lane/tpf_ring_node.v",
    "rtl/lane/tpf_scheduler.v",
    "rtl/lane/tpf_tracker_port.v"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "rx_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpf_lane_tb",
    "files": [
      "tb/tpf_model_pkg.sv",
      "tb/tpf_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lowlight",
      "+test=burst",
      "+test=fullscale",
      "+test=framing",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=flush",
      "+test=backlog",
      "+test=registers",
      "+test=overrun"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "flow": {
    "config": "flow/tpf_lane/config.mk",
    "sdc": [
      "constraints/tpf_lane/func.sdc",
      "constraints/tpf_lane/shift.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "tb/tpf_model_pkg.sv",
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
