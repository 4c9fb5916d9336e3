{
  "top": "dtf_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/tile/period_delay.sv",
    "rtl/tile/fit_multiplier.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/seed_buffers.sv",
    "rtl/tile/fit_engine.sv",
    "rtl/tile/dtf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_unit_tb",
    "files": [
      "tests/tile/tile_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_unit"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+case=tile5",
      "+case=tile2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings_lp.tcl",
    "sdc": [
      "constraints/tile_lp/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
