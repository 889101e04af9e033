{
  "top": "rigel_acq",
  "files": [
    "rtl/bank_ctrl.sv",
    "rtl/bank_if.sv",
    "rtl/cdc_sync.sv",
    "rtl/chan_fe.sv",
    "rtl/clk_gate.sv",
    "rtl/host_port.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_rx.sv",
    "rtl/merge.sv",
    "rtl/merge_average.sv",
    "rtl/merge_exponent.sv",
    "rtl/merge_round.sv",
    "rtl/packer.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/tx_port.sv",
    "rtl/rigel_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lane0_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rigel_acq_tb",
    "files": [
      "tb/rigel_acq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=latency",
      "+test=decim2",
      "+test=decim4",
      "+test=gates",
      "+test=hazards",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_all",
      "+test=reset_random +verilator+rand+reset+2",
      "+test=short_blocks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rigel_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rigel_acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}