{
  "top": "nrt_top",
  "files": [
    "rtl/nrt_pkg.sv",
    "rtl/nrt_clock_gate.sv",
    "rtl/nrt_command_issue.sv",
    "rtl/nrt_counter.sv",
    "rtl/nrt_header.sv",
    "rtl/nrt_interface_table.sv",
    "rtl/nrt_mgmt_bridge.sv",
    "rtl/nrt_pipe_port.sv",
    "rtl/nrt_ram_256x128.sv",
    "rtl/nrt_ram_256x64.sv",
    "rtl/nrt_registers.sv",
    "rtl/nrt_reset_sync.sv",
    "rtl/nrt_shard.sv",
    "rtl/nrt_shard_command.sv",
    "rtl/nrt_shard_lookup.sv",
    "rtl/nrt_station.sv",
    "rtl/nrt_sync.sv",
    "rtl/nrt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_mgmt",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nrt_tb",
    "files": [
      "model/nrt_model_pkg.sv",
      "tb/nrt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=commands",
      "+test=hotspot",
      "+test=errors",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=cross_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=wait_saturation"
    ]
  },
  "spec": null,
  "model": "model/nrt_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "nrt_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nrt_top/config.mk",
    "sdc": [
      "constraints/nrt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
