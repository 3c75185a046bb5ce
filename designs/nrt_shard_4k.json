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
      "build/g4k/eco2/src/rtl/nrt_command_issue.sv",
      "build/g4k/eco2/src/rtl/nrt_counter.sv",
      "build/g4k/eco2/src/rtl/nrt_header.sv",
      "build/g4k/eco2/src/rtl/nrt_interface_table.sv",
      "build/g4k/eco2/src/rtl/nrt_mgmt_bridge.sv",
      "build/g4k/eco2/src/rtl/nrt_pipe_port.sv",
      "build/g4k/eco2/src/rtl/nrt_ram_256x64.sv",
      "build/g4k/eco2/src/rtl/nrt_registers.sv",
      "build/g4k/eco2/src/rtl/nrt_reset_sync.sv",
      "build/g4k/eco2/src/rtl/nrt_sync.sv",
      "build/g4k/eco2/src/rtl/nrt_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "build/g4k/eco2/src/model/nrt_model_pkg.sv",
      "build/g4k/eco2/src/tb/nrt_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=commands",
      "+test=hotspot",
      "+test=errors",
      "+test=core_reset +scan_clear",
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
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nrt_shard/config.mk",
    "sdc": [
      "constraints/nrt_shard_4k.func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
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
