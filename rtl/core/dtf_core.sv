// Crossing pipeline of the engine: loaders, sweep, builders, linker, dispatch, check
module dtf_core (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // hit streams
  input  logic [3:0]     hit_valid,
  output logic [3:0]     hit_ready,
  input  logic [255:0]   hit_data,
  input  logic [3:0]     hit_last,

  // strip stream
  input  logic           strip_valid,
  output logic           strip_ready,
  input  logic [31:0]    strip_data,
  input  logic           strip_last,

  // candidate stream
  output logic           cand_valid,
  input  logic           cand_ready,
  output logic [127:0]   cand_data,

  // configuration
  input  logic           cfg_enable,
  input  logic [47:0]    cfg_phi_win,
  input  logic [47:0]    cfg_zmin,
  input  logic [47:0]    cfg_zmax,
  input  logic [3:0]     cfg_sweep_lead,
  input  logic [11:0]    cfg_slope_tol,
  input  logic [8:0]     cfg_chi2_max,
  input  logic [12:0]    cfg_kappa_max,
  input  logic [2:0]     cfg_strip_max,
  input  logic [15:0]    cfg_iso_max,
  input  logic [9:0]     cfg_deadline,

  // counters and status
  input  logic [9:0]     cnt_clear,
  output logic [63:0]    cnt_hit_drop,
  output logic [15:0]    cnt_strip_drop,
  output logic [15:0]    cnt_group_drop,
  output logic [15:0]    cnt_list_drop,
  output logic [15:0]    cnt_quad_drop,
  output logic [15:0]    cnt_cand_drop,
  output logic [31:0]    cnt_fits,
  output logic [14:0]    crossing_number,
  output logic           load_partial,
  output logic [1:0]     bank_busy,
  output logic           cand_pending,
  output logic           idle,
  input  logic           bist_hold,

  // hit tables, index 2*layer+bank
  output logic [7:0]     ht_ce,
  output logic [7:0]     ht_we,
  output logic [55:0]    ht_addr,
  output logic [511:0]   ht_wd,
  input  logic [511:0]   ht_rd,

  // doublet lists 01, 12, 23
  output logic [2:0]     dl_ce,
  output logic [2:0]     dl_we,
  output logic [23:0]    dl_addr,
  output logic [191:0]   dl_wd,
  input  logic [191:0]   dl_rd,

  // neighbor lists in, out
  output logic [1:0]     nl_ce,
  output logic [1:0]     nl_we,
  output logic [15:0]    nl_addr,
  output logic [63:0]    nl_wd,
  input  logic [63:0]    nl_rd,

  // fitter tiles
  output logic [7:0]     seed_valid,
  output logic [287:0]   seed_data,
  input  logic [7:0]     seed_credit,
  input  logic [7:0]     res_valid,
  input  logic [383:0]   res_data
);

endmodule
