{
  "top": "ackee_dir",
  "files": [
    "rtl/ackee_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/tracker_ram.sv",
    "rtl/snoop_ram.sv",
    "rtl/host_ingress.sv",
    "rtl/recall_check.sv",
    "rtl/hold_queue.sv",
    "rtl/bank_dispatch.sv",
    "rtl/tracker_bank.sv",
    "rtl/result_merge.sv",
    "rtl/device_port.sv",
    "rtl/recall_table.sv",
    "rtl/snoop_queue.sv",
    "rtl/core_regs.sv",
    "rtl/sensor_if.sv",
    "rtl/reg_block.sv",
    "rtl/ackee_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ackee_dir_tb",
    "files": [
      "tb/ackee_dir_ref.sv",
      "tb/ackee_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,limits",
      "+test=registers",
      "+test=recall",
      "+test=device",
      "+test=device_progress",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_reg +reg_period_ns=10.07",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ackee_dir_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ackee_dir_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
