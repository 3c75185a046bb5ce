{
  "top": "nrt_shard",
  "files": [
    "rtl/nrt_pkg.sv",
    "rtl/nrt_clock_gate.sv",
    "rtl/nrt_ram_256x128.sv",
    "rtl/nrt_station.sv",
    "rtl/nrt_shard_lookup.sv",
    "rtl/nrt_shard_command.sv",
    "rtl/nrt_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nrt_tb",
    "files": [
      "rtl/nrt_command_issue.sv",
      "rtl/nrt_counter.sv",
      "rtl/nrt_header.sv",
      "rtl/nrt_interface_table.sv",
      "rtl/nrt_mgmt_bridge.sv",
      "rtl/nrt_pipe_port.sv",
      "rtl/nrt_ram_256x64.sv",
      "rtl/nrt_registers.sv",
      "rtl/nrt_reset_sync.sv",
      "rtl/nrt_sync.sv",
      "rtl/nrt_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "model/nrt_model_pkg.sv",
      "tb/nrt_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_shard0",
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
      "+test=random +seed=2"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nrt_shard/config.mk",
    "sdc": [
      "constraints/nrt_shard.func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
