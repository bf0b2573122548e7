{
  "top": "mrdb_lane",
  "files": [
    "build/eco23/src/rtl/mrdb_pkg.sv",
    "build/eco23/src/rtl/cell_sync.sv",
    "build/eco23/src/rtl/cell_sync_falling.sv",
    "build/eco23/src/rtl/cell_reset_sync.sv",
    "build/eco23/src/rtl/cell_clock_gate.sv",
    "build/eco23/src/rtl/cell_clock_mux2.sv",
    "build/eco23/src/rtl/lane_*.sv",
    "build/eco23/src/rtl/mrdb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hwck",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck0",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rck1",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "sync": true
  },
  "bench": {
    "top": "mrdb_tb",
    "files": [
      "build/eco23/src/rtl/cell_clock_buffer.sv",
      "build/eco23/src/rtl/cell_clock_and2.sv",
      "build/eco23/src/rtl/cell_clock_or2_balanced.sv",
      "build/eco23/src/rtl/cell_clock_mux2_balanced.sv",
      "build/eco23/src/tb/cells/top_clock_cells.sv",
      "build/eco23/src/rtl/top_*.sv",
      "build/eco23/src/rtl/mrdb.sv",
      "build/eco23/src/tb/mrdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrdb_lane/setup.tcl",
    "sdc": [
      "constraints/mrdb_lane_mr_9600.sdc"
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
