{
  "top": "link_sync",
  "files": [
    "build/release21/src/rtl/sync_cell.sv",
    "build/release21/src/rtl/reset_sync.sv",
    "build/release21/src/rtl/clock_gate.sv",
    "build/release21/src/rtl/time_base.sv",
    "build/release21/src/rtl/rx_time_base.sv",
    "build/release21/src/rtl/lane_receiver.sv",
    "build/release21/src/rtl/lane_buffer_ram.sv",
    "build/release21/src/rtl/lane_buffer.sv",
    "build/release21/src/rtl/lane_reader.sv",
    "build/release21/src/rtl/lane_group.sv",
    "build/release21/src/rtl/steering_crossbar.sv",
    "build/release21/src/rtl/schedule_ram.sv",
    "build/release21/src/rtl/step_barrier.sv",
    "build/release21/src/rtl/latency_queue.sv",
    "build/release21/src/rtl/register_file.sv",
    "build/release21/src/rtl/register_port.sv",
    "build/release21/src/rtl/link_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_rxa",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_rxb",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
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
      "port": "rst_rxa_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "link_sync_compact_tb",
    "files": [
      "build/release21/src/tb/link_sync_tb.sv",
      "tb/link_sync_compact_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=barrier",
      "+test=schedule",
      "+test=dma",
      "+test=registers",
      "+test=errors",
      "+test=resets",
      "+test=sweep",
      "+test=realign",
      "+test=window",
      "+test=status",
      "+test=workload +cfg_period_ns=10"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/plan.rst",
  "model": "build/release21/src/model/link_sync_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/release21.tcl",
    "sdc": [
      "constraints/grade_1100/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
