{
  "top": "egret_cdr",
  "files": [
    "rtl/egret_pkg.sv",
    "rtl/egret_sync.sv",
    "rtl/egret_reset_sync.sv",
    "rtl/egret_clock_gate.sv",
    "rtl/egret_clock_mux.sv",
    "rtl/egret_pin.sv",
    "rtl/egret_elastic_buffer.sv",
    "rtl/egret_lane.sv",
    "rtl/egret_hist_ram.sv",
    "rtl/egret_histogram.sv",
    "rtl/egret_align.sv",
    "rtl/egret_read_port.sv",
    "rtl/egret_core_registers.sv",
    "rtl/egret_apb.sv",
    "rtl/egret_cdr.sv"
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
      "port": "rclk0",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rclk1",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rclk2",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rclk3",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rclk4",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rclk5",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rclk6",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rclk7",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rclk0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egret_cdr_tb",
    "files": [
      "tb/egret_phy_model.sv",
      "tb/egret_loop_reference.sv",
      "tb/egret_cdr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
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
  "macros": [
    "fakeregfile_128x64",
    "egret_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "sdc/egret_cdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
