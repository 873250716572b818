{
  "top": "peach_xip",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/host_port.sv",
    "rtl/bank_crossbar.sv",
    "rtl/cache_bank.sv",
    "rtl/decode_lane.sv",
    "rtl/code_table.sv",
    "rtl/record_parser.sv",
    "rtl/flash_interface.sv",
    "rtl/offset_cache.sv",
    "rtl/miss_unit.sv",
    "rtl/fill_engine.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/peach_xip.sv"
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
      "tb/axi_host.sv",
      "tb/flash_model.sv",
      "tb/ring_driver.sv",
      "tb/peach_xip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=hits",
      "+test=stream",
      "+test=fill",
      "+test=bursts",
      "+test=corrupt",
      "+test=config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=invalidate",
      "+test=review",
      "+test=protocol",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/axi.py",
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