{
  "top": "nrt_top",
  "files": [
    "build/eco3/src/rtl/nrt_pkg.sv",
    "build/eco3/src/rtl/nrt_clock_gate.sv",
    "build/eco3/src/rtl/nrt_command_issue.sv",
    "build/eco3/src/rtl/nrt_counter.sv",
    "build/eco3/src/rtl/nrt_header.sv",
    "build/eco3/src/rtl/nrt_interface_table.sv",
    "build/eco3/src/rtl/nrt_mgmt_bridge.sv",
    "build/eco3/src/rtl/nrt_pipe_port.sv",
    "build/eco3/src/rtl/nrt_ram_256x128.sv",
    "build/eco3/src/rtl/nrt_ram_256x64.sv",
    "build/eco3/src/rtl/nrt_registers.sv",
    "build/eco3/src/rtl/nrt_reset_sync.sv",
    "build/eco3/src/rtl/nrt_shard.sv",
    "build/eco3/src/rtl/nrt_shard_command.sv",
    "build/eco3/src/rtl/nrt_shard_lookup.sv",
    "build/eco3/src/rtl/nrt_station.sv",
    "build/eco3/src/rtl/nrt_sync.sv",
    "build/eco3/src/rtl/nrt_top.sv"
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
      "build/eco3/src/model/nrt_model_pkg.sv",
      "build/eco3/src/tb/nrt_tb.sv"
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
      "+test=core_reset +release_sweep",
      "+test=mgmt_reset",
      "+test=cross_reset",
      "+test=random +seed=1",
      "+test=wait_saturation",
      "+test=if_capture",
      "+test=if_overrun"
    ]
  },
  "spec": null,
  "model": "build/eco3/src/model/nrt_model_pkg.sv",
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
