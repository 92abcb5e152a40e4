{
  "top": "eie_engine",
  "files": [
    "rtl/eie_recompute_pkg.sv",
    "rtl/eie_sync.sv",
    "rtl/eie_reset_sync.sv",
    "rtl/eie_clock_gate.sv",
    "rtl/eie_sram.sv",
    "rtl/eie_fma.sv",
    "rtl/eie_lane.sv",
    "rtl/eie_directory.sv",
    "rtl/eie_cache.sv",
    "rtl/eie_regfile.sv",
    "rtl/eie_step.sv",
    "rtl/eie_seed.sv",
    "rtl/eie_fill.sv",
    "rtl/eie_schedule.sv",
    "rtl/eie_operand.sv",
    "rtl/eie_refill_writer.sv",
    "rtl/eie_sequencer.sv",
    "rtl/eie_scratch.sv",
    "rtl/eie_revision.sv",
    "rtl/eie_ahb_slave.sv",
    "rtl/eie_ahb_registers.sv",
    "rtl/eie_ahb.sv",
    "rtl/eie_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eie_engine_tb",
    "files": [
      "tb/eie_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=hits",
      "+test=workload",
      "+test=recompute",
      "+test=lru",
      "+test=preload",
      "+test=fills",
      "+test=rejects",
      "+test=resets",
      "+test=reset_cycles",
      "+test=backpressure",
      "+test=registers",
      "+test=datapath"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eie_model/engine.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/eie_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_recompute_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
