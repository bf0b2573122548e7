{
  "top": "mrdb",
  "files": [
    "build/eco23/src/rtl/mrdb_pkg.sv",
    "build/eco23/src/rtl/cell_sync.sv",
    "build/eco23/src/rtl/cell_sync_falling.sv",
    "build/eco23/src/rtl/cell_reset_sync.sv",
    "build/eco23/src/rtl/cell_clock_gate.sv",
    "build/eco23/src/rtl/cell_clock_mux2.sv",
    "build/eco23/src/rtl/cell_clock_mux2_balanced.sv",
    "build/eco23/src/rtl/cell_clock_or2_balanced.sv",
    "build/eco23/src/rtl/cell_clock_buffer.sv",
    "build/eco23/src/rtl/cell_clock_and2.sv",
    "build/eco23/src/rtl/lane_*.sv",
    "build/eco23/src/rtl/mrdb_lane.sv",
    "build/eco23/src/rtl/top_*.sv",
    "build/eco23/src/rtl/mrdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk_mr",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "core_clk_1n",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hwck_0",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hwck_1",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hwck_2",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hwck_3",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hwck_4",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hwck_5",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hwck_6",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hwck_7",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck0_0",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck0_1",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck0_2",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck0_3",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck0_4",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck0_5",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck0_6",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck0_7",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck1_0",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck1_1",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck1_2",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck1_3",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck1_4",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck1_5",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck1_6",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck1_7",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrdb_tb",
    "files": [
      "build/eco23/src/tb/mrdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency_mr",
      "+test=latency_1n",
      "+test=lane_skew",
      "+test=one_channel",
      "+test=rank_switch",
      "+test=clock_switch",
      "+test=registers",
      "+test=prbs",
      "+test=resets",
      "+test=reset_handshake",
      "+test=holds"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mrdb_model.py",
  "macros": [
    "fakeregfile_64x64",
    "mrdb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrdb/setup.tcl",
    "sdc": [
      "constraints/mrdb_mr_9600.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
