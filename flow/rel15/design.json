{
  "top": "ackee_dir",
  "files": [
    "build/rel15/src/rtl/ackee_pkg.sv",
    "build/rel15/src/rtl/sync_2ff.sv",
    "build/rel15/src/rtl/reset_sync.sv",
    "build/rel15/src/rtl/clock_gate.sv",
    "build/rel15/src/rtl/tracker_ram.sv",
    "build/rel15/src/rtl/snoop_ram.sv",
    "build/rel15/src/rtl/host_ingress.sv",
    "build/rel15/src/rtl/recall_check.sv",
    "build/rel15/src/rtl/hold_queue.sv",
    "build/rel15/src/rtl/bank_dispatch.sv",
    "build/rel15/src/rtl/tracker_bank.sv",
    "build/rel15/src/rtl/result_merge.sv",
    "build/rel15/src/rtl/device_port.sv",
    "build/rel15/src/rtl/recall_table.sv",
    "build/rel15/src/rtl/snoop_queue.sv",
    "build/rel15/src/rtl/core_regs.sv",
    "build/rel15/src/rtl/sensor_if.sv",
    "build/rel15/src/rtl/reg_block.sv",
    "build/rel15/src/rtl/ackee_dir.sv"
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
      "build/rel15/src/tb/ackee_dir_ref.sv",
      "build/rel15/src/tb/ackee_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,limits",
      "+test=registers,err_clear +reg_period_ns=10.816",
      "+test=recall",
      "+test=device,device_progress",
      "+test=errors,err_saturate",
      "+test=reset_core",
      "+test=reset_reg +reg_period_ns=10.07",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=recall_again,slice_reset,bank_stream,hold_age,bank_rate,replay_join,catch_banks,pause_ways,release_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rel15/src/tb/ackee_dir_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rel15/config.mk",
    "sdc": [
      "constraints/rel13/ackee_dir_func.sdc"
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
