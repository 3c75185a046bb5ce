{
  "top": "nrt_top",
  "files": [
    "build/g4k/eco3/src/rtl/nrt_pkg.sv",
    "build/g4k/eco3/src/rtl/nrt_clock_gate.sv",
    "build/g4k/eco3/src/rtl/nrt_command_issue.sv",
    "build/g4k/eco3/src/rtl/nrt_counter.sv",
    "build/g4k/eco3/src/rtl/nrt_header.sv",
    "build/g4k/eco3/src/rtl/nrt_interface_table.sv",
    "build/g4k/eco3/src/rtl/nrt_mgmt_bridge.sv",
    "build/g4k/eco3/src/rtl/nrt_pipe_port.sv",
    "build/g4k/eco3/src/rtl/nrt_ram_256x128.sv",
    "build/g4k/eco3/src/rtl/nrt_ram_256x64.sv",
    "build/g4k/eco3/src/rtl/nrt_registers.sv",
    "build/g4k/eco3/src/rtl/nrt_reset_sync.sv",
    "build/g4k/eco3/src/rtl/nrt_shard.sv",
    "build/g4k/eco3/src/rtl/nrt_shard_command.sv",
    "build/g4k/eco3/src/rtl/nrt_shard_lookup.sv",
    "build/g4k/eco3/src/rtl/nrt_station.sv",
    "build/g4k/eco3/src/rtl/nrt_sync.sv",
    "build/g4k/eco3/src/rtl/nrt_top.sv"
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
      "build/g4k/eco3/src/model/nrt_model_pkg.sv",
      "build/g4k/eco3/src/tb/nrt_tb.sv"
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
      "+test=core_reset +scan_clear +release_sweep",
      "+test=mgmt_reset",
      "+test=cross_reset",
      "+test=wait_saturation",
      "+test=if_capture",
      "+test=if_overrun",
      "+test=beyond_table"
    ],
    "defines": [
      "NRT_ENTRIES_PER_SHARD=1024"
    ]
  },
  "spec": null,
  "model": "build/g4k/eco3/src/model/nrt_model_pkg.sv",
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
  },
  "defines": [
    "NRT_ENTRIES_PER_SHARD=1024"
  ]
}
