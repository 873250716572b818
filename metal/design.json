{
  "top": "peach_xip",
  "files": [
    "build/peach_xip_metal/rtl/reset_sync.sv",
    "build/peach_xip_metal/rtl/bit_sync.sv",
    "build/peach_xip_metal/rtl/clock_gate.sv",
    "build/peach_xip_metal/rtl/sram_256x128.sv",
    "build/peach_xip_metal/rtl/sram_256x64.sv",
    "build/peach_xip_metal/rtl/sram_256x32.sv",
    "build/peach_xip_metal/rtl/host_port.sv",
    "build/peach_xip_metal/rtl/bank_crossbar.sv",
    "build/peach_xip_metal/rtl/cache_bank.sv",
    "build/peach_xip_metal/rtl/decode_lane.sv",
    "build/peach_xip_metal/rtl/code_table.sv",
    "build/peach_xip_metal/rtl/record_parser.sv",
    "build/peach_xip_metal/rtl/flash_interface.sv",
    "build/peach_xip_metal/rtl/offset_cache.sv",
    "build/peach_xip_metal/rtl/miss_unit.sv",
    "build/peach_xip_metal/rtl/fill_engine.sv",
    "build/peach_xip_metal/rtl/ring_node.sv",
    "build/peach_xip_metal/rtl/config_sync.sv",
    "build/peach_xip_metal/rtl/peach_xip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peach_xip_tb",
    "files": [
      "build/peach_xip_metal/tb/axi_host.sv",
      "build/peach_xip_metal/tb/flash_model.sv",
      "build/peach_xip_metal/tb/ring_driver.sv",
      "build/peach_xip_metal/tb/peach_xip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=hits +range=directed",
      "+test=stream",
      "+test=fill",
      "+test=bursts",
      "+test=corrupt",
      "+test=config",
      "+test=core_reset +range=core_reset",
      "+test=ring_reset +range=ring_reset",
      "+test=invalidate +range=traffic",
      "+test=review +priority",
      "+test=protocol",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ranges.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": 5
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Executing Compressed Programs on An Embedded RISC Architecture"
    ]
  }
}
