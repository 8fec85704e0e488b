{
  "top": "pfl_top",
  "files": [
    "build/pfl_top_eco2/src/rtl/pfl_pkg.sv",
    "build/pfl_top_eco2/src/rtl/pfl_clock_gate.sv",
    "build/pfl_top_eco2/src/rtl/pfl_sync.sv",
    "build/pfl_top_eco2/src/rtl/pfl_reset_sync.sv",
    "build/pfl_top_eco2/src/rtl/pfl_sram_128x64.sv",
    "build/pfl_top_eco2/src/rtl/pfl_region_*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_loader*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_link_*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_label_*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_sort*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_subtract*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_record_*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_tile*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_top*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_feeder_*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_drain_*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_apb*.sv",
    "build/pfl_top_eco2/src/rtl/pfl_core_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfl_top_tb",
    "files": [
      "build/pfl_top_eco2/src/tb/pfl_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pfl_top_eco2/src/tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=short_regions",
      "+test=core_reset",
      "+test=short_core_reset",
      "+test=apb_reset",
      "+test=apply",
      "+test=framing",
      "+test=parity",
      "+test=registers",
      "+test=link",
      "+test=drain",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/pfl_top_eco2/src/model/pfl_stream_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/pfl_top_eco2/src/rtl/sim/fakeregfile_128x64.v"
    },
    {
      "name": "pfl_tile",
      "hardened": "designs/pfl_tile.json"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/pfl_top.tcl",
    "sdc": [
      "constraints/pfl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
