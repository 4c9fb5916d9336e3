{
  "top": "dtf_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sync_2ff_async.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_stretch.sv",
    "rtl/tile/period_delay.sv",
    "rtl/tile/fit_multiplier.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/seed_buffers.sv",
    "rtl/tile/fit_engine.sv",
    "rtl/tile/dtf_tile.sv",
    "rtl/core/bank_state.sv",
    "rtl/core/ca_linker.sv",
    "rtl/core/cand_out.sv",
    "rtl/core/doublet_builder.sv",
    "rtl/core/dtf_core.sv",
    "rtl/core/hit_loader.sv",
    "rtl/core/isolation.sv",
    "rtl/core/list_follower.sv",
    "rtl/core/phi_sweep.sv",
    "rtl/core/sat_counter.sv",
    "rtl/core/seed_dispatch.sv",
    "rtl/core/seed_sender.sv",
    "rtl/core/sram_port.sv",
    "rtl/core/strip_check.sv",
    "rtl/core/strip_loader.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/dtf_top.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/mbist.sv",
    "rtl/top/sram_128x64.sv",
    "rtl/top/sram_256x32.sv",
    "rtl/top/sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "tb/ahb_master.sv",
      "tb/jtag_master.sv",
      "tb/case_player.sv",
      "tb/dtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=bist_tap +sram_fault=u_doublet_list_12:200:63:0",
      "+test=tap_regs,bist_ahb",
      "+test=chained_passes,last_seed,short_bitmaps,in_flight,status_pending,bank_budget,list_limit",
      "+test=dropped"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dtf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "dtf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings_900.tcl",
    "sdc": [
      "constraints/top_900/func.sdc"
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
