// Disappearing-track finder engine: pipeline, fitter tiles, SRAMs, register block, BIST and TAP
module dtf_top (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          hit0_valid,
  output logic          hit0_ready,
  input  logic [63:0]   hit0_data,
  input  logic          hit0_last,
  input  logic          hit1_valid,
  output logic          hit1_ready,
  input  logic [63:0]   hit1_data,
  input  logic          hit1_last,
  input  logic          hit2_valid,
  output logic          hit2_ready,
  input  logic [63:0]   hit2_data,
  input  logic          hit2_last,
  input  logic          hit3_valid,
  output logic          hit3_ready,
  input  logic [63:0]   hit3_data,
  input  logic          hit3_last,

  input  logic          strip_valid,
  output logic          strip_ready,
  input  logic [31:0]   strip_data,
  input  logic          strip_last,

  output logic          cand_valid,
  input  logic          cand_ready,
  output logic [127:0]  cand_data,

  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  input  logic          jtag_tck,
  input  logic          jtag_trst_n,
  input  logic          jtag_tms,
  input  logic          jtag_tdi,
  output logic          jtag_tdo,
  output logic          jtag_tdo_en,

  input  logic          scan_en,
  // Chains 0 to 3 are stitched into the top level after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  // Resets
  logic          core_rst_sync_n;
  logic          core_rst_n;
  logic          fabric_rst_n;

  reset_sync u_reset_sync_core (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_sync_n)
  );

  reset_stretch #(
    .CYCLES (8)
  ) u_reset_stretch (
    .clk       (clk),
    .rst_n_in  (core_rst_sync_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_sync_fabric (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .rst_n_sync  (fabric_rst_n)
  );

  // Scan controls
  logic          test_mode;
  logic          test_shift;

  assign test_shift    = scan_en & test_mode;
  assign scan_out[3:0] = 4'b0000;

  // Tile chains end on a negative-level lockup latch, so their outputs change half a cycle
  // late. Holding them low outside scan shift keeps them out of the functional output budget.
  logic [35:4] tile_scan_out;

  assign scan_out[35:4] = tile_scan_out & {32{test_shift}};

  // The far tiles' chains start up to 700 um from their ports. Opening the inputs only in scan shift
  // keeps those routes out of the core clock's timing in the other modes, as for the outputs.
  logic [35:4] tile_scan_in;

  assign tile_scan_in = scan_in[35:4] & {32{test_shift}};

  // Pipeline
  logic [3:0]    hit_ready;
  logic          cfg_enable;
  logic [47:0]   cfg_phi_win;
  logic [47:0]   cfg_zmin;
  logic [47:0]   cfg_zmax;
  logic [3:0]    cfg_sweep_lead;
  logic [11:0]   cfg_slope_tol;
  logic [8:0]    cfg_chi2_max;
  logic [12:0]   cfg_kappa_max;
  logic [2:0]    cfg_strip_max;
  logic [15:0]   cfg_iso_max;
  logic [9:0]    cfg_deadline;
  logic [9:0]    cnt_clear;
  logic [63:0]   cnt_hit_drop;
  logic [15:0]   cnt_strip_drop;
  logic [15:0]   cnt_group_drop;
  logic [15:0]   cnt_list_drop;
  logic [15:0]   cnt_quad_drop;
  logic [15:0]   cnt_cand_drop;
  logic [31:0]   cnt_fits;
  logic [4:0]    drop_seen;
  logic [14:0]   crossing_number;
  logic          load_partial;
  logic [1:0]    bank_busy;
  logic          cand_pending;
  logic          core_idle;
  logic          bist_hold;
  logic [7:0]    ht_ce;
  logic [7:0]    ht_we;
  logic [55:0]   ht_addr;
  logic [511:0]  ht_wd;
  logic [511:0]  ht_rd;
  logic [2:0]    dl_ce;
  logic [2:0]    dl_we;
  logic [23:0]   dl_addr;
  logic [191:0]  dl_wd;
  logic [191:0]  dl_rd;
  logic [1:0]    nl_ce;
  logic [1:0]    nl_we;
  logic [15:0]   nl_addr;
  logic [63:0]   nl_wd;
  logic [63:0]   nl_rd;
  logic [7:0]    seed_valid;
  logic [287:0]  seed_data;
  logic [7:0]    seed_credit;
  logic [7:0]    res_valid;
  logic [383:0]  res_data;

  dtf_core u_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_shift),
    .hit_valid       ({hit3_valid, hit2_valid, hit1_valid, hit0_valid}),
    .hit_ready       (hit_ready),
    .hit_data        ({hit3_data, hit2_data, hit1_data, hit0_data}),
    .hit_last        ({hit3_last, hit2_last, hit1_last, hit0_last}),
    .strip_valid     (strip_valid),
    .strip_ready     (strip_ready),
    .strip_data      (strip_data),
    .strip_last      (strip_last),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .cfg_enable      (cfg_enable),
    .cfg_phi_win     (cfg_phi_win),
    .cfg_zmin        (cfg_zmin),
    .cfg_zmax        (cfg_zmax),
    .cfg_sweep_lead  (cfg_sweep_lead),
    .cfg_slope_tol   (cfg_slope_tol),
    .cfg_chi2_max    (cfg_chi2_max),
    .cfg_kappa_max   (cfg_kappa_max),
    .cfg_strip_max   (cfg_strip_max),
    .cfg_iso_max     (cfg_iso_max),
    .cfg_deadline    (cfg_deadline),
    .cnt_clear       (cnt_clear),
    .cnt_hit_drop    (cnt_hit_drop),
    .cnt_strip_drop  (cnt_strip_drop),
    .cnt_group_drop  (cnt_group_drop),
    .cnt_list_drop   (cnt_list_drop),
    .cnt_quad_drop   (cnt_quad_drop),
    .cnt_cand_drop   (cnt_cand_drop),
    .cnt_fits        (cnt_fits),
    .drop_seen       (drop_seen),
    .crossing_number (crossing_number),
    .load_partial    (load_partial),
    .bank_busy       (bank_busy),
    .cand_pending    (cand_pending),
    .idle            (core_idle),
    .bist_hold       (bist_hold),
    .ht_ce           (ht_ce),
    .ht_we           (ht_we),
    .ht_addr         (ht_addr),
    .ht_wd           (ht_wd),
    .ht_rd           (ht_rd),
    .dl_ce           (dl_ce),
    .dl_we           (dl_we),
    .dl_addr         (dl_addr),
    .dl_wd           (dl_wd),
    .dl_rd           (dl_rd),
    .nl_ce           (nl_ce),
    .nl_we           (nl_we),
    .nl_addr         (nl_addr),
    .nl_wd           (nl_wd),
    .nl_rd           (nl_rd),
    .seed_valid      (seed_valid),
    .seed_data       (seed_data),
    .seed_credit     (seed_credit),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

  assign hit0_ready = hit_ready[0];
  assign hit1_ready = hit_ready[1];
  assign hit2_ready = hit_ready[2];
  assign hit3_ready = hit_ready[3];

  // Memory BIST
  logic          bist_start_register;
  logic          bist_start_tap;
  logic [31:0]   bist_status;
  logic          bist_select;
  logic [12:0]   bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic          bist_data;

  mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_shift),
    .start_register   (bist_start_register),
    .start_tap        (bist_start_tap),
    .status           (bist_status),
    .core_idle        (core_idle),
    .load_partial     (load_partial),
    .bank_busy        (bank_busy),
    .cand_pending     (cand_pending),
    .bist_hold        (bist_hold),
    .mem_select       (bist_select),
    .mem_ce           (bist_ce),
    .mem_we           (bist_we),
    .mem_addr         (bist_addr),
    .mem_data         (bist_data),
    .hit_table_rd     (ht_rd),
    .doublet_list_rd  (dl_rd),
    .neighbor_list_rd (nl_rd)
  );

  // Hit tables
  sram_128x64 u_hit_table_L0a (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (ht_ce[0]),
    .we          (ht_we[0]),
    .addr        (ht_addr[6:0]),
    .wd          (ht_wd[63:0]),
    .rd          (ht_rd[63:0]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wd     ({64{bist_data}})
  );

  sram_128x64 u_hit_table_L0b (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (ht_ce[1]),
    .we          (ht_we[1]),
    .addr        (ht_addr[13:7]),
    .wd          (ht_wd[127:64]),
    .rd          (ht_rd[127:64]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wd     ({64{bist_data}})
  );

  sram_128x64 u_hit_table_L1a (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (ht_ce[2]),
    .we          (ht_we[2]),
    .addr        (ht_addr[20:14]),
    .wd          (ht_wd[191:128]),
    .rd          (ht_rd[191:128]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[2]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wd     ({64{bist_data}})
  );

  sram_128x64 u_hit_table_L1b (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (ht_ce[3]),
    .we          (ht_we[3]),
    .addr        (ht_addr[27:21]),
    .wd          (ht_wd[255:192]),
    .rd          (ht_rd[255:192]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[3]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wd     ({64{bist_data}})
  );

  sram_128x64 u_hit_table_L2a (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (ht_ce[4]),
    .we          (ht_we[4]),
    .addr        (ht_addr[34:28]),
    .wd          (ht_wd[319:256]),
    .rd          (ht_rd[319:256]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[4]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wd     ({64{bist_data}})
  );

  sram_128x64 u_hit_table_L2b (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (ht_ce[5]),
    .we          (ht_we[5]),
    .addr        (ht_addr[41:35]),
    .wd          (ht_wd[383:320]),
    .rd          (ht_rd[383:320]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[5]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wd     ({64{bist_data}})
  );

  sram_128x64 u_hit_table_L3a (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (ht_ce[6]),
    .we          (ht_we[6]),
    .addr        (ht_addr[48:42]),
    .wd          (ht_wd[447:384]),
    .rd          (ht_rd[447:384]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[6]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wd     ({64{bist_data}})
  );

  sram_128x64 u_hit_table_L3b (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (ht_ce[7]),
    .we          (ht_we[7]),
    .addr        (ht_addr[55:49]),
    .wd          (ht_wd[511:448]),
    .rd          (ht_rd[511:448]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[7]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wd     ({64{bist_data}})
  );

  // Doublet lists
  sram_256x64 u_doublet_list_01 (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (dl_ce[0]),
    .we          (dl_we[0]),
    .addr        (dl_addr[7:0]),
    .wd          (dl_wd[63:0]),
    .rd          (dl_rd[63:0]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[8]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     ({64{bist_data}})
  );

  sram_256x64 u_doublet_list_12 (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (dl_ce[1]),
    .we          (dl_we[1]),
    .addr        (dl_addr[15:8]),
    .wd          (dl_wd[127:64]),
    .rd          (dl_rd[127:64]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[9]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     ({64{bist_data}})
  );

  sram_256x64 u_doublet_list_23 (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (dl_ce[2]),
    .we          (dl_we[2]),
    .addr        (dl_addr[23:16]),
    .wd          (dl_wd[191:128]),
    .rd          (dl_rd[191:128]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[10]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     ({64{bist_data}})
  );

  // Neighbor lists
  sram_256x32 u_neighbor_list_in (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (nl_ce[0]),
    .we          (nl_we[0]),
    .addr        (nl_addr[7:0]),
    .wd          (nl_wd[31:0]),
    .rd          (nl_rd[31:0]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[11]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     ({32{bist_data}})
  );

  sram_256x32 u_neighbor_list_out (
    .clk         (clk),
    .test_shift  (test_shift),
    .ce          (nl_ce[1]),
    .we          (nl_we[1]),
    .addr        (nl_addr[15:8]),
    .wd          (nl_wd[63:32]),
    .rd          (nl_rd[63:32]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[12]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     ({32{bist_data}})
  );

  // Register block and AHB front end
  logic          ahb_req;
  logic [9:0]    ahb_addr;
  logic          ahb_write;
  logic [31:0]   ahb_wdata;
  logic          ahb_ack;
  logic [31:0]   ahb_rdata;
  logic          ahb_in_reset;
  logic          tap_bist_req;
  logic          tap_bist_ack;
  logic          tap_in_reset;
  logic          tap_status_req;
  logic          tap_status_ack;
  logic [31:0]   tap_status;
  logic          tile_cfg_valid;
  logic [5:0]    tile_cfg_addr;
  logic [15:0]   tile_cfg_data;

  core_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ahb_req             (ahb_req),
    .ahb_addr            (ahb_addr),
    .ahb_write           (ahb_write),
    .ahb_wdata           (ahb_wdata),
    .ahb_ack             (ahb_ack),
    .ahb_rdata           (ahb_rdata),
    .ahb_in_reset        (ahb_in_reset),
    .tap_bist_req        (tap_bist_req),
    .tap_bist_ack        (tap_bist_ack),
    .tap_in_reset        (tap_in_reset),
    .tap_status_req      (tap_status_req),
    .tap_status_ack      (tap_status_ack),
    .tap_status          (tap_status),
    .bist_start_register (bist_start_register),
    .bist_start_tap      (bist_start_tap),
    .bist_status         (bist_status),
    .cfg_enable          (cfg_enable),
    .cfg_phi_win         (cfg_phi_win),
    .cfg_zmin            (cfg_zmin),
    .cfg_zmax            (cfg_zmax),
    .cfg_sweep_lead      (cfg_sweep_lead),
    .cfg_slope_tol       (cfg_slope_tol),
    .cfg_chi2_max        (cfg_chi2_max),
    .cfg_kappa_max       (cfg_kappa_max),
    .cfg_strip_max       (cfg_strip_max),
    .cfg_iso_max         (cfg_iso_max),
    .cfg_deadline        (cfg_deadline),
    .cnt_clear           (cnt_clear),
    .cnt_hit_drop        (cnt_hit_drop),
    .cnt_strip_drop      (cnt_strip_drop),
    .cnt_group_drop      (cnt_group_drop),
    .cnt_list_drop       (cnt_list_drop),
    .cnt_quad_drop       (cnt_quad_drop),
    .cnt_cand_drop       (cnt_cand_drop),
    .cnt_fits            (cnt_fits),
    .drop_seen           (drop_seen),
    .crossing_number     (crossing_number),
    .load_partial        (load_partial),
    .bank_busy           (bank_busy),
    .cand_pending        (cand_pending),
    .tile_cfg_valid      (tile_cfg_valid),
    .tile_cfg_addr       (tile_cfg_addr),
    .tile_cfg_data       (tile_cfg_data)
  );

  ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_req      (ahb_req),
    .core_addr     (ahb_addr),
    .core_write    (ahb_write),
    .core_wdata    (ahb_wdata),
    .core_ack      (ahb_ack),
    .core_rdata    (ahb_rdata),
    .core_in_reset (ahb_in_reset)
  );

  // TAP
  // jtag_trst_n goes straight to the TAP, which must follow TMS from the first TCK edge after
  // TRST is released. The port is timed against TCK like TMS, so its release is checked as a
  // recovery time and needs no synchronizer.
  jtag_tap u_tap (
    .tck           (jtag_tck),
    .trst_n        (jtag_trst_n),
    .tms           (jtag_tms),
    .tdi           (jtag_tdi),
    .tdo           (jtag_tdo),
    .tdo_en        (jtag_tdo_en),
    .test_mode     (test_mode),
    .bist_req      (tap_bist_req),
    .bist_ack      (tap_bist_ack),
    .core_in_reset (tap_in_reset),
    .status_req    (tap_status_req),
    .status_ack    (tap_status_ack),
    .status_word   (tap_status)
  );

  // Tile configuration bus, one registered copy for each side
  logic          west_cfg_valid;
  logic [5:0]    west_cfg_addr;
  logic [15:0]   west_cfg_data;
  logic          east_cfg_valid;
  logic [5:0]    east_cfg_addr;
  logic [15:0]   east_cfg_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      west_cfg_valid <= 1'b0;
      west_cfg_addr  <= '0;
      west_cfg_data  <= '0;
      east_cfg_valid <= 1'b0;
      east_cfg_addr  <= '0;
      east_cfg_data  <= '0;
    end else begin
      west_cfg_valid <= tile_cfg_valid;
      west_cfg_addr  <= tile_cfg_addr;
      west_cfg_data  <= tile_cfg_data;
      east_cfg_valid <= tile_cfg_valid;
      east_cfg_addr  <= tile_cfg_addr;
      east_cfg_data  <= tile_cfg_data;
    end
  end

  // Fitter tiles
  // Seed beats go from the pipeline's seed register straight to the tile's input register.
  dtf_tile u_tile0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .seed_valid  (seed_valid[0]),
    .seed_data   (seed_data[35:0]),
    .seed_credit (seed_credit[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[47:0]),
    .cfg_valid   (west_cfg_valid),
    .cfg_addr    (west_cfg_addr),
    .cfg_data    (west_cfg_data),
    .tile_id     (3'd0),
    .scan_en     (test_shift),
    .scan_in     (tile_scan_in[7:4]),
    .scan_out    (tile_scan_out[7:4])
  );

  dtf_tile u_tile1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .seed_valid  (seed_valid[1]),
    .seed_data   (seed_data[71:36]),
    .seed_credit (seed_credit[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[95:48]),
    .cfg_valid   (west_cfg_valid),
    .cfg_addr    (west_cfg_addr),
    .cfg_data    (west_cfg_data),
    .tile_id     (3'd1),
    .scan_en     (test_shift),
    .scan_in     (tile_scan_in[11:8]),
    .scan_out    (tile_scan_out[11:8])
  );

  dtf_tile u_tile2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .seed_valid  (seed_valid[2]),
    .seed_data   (seed_data[107:72]),
    .seed_credit (seed_credit[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[143:96]),
    .cfg_valid   (west_cfg_valid),
    .cfg_addr    (west_cfg_addr),
    .cfg_data    (west_cfg_data),
    .tile_id     (3'd2),
    .scan_en     (test_shift),
    .scan_in     (tile_scan_in[15:12]),
    .scan_out    (tile_scan_out[15:12])
  );

  dtf_tile u_tile3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .seed_valid  (seed_valid[3]),
    .seed_data   (seed_data[143:108]),
    .seed_credit (seed_credit[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[191:144]),
    .cfg_valid   (west_cfg_valid),
    .cfg_addr    (west_cfg_addr),
    .cfg_data    (west_cfg_data),
    .tile_id     (3'd3),
    .scan_en     (test_shift),
    .scan_in     (tile_scan_in[19:16]),
    .scan_out    (tile_scan_out[19:16])
  );

  dtf_tile u_tile4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .seed_valid  (seed_valid[4]),
    .seed_data   (seed_data[179:144]),
    .seed_credit (seed_credit[4]),
    .res_valid   (res_valid[4]),
    .res_data    (res_data[239:192]),
    .cfg_valid   (east_cfg_valid),
    .cfg_addr    (east_cfg_addr),
    .cfg_data    (east_cfg_data),
    .tile_id     (3'd4),
    .scan_en     (test_shift),
    .scan_in     (tile_scan_in[23:20]),
    .scan_out    (tile_scan_out[23:20])
  );

  dtf_tile u_tile5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .seed_valid  (seed_valid[5]),
    .seed_data   (seed_data[215:180]),
    .seed_credit (seed_credit[5]),
    .res_valid   (res_valid[5]),
    .res_data    (res_data[287:240]),
    .cfg_valid   (east_cfg_valid),
    .cfg_addr    (east_cfg_addr),
    .cfg_data    (east_cfg_data),
    .tile_id     (3'd5),
    .scan_en     (test_shift),
    .scan_in     (tile_scan_in[27:24]),
    .scan_out    (tile_scan_out[27:24])
  );

  dtf_tile u_tile6 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .seed_valid  (seed_valid[6]),
    .seed_data   (seed_data[251:216]),
    .seed_credit (seed_credit[6]),
    .res_valid   (res_valid[6]),
    .res_data    (res_data[335:288]),
    .cfg_valid   (east_cfg_valid),
    .cfg_addr    (east_cfg_addr),
    .cfg_data    (east_cfg_data),
    .tile_id     (3'd6),
    .scan_en     (test_shift),
    .scan_in     (tile_scan_in[31:28]),
    .scan_out    (tile_scan_out[31:28])
  );

  dtf_tile u_tile7 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .seed_valid  (seed_valid[7]),
    .seed_data   (seed_data[287:252]),
    .seed_credit (seed_credit[7]),
    .res_valid   (res_valid[7]),
    .res_data    (res_data[383:336]),
    .cfg_valid   (east_cfg_valid),
    .cfg_addr    (east_cfg_addr),
    .cfg_data    (east_cfg_data),
    .tile_id     (3'd7),
    .scan_en     (test_shift),
    .scan_in     (tile_scan_in[35:32]),
    .scan_out    (tile_scan_out[35:32])
  );

endmodule
