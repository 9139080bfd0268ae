{
  "top": "ackee_dir",
  "files": [
    "build/eco/src/rtl/ackee_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/tracker_ram.sv",
    "build/eco/src/rtl/snoop_ram.sv",
    "build/eco/src/rtl/host_ingress.sv",
    "build/eco/src/rtl/recall_check.sv",
    "build/eco/src/rtl/hold_queue.sv",
    "build/eco/src/rtl/bank_dispatch.sv",
    "build/eco/src/rtl/tracker_bank.sv",
    "build/eco/src/rtl/result_merge.sv",
    "build/eco/src/rtl/device_port.sv",
    "build/eco/src/rtl/recall_table.sv",
    "build/eco/src/rtl/snoop_queue.sv",
    "build/eco/src/rtl/core_regs.sv",
    "build/eco/src/rtl/sensor_if.sv",
    "build/eco/src/rtl/reg_block.sv",
    "build/eco/src/rtl/ackee_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.832,
      "target_ns": 0.832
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
      "build/eco/src/tb/ackee_dir_ref.sv",
      "build/eco/src/tb/ackee_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,limits",
      "+test=registers,err_clear +reg_period_ns=10.816",
      "+test=recall",
      "+test=device",
      "+test=device_progress",
      "+test=errors,err_saturate",
      "+test=reset_core",
      "+test=reset_reg +reg_period_ns=10.07",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/ackee_dir_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rel13/config.mk",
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
