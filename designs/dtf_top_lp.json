{
  "top": "dtf_top",
  "files": [
    "build/eco1/src/rtl/common/clock_gate.sv",
    "build/eco1/src/rtl/common/sync_2ff.sv",
    "build/eco1/src/rtl/common/sync_2ff_async.sv",
    "build/eco1/src/rtl/common/reset_sync.sv",
    "build/eco1/src/rtl/common/reset_stretch.sv",
    "build/eco1/src/rtl/tile/period_delay.sv",
    "build/eco1/src/rtl/tile/fit_multiplier.sv",
    "build/eco1/src/rtl/tile/tile_config.sv",
    "build/eco1/src/rtl/tile/seed_buffers.sv",
    "build/eco1/src/rtl/tile/fit_engine.sv",
    "build/eco1/src/rtl/tile/dtf_tile.sv",
    "build/eco1/src/rtl/core/bank_state.sv",
    "build/eco1/src/rtl/core/ca_linker.sv",
    "build/eco1/src/rtl/core/cand_out.sv",
    "build/eco1/src/rtl/core/doublet_builder.sv",
    "build/eco1/src/rtl/core/dtf_core.sv",
    "build/eco1/src/rtl/core/hit_loader.sv",
    "build/eco1/src/rtl/core/isolation.sv",
    "build/eco1/src/rtl/core/list_follower.sv",
    "build/eco1/src/rtl/core/phi_sweep.sv",
    "build/eco1/src/rtl/core/sat_counter.sv",
    "build/eco1/src/rtl/core/seed_dispatch.sv",
    "build/eco1/src/rtl/core/seed_sender.sv",
    "build/eco1/src/rtl/core/sram_port.sv",
    "build/eco1/src/rtl/core/strip_check.sv",
    "build/eco1/src/rtl/core/strip_loader.sv",
    "build/eco1/src/rtl/top/ahb_slave.sv",
    "build/eco1/src/rtl/top/core_regs.sv",
    "build/eco1/src/rtl/top/dtf_top.sv",
    "build/eco1/src/rtl/top/jtag_tap.sv",
    "build/eco1/src/rtl/top/mbist.sv",
    "build/eco1/src/rtl/top/sram_128x64.sv",
    "build/eco1/src/rtl/top/sram_256x32.sv",
    "build/eco1/src/rtl/top/sram_256x64.sv"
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
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtf_tb",
    "files": [
      "build/eco1/src/tb/ahb_master.sv",
      "build/eco1/src/tb/jtag_master.sv",
      "build/eco1/src/tb/case_player.sv",
      "build/eco1/src/tb/dtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=single_quads +case=single_quads",
      "+test=empty_overfull +case=empty_overfull",
      "+test=bitmaps +case=bitmaps",
      "+test=cand_stall +case=cand_stall",
      "+test=random +case=random",
      "+test=tilecfg +case=tile_cfg",
      "+test=resets +case=resets",
      "+test=bist_ahb",
      "+test=bist_tap +sram_fault=u_doublet_list_12:200:63:0",
      "+test=tap_regs",
      "+test=dropped"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/dtf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "dtf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings_lp.tcl",
    "sdc": [
      "constraints/top_lp/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fits_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
