{
  "top": "link_sync",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/time_base.sv",
    "rtl/rx_time_base.sv",
    "rtl/lane_receiver.sv",
    "rtl/lane_buffer_ram.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_reader.sv",
    "rtl/lane_group.sv",
    "rtl/steering_crossbar.sv",
    "rtl/schedule_ram.sv",
    "rtl/step_barrier.sv",
    "rtl/latency_queue.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/link_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rxa",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rxb",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "link_sync_tb",
    "files": [
      "tb/link_sync_tb.sv"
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
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/link_sync_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
