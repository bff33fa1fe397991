{
  "top": "egret_lane",
  "files": [
    "rtl/egret_pkg.sv",
    "rtl/egret_sync.sv",
    "rtl/egret_reset_sync.sv",
    "rtl/egret_clock_gate.sv",
    "rtl/egret_clock_mux.sv",
    "rtl/egret_pin.sv",
    "rtl/egret_elastic_buffer.sv",
    "rtl/egret_lane.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rclk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_rclk_n",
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
    "top": "egret_cdr_tb",
    "files": [
      "rtl/egret_hist_ram.sv",
      "rtl/egret_histogram.sv",
      "rtl/egret_align.sv",
      "rtl/egret_read_port.sv",
      "rtl/egret_core_registers.sv",
      "rtl/egret_apb.sv",
      "rtl/egret_cdr.sv",
      "tb/egret_phy_model.sv",
      "tb/egret_loop_reference.sv",
      "tb/egret_cdr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=range",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_errors",
      "+test=histogram",
      "+test=drift",
      "+test=review_age",
      "+test=review_reset",
      "+test=trace",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egret_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "sdc/egret_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
