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
  output logic [4:0]     drop_seen,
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

  // enables
  logic        take_enable;

  assign take_enable = cfg_enable & ~bist_hold & rst_n;

  // loaders
  logic [7:0]   bank_open;
  logic [3:0]   load_write;
  logic [3:0]   load_bank;
  logic [27:0]  load_addr;
  logic [255:0] load_data;
  logic [3:0]   word_taken;
  logic [3:0]   last_taken;
  logic [31:0]  stored_count;
  logic [3:0]   hit_drop;

  for (genvar k = 0; k < 4; k++) begin : g_loader
    hit_loader u_hit_loader (
      .clk          (clk),
      .rst_n        (rst_n),
      .take_enable  (take_enable),
      .hit_valid    (hit_valid[k]),
      .hit_ready    (hit_ready[k]),
      .hit_data     (hit_data[64*k +: 64]),
      .hit_last     (hit_last[k]),
      .bank_open    (bank_open[2*k +: 2]),
      .write_req    (load_write[k]),
      .write_bank   (load_bank[k]),
      .write_addr   (load_addr[7*k +: 7]),
      .write_data   (load_data[64*k +: 64]),
      .word_taken   (word_taken[k]),
      .last_taken   (last_taken[k]),
      .stored_count (stored_count[8*k +: 8]),
      .drop         (hit_drop[k])
    );
  end

  // banks and build passes
  logic        pass_start;
  logic        pass_bank;
  logic [31:0] pass_counts;
  logic        sweep_reads_done;
  logic        sweep_done;
  logic        sweep_finished;
  logic        pass_done;
  logic [1:0]  deadline_pause;
  logic [1:0]  release_bank;
  logic [1:0]  deadline_reached;
  logic [1:0]  read_done;
  logic [1:0]  link_done;
  logic [1:0]  bank_loaded;
  logic        hits_complete;

  bank_state u_bank_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_deadline     (cfg_deadline),
    .word_taken       (word_taken),
    .last_taken       (last_taken),
    .loader_bank      (load_bank),
    .stored_count     (stored_count),
    .bank_open        (bank_open),
    .pass_start       (pass_start),
    .pass_bank        (pass_bank),
    .pass_counts      (pass_counts),
    .sweep_reads_done (sweep_reads_done),
    .pass_done        (pass_done),
    .deadline_pause   (deadline_pause),
    .release_bank     (release_bank),
    .deadline_reached (deadline_reached),
    .read_done        (read_done),
    .link_done        (link_done),
    .busy             (bank_busy),
    .loaded           (bank_loaded),
    .hits_complete    (hits_complete)
  );

  // sweep
  logic [3:0]   sweep_req;
  logic [27:0]  sweep_addr;
  logic [3:0]   sweep_valid;
  logic [135:0] sweep_data;
  logic         hold;
  logic [3:0]   emit_valid;
  logic [27:0]  emit_index;
  logic [63:0]  emit_phi;
  logic [71:0]  emit_z;

  phi_sweep u_phi_sweep (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_lead   (cfg_sweep_lead),
    .start      (pass_start),
    .counts     (pass_counts),
    .reads_done (sweep_reads_done),
    .done       (sweep_done),
    .read_req   (sweep_req),
    .read_addr  (sweep_addr),
    .read_valid (sweep_valid),
    .read_data  (sweep_data),
    .hold       (hold),
    .emit_valid (emit_valid),
    .emit_index (emit_index),
    .emit_phi   (emit_phi),
    .emit_z     (emit_z)
  );

  // doublet builders 01, 12, 23
  localparam int WINDOW_LAYER [3]  = '{0, 2, 3};
  localparam int TRIGGER_LAYER [3] = '{1, 1, 2};
  // List 23 takes the first bursts of a 4x4 hit group and parks them while its follower is full
  localparam int QUEUE_DEPTH [3]   = '{8, 8, 10};

  logic [2:0]       stall;
  logic [2:0][7:0]  count_after;
  logic [2:0]       room;
  logic [2:0]       certain;
  logic             fetch_pending;
  logic [2:0]       list_write;
  logic [2:0][7:0]  list_addr;
  logic [2:0][63:0] list_data;
  logic [2:0]       list_grant;
  logic [2:0][7:0]  written_count;
  logic [2:0][6:0]  doublet_inner;
  logic [2:0][6:0]  doublet_outer;
  logic [2:0][11:0] doublet_slope;
  logic [2:0][15:0] doublet_attach;
  logic [31:0]      unused_attach;
  logic [2:0][2:0]  group_drop;
  logic [2:0][2:0]  list_drop;
  logic [2:0]       builder_idle;
  logic             middle_room;
  logic             inner_room;
  logic             outer_room;

  logic [7:0]       unused_count_after;
  logic [51:0]      unused_doublet;

  assign hold = |stall;
  assign unused_count_after = count_after[1];
  assign unused_attach = {doublet_attach[0], doublet_attach[2]};
  assign unused_doublet = {doublet_inner[0], doublet_inner[2], doublet_outer[0], doublet_outer[2],
                           doublet_slope[0], doublet_slope[2]};
  assign room = {outer_room, middle_room, inner_room};

  // The builder's write comes first on lists 01 and 23. On list 12 it comes after the
  // seed fetch, so it is certain only while no fetch is pending.
  assign certain = {outer_room, middle_room & ~fetch_pending, inner_room};

  for (genvar b = 0; b < 3; b++) begin : g_builder
    doublet_builder #(
      .TRIGGER_INNER (b != 0),
      .LINKED        (b == 1),
      .DEPTH         (QUEUE_DEPTH[b])
    ) u_doublet_builder (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .start          (pass_start),
      .parity         (pass_bank),
      .cfg_phi_win    (cfg_phi_win[16*b +: 16]),
      .cfg_zmin       (cfg_zmin[16*b +: 16]),
      .cfg_zmax       (cfg_zmax[16*b +: 16]),
      .hold           (hold),
      .stall          (stall[b]),
      .window_valid   (emit_valid[WINDOW_LAYER[b]]),
      .window_index   (emit_index[7*WINDOW_LAYER[b] +: 7]),
      .window_phi     (emit_phi[16*WINDOW_LAYER[b] +: 16]),
      .window_z       (emit_z[18*WINDOW_LAYER[b] +: 18]),
      .trigger_valid  (emit_valid[TRIGGER_LAYER[b]]),
      .trigger_index  (emit_index[7*TRIGGER_LAYER[b] +: 7]),
      .trigger_phi    (emit_phi[16*TRIGGER_LAYER[b] +: 16]),
      .trigger_z      (emit_z[18*TRIGGER_LAYER[b] +: 18]),
      .count_after    (count_after[b]),
      .attach         ({count_after[0], count_after[2]}),
      .out_room       (room[b]),
      .write_certain  (certain[b]),
      .write_req      (list_write[b]),
      .write_addr     (list_addr[b]),
      .write_data     (list_data[b]),
      .write_grant    (list_grant[b]),
      .written_count  (written_count[b]),
      .doublet_inner  (doublet_inner[b]),
      .doublet_outer  (doublet_outer[b]),
      .doublet_slope  (doublet_slope[b]),
      .doublet_attach (doublet_attach[b]),
      .group_drop     (group_drop[b]),
      .list_drop      (list_drop[b]),
      .idle           (builder_idle[b])
    );
  end

  // linker
  logic        fetch_req;
  logic        inner_req;
  logic [7:0]  inner_addr;
  logic        inner_grant;
  logic        inner_valid;
  logic [25:0] inner_data;
  logic        outer_req;
  logic [7:0]  outer_addr;
  logic        outer_grant;
  logic        outer_valid;
  logic [25:0] outer_data;
  logic        neighbor_write;
  logic [7:0]  neighbor_addr;
  logic [31:0] neighbor_in;
  logic [31:0] neighbor_out;
  logic        flag_valid;
  logic [6:0]  flag_position;
  logic [4:0]  flag_quads;
  logic        linker_idle;

  ca_linker u_ca_linker (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (pass_start),
    .parity           (pass_bank),
    .cfg_slope_tol    (cfg_slope_tol),
    .middle_valid     (list_grant[1]),
    .middle_position  (written_count[1][6:0]),
    .middle_inner     (doublet_inner[1]),
    .middle_outer     (doublet_outer[1]),
    .middle_slope     (doublet_slope[1]),
    .middle_lengths   (doublet_attach[1]),
    .middle_waiting   (list_write[1]),
    .middle_waiting_length (doublet_attach[1][7:0]),
    .middle_room      (middle_room),
    .inner_room       (inner_room),
    .outer_room       (outer_room),
    .inner_written    (written_count[0]),
    .inner_write      (list_grant[0]),
    .inner_write_data (list_data[0][25:0]),
    .inner_req        (inner_req),
    .inner_addr       (inner_addr),
    .inner_grant      (inner_grant),
    .inner_valid      (inner_valid),
    .inner_data       (inner_data),
    .outer_written    (written_count[2]),
    .outer_write      (list_grant[2]),
    .outer_write_data (list_data[2][25:0]),
    .outer_req        (outer_req),
    .outer_addr       (outer_addr),
    .outer_grant      (outer_grant),
    .outer_valid      (outer_valid),
    .outer_data       (outer_data),
    .fetch_waiting    (fetch_req),
    .neighbor_write   (neighbor_write),
    .neighbor_addr    (neighbor_addr),
    .neighbor_in      (neighbor_in),
    .neighbor_out     (neighbor_out),
    .seed_valid       (flag_valid),
    .seed_position    (flag_position),
    .seed_quads       (flag_quads),
    .idle             (linker_idle)
  );

  // a pass ends when the sweep is exhausted and every unit behind it has drained
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start || pass_done) begin
      sweep_finished <= 1'b0;
    end else if (sweep_done) begin
      sweep_finished <= 1'b1;
    end
  end

  assign pass_done = sweep_finished & ~(|emit_valid) & (&builder_idle) & linker_idle;

  // dispatch
  logic [1:0]   bitmap_loaded;
  logic [1:0]   take_bitmap;
  logic [1:0]   dispatch_ended;
  logic [11:0]  quads_dropped;
  logic [7:0]   fetch_addr;
  logic         fetch_grant;
  logic         fetch_valid;
  logic [7:0]   fetch_tag;
  logic [31:0]  fetch_inner;
  logic [31:0]  fetch_outer;
  logic [13:0]  fetch_middle;
  logic [3:0]   dispatch_req;
  logic [27:0]  dispatch_addr;
  logic [3:0]   dispatch_bank;
  logic [11:0]  dispatch_tile;
  logic [135:0] dispatch_data;
  logic         fits_valid;
  logic         fits_parity;
  logic [4:0]   fits_count;

  seed_dispatch u_seed_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .bank_loaded      (bank_loaded),
    .read_done        (read_done),
    .link_done        (link_done),
    .deadline_reached (deadline_reached),
    .bitmap_loaded    (bitmap_loaded),
    .take_bitmap      (take_bitmap),
    .deadline_pause   (deadline_pause),
    .release_bank     (release_bank),
    .dispatch_ended   (dispatch_ended),
    .quads_dropped    (quads_dropped),
    .flag_valid       (flag_valid),
    .flag_parity      (pass_bank),
    .flag_position    (flag_position),
    .flag_quads       (flag_quads),
    .fetch_req        (fetch_req),
    .fetch_pending    (fetch_pending),
    .fetch_addr       (fetch_addr),
    .fetch_grant      (fetch_grant),
    .fetch_valid      (fetch_valid),
    .fetch_tag        (fetch_tag),
    .fetch_inner      (fetch_inner),
    .fetch_outer      (fetch_outer),
    .fetch_middle     (fetch_middle),
    .read_req         (dispatch_req),
    .read_addr        (dispatch_addr),
    .read_bank        (dispatch_bank),
    .read_tile        (dispatch_tile),
    .hit_data         (dispatch_data),
    .seed_credit      (seed_credit),
    .seed_valid       (seed_valid),
    .seed_data        (seed_data),
    .fits_valid       (fits_valid),
    .fits_parity      (fits_parity),
    .fits_count       (fits_count)
  );

  // hit tables: sweep, dispatch and loader never meet on one table
  logic [7:0][2:0]  table_grant;
  logic [7:0][2:0]  table_issued;
  logic [7:0][2:0]  table_issued_tag;
  logic [7:0][2:0]  table_rvalid;
  logic [7:0][33:0] table_rdata;

  // A loader writes one bank of its layer at a time, so both banks share its write data. The
  // register takes the stream's data in every cycle, since the SRAM's write enable a cycle later
  // qualifies it, and an enable here would put the stream's valid on 64 loads behind the port.
  logic [3:0][63:0] table_write_data;

  for (genvar k = 0; k < 4; k++) begin : g_table_write
    always_ff @(posedge clk) begin
      table_write_data[k] <= load_data[64*k +: 64];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_hit_table
    localparam int LAYER = i / 2;
    localparam bit BANK  = 1'(i % 2);

    logic [2:0]  request;
    logic [2:0]  unused_tag;
    logic [63:0] unused_write_data;

    assign request[0] = sweep_req[LAYER] & (pass_bank == BANK);
    assign request[1] = dispatch_req[LAYER] & (dispatch_bank[LAYER] == BANK);
    assign request[2] = load_write[LAYER] & (load_bank[LAYER] == BANK);

    sram_port #(
      .REQUESTERS  (3),
      .ADDR_WIDTH  (7),
      .DATA_WIDTH  (64),
      .WRITE_WIDTH (0),
      .KEEP_WIDTH  (34),
      .TAG_WIDTH   (3)
    ) u_port (
      .clk         (clk),
      .rst_n       (rst_n),
      .req         (request),
      .write       (3'b100),
      .addr        ({load_addr[7*LAYER +: 7], dispatch_addr[7*LAYER +: 7], sweep_addr[7*LAYER +: 7]}),
      .wdata       ({load_data[64*LAYER +: 64], 128'd0}),
      .tag         ({3'd0, dispatch_tile[3*LAYER +: 3], 3'd0}),
      .grant       (table_grant[i]),
      .sram_ce     (ht_ce[i]),
      .sram_we     (ht_we[i]),
      .sram_addr   (ht_addr[7*i +: 7]),
      .sram_wd     (unused_write_data),
      .sram_rd     (ht_rd[64*i +: 64]),
      .issued_read (table_issued[i]),
      .issued_tag  (table_issued_tag[i]),
      .rvalid      (table_rvalid[i]),
      .rtag        (unused_tag),
      .rdata       (table_rdata[i])
    );

    assign ht_wd[64*i +: 64] = table_write_data[LAYER];
  end

  for (genvar k = 0; k < 4; k++) begin : g_layer_data
    assign sweep_valid[k]          = table_rvalid[2*k][0] | table_rvalid[2*k+1][0];
    assign sweep_data[34*k +: 34]  = pass_bank ? table_rdata[2*k+1] : table_rdata[2*k];
    assign dispatch_data[34*k +: 34] = table_rvalid[2*k+1][1] ? table_rdata[2*k+1] : table_rdata[2*k];
  end

  // doublet lists: builder writes first on 01 and 23, the dispatch read first on 12
  logic [2:0][1:0] list_port_grant;
  logic [2:0][1:0] list_rvalid;
  logic [25:0]     list01_rdata;
  logic [13:0]     list12_rdata;
  logic [25:0]     list23_rdata;
  logic            fetch_lists;
  logic [1:0]      unused_list01_issued;
  logic            unused_list01_issued_tag;
  logic            unused_list01_tag;
  logic [1:0]      unused_list12_issued;
  logic [7:0]      unused_list12_issued_tag;
  logic [1:0]      unused_list23_issued;
  logic            unused_list23_issued_tag;
  logic            unused_list23_tag;

  assign fetch_lists = fetch_req & fetch_grant;

  sram_port #(
    .REQUESTERS  (2),
    .ADDR_WIDTH  (8),
    .DATA_WIDTH  (64),
    .WRITE_WIDTH (38),
    .KEEP_WIDTH  (26),
    .TAG_WIDTH   (1)
  ) u_list01_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         ({inner_req, list_write[0]}),
    .write       (2'b01),
    .addr        ({inner_addr, list_addr[0]}),
    .wdata       ({64'd0, list_data[0]}),
    .tag         (2'b00),
    .grant       (list_port_grant[0]),
    .sram_ce     (dl_ce[0]),
    .sram_we     (dl_we[0]),
    .sram_addr   (dl_addr[7:0]),
    .sram_wd     (dl_wd[63:0]),
    .sram_rd     (dl_rd[63:0]),
    .issued_read (unused_list01_issued),
    .issued_tag  (unused_list01_issued_tag),
    .rvalid      (list_rvalid[0]),
    .rtag        (unused_list01_tag),
    .rdata       (list01_rdata)
  );

  sram_port #(
    .REQUESTERS  (2),
    .ADDR_WIDTH  (8),
    .DATA_WIDTH  (64),
    .WRITE_WIDTH (38),
    .KEEP_WIDTH  (14),
    .TAG_WIDTH   (8)
  ) u_list12_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         ({list_write[1], fetch_lists}),
    .write       (2'b10),
    .addr        ({list_addr[1], fetch_addr}),
    .wdata       ({list_data[1], 64'd0}),
    .tag         ({8'd0, fetch_addr}),
    .grant       (list_port_grant[1]),
    .sram_ce     (dl_ce[1]),
    .sram_we     (dl_we[1]),
    .sram_addr   (dl_addr[15:8]),
    .sram_wd     (dl_wd[127:64]),
    .sram_rd     (dl_rd[127:64]),
    .issued_read (unused_list12_issued),
    .issued_tag  (unused_list12_issued_tag),
    .rvalid      (list_rvalid[1]),
    .rtag        (fetch_tag),
    .rdata       (list12_rdata)
  );

  sram_port #(
    .REQUESTERS  (2),
    .ADDR_WIDTH  (8),
    .DATA_WIDTH  (64),
    .WRITE_WIDTH (38),
    .KEEP_WIDTH  (26),
    .TAG_WIDTH   (1)
  ) u_list23_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         ({outer_req, list_write[2]}),
    .write       (2'b01),
    .addr        ({outer_addr, list_addr[2]}),
    .wdata       ({64'd0, list_data[2]}),
    .tag         (2'b00),
    .grant       (list_port_grant[2]),
    .sram_ce     (dl_ce[2]),
    .sram_we     (dl_we[2]),
    .sram_addr   (dl_addr[23:16]),
    .sram_wd     (dl_wd[191:128]),
    .sram_rd     (dl_rd[191:128]),
    .issued_read (unused_list23_issued),
    .issued_tag  (unused_list23_issued_tag),
    .rvalid      (list_rvalid[2]),
    .rtag        (unused_list23_tag),
    .rdata       (list23_rdata)
  );

  assign list_grant[0] = list_port_grant[0][0];
  assign list_grant[1] = list_port_grant[1][1];
  assign list_grant[2] = list_port_grant[2][0];
  assign inner_grant   = list_port_grant[0][1];
  assign outer_grant   = list_port_grant[2][1];
  assign inner_valid   = list_rvalid[0][1];
  assign outer_valid   = list_rvalid[2][1];
  assign inner_data    = list01_rdata;
  assign outer_data    = list23_rdata;
  assign fetch_valid   = list_rvalid[1][0];
  assign fetch_middle  = list12_rdata;

  // neighbor lists: the linker writes first
  logic [1:0][1:0] neighbor_grant;

  logic [1:0][31:0] neighbor_word;

  for (genvar n = 0; n < 2; n++) begin : g_neighbor_list
    logic [1:0] unused_issued;
    logic       unused_issued_tag;
    logic [1:0] unused_rvalid;
    logic       unused_tag;

    sram_port #(
      .REQUESTERS (2),
      .ADDR_WIDTH (8),
      .DATA_WIDTH (32),
      .KEEP_WIDTH (32),
      .TAG_WIDTH  (1)
    ) u_port (
      .clk         (clk),
      .rst_n       (rst_n),
      .req         ({fetch_req, neighbor_write}),
      .write       (2'b01),
      .addr        ({fetch_addr, neighbor_addr}),
      .wdata       ({32'd0, (n == 0) ? neighbor_in : neighbor_out}),
      .tag         (2'b00),
      .grant       (neighbor_grant[n]),
      .sram_ce     (nl_ce[n]),
      .sram_we     (nl_we[n]),
      .sram_addr   (nl_addr[8*n +: 8]),
      .sram_wd     (nl_wd[32*n +: 32]),
      .sram_rd     (nl_rd[32*n +: 32]),
      .issued_read (unused_issued),
      .issued_tag  (unused_issued_tag),
      .rvalid      (unused_rvalid),
      .rtag        (unused_tag),
      .rdata       (neighbor_word[n])
    );
  end

  assign fetch_grant = neighbor_grant[0][1];
  assign fetch_inner = neighbor_word[0];
  assign fetch_outer = neighbor_word[1];

  // strip bitmap, check, grids and candidates
  logic          strip_drop;
  logic          strip_complete;
  logic [1:0]    bitmap_held;
  logic          strip_loading;
  logic [2047:0] bitmap;
  logic [1:0]    release_crossing;

  strip_loader u_strip_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .take_enable    (take_enable),
    .strip_valid    (strip_valid),
    .strip_ready    (strip_ready),
    .strip_data     (strip_data),
    .strip_last     (strip_last),
    .take_bitmap    (take_bitmap),
    .release_bitmap (release_crossing),
    .loaded         (bitmap_loaded),
    .held           (bitmap_held),
    .loading        (strip_loading),
    .strip_complete (strip_complete),
    .drop           (strip_drop),
    .bitmap         (bitmap)
  );

  logic [3:0]   checked_valid;
  logic [3:0]   checked_parity;
  logic [3:0]   checked_grid;
  logic [19:0]  checked_cell;
  logic [11:0]  checked_weight;
  logic [3:0]   checked_candidate;
  logic [387:0] checked_entry;

  strip_check u_strip_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .cfg_chi2_max  (cfg_chi2_max),
    .cfg_kappa_max (cfg_kappa_max),
    .cfg_strip_max (cfg_strip_max),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .bitmap        (bitmap),
    .out_valid     (checked_valid),
    .out_parity    (checked_parity),
    .out_grid      (checked_grid),
    .out_cell      (checked_cell),
    .out_weight    (checked_weight),
    .out_candidate (checked_candidate),
    .out_entry     (checked_entry)
  );

  logic        grid_parity;
  logic [4:0]  grid_cell;
  logic [17:0] grid_value;

  isolation u_isolation (
    .clk         (clk),
    .rst_n       (rst_n),
    .add_valid   (checked_valid & checked_grid),
    .add_parity  (checked_parity),
    .add_cell    (checked_cell),
    .add_weight  (checked_weight),
    .clear       (release_crossing),
    .read_parity (grid_parity),
    .read_cell   (grid_cell),
    .read_value  (grid_value)
  );

  logic [2:0] results_step;
  logic [2:0] cand_drop_step;

  cand_out u_cand_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .cfg_iso_max      (cfg_iso_max),
    .fits_valid       (fits_valid),
    .fits_parity      (fits_parity),
    .fits_count       (fits_count),
    .dispatch_ended   (dispatch_ended),
    .in_valid         (checked_valid),
    .in_parity        (checked_parity),
    .in_candidate     (checked_candidate),
    .in_entry         (checked_entry),
    .read_parity      (grid_parity),
    .read_cell        (grid_cell),
    .read_value       (grid_value),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_data        (cand_data),
    .release_crossing (release_crossing),
    .results_step     (results_step),
    .drop_step        (cand_drop_step),
    .pending          (cand_pending)
  );

  // Drop steps seen, for the sticky DROPPED flag of STATUS
  // One register by each group of sources ORs every bit of the group's step amounts, so that the
  // flag in the register block follows any step by exactly two cycles. Bit 0 takes the four hit
  // loaders, bit 1 the strip loader, bit 2 the three doublet builders' group and list drops,
  // bit 3 the dispatch's dropped quadruplets, bit 4 the candidate buffer's drops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= '0;
    end else begin
      drop_seen[0] <= |hit_drop;
      drop_seen[1] <= strip_drop;
      drop_seen[2] <= |{group_drop, list_drop};
      drop_seen[3] <= |quads_dropped;
      drop_seen[4] <= |cand_drop_step;
    end
  end

  // counters
  for (genvar k = 0; k < 4; k++) begin : g_hit_drop
    sat_counter u_counter (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (cnt_clear[k]),
      .step  (hit_drop[k]),
      .count (cnt_hit_drop[16*k +: 16])
    );
  end

  sat_counter u_strip_drop (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cnt_clear[4]),
    .step  (strip_drop),
    .count (cnt_strip_drop)
  );

  sat_counter #(
    .STEP_WIDTH (4)
  ) u_group_drop (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cnt_clear[5]),
    .step  (4'(group_drop[0]) + 4'(group_drop[1]) + 4'(group_drop[2])),
    .count (cnt_group_drop)
  );

  sat_counter #(
    .STEP_WIDTH (4)
  ) u_list_drop (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cnt_clear[6]),
    .step  (4'(list_drop[0]) + 4'(list_drop[1]) + 4'(list_drop[2])),
    .count (cnt_list_drop)
  );

  sat_counter #(
    .STEP_WIDTH (12)
  ) u_quad_drop (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cnt_clear[7]),
    .step  (quads_dropped),
    .count (cnt_quad_drop)
  );

  sat_counter #(
    .STEP_WIDTH (3)
  ) u_cand_drop (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cnt_clear[8]),
    .step  (cand_drop_step),
    .count (cnt_cand_drop)
  );

  sat_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (3),
    .SATURATE   (1'b0)
  ) u_fits (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cnt_clear[9]),
    .step  (results_step),
    .count (cnt_fits)
  );

  // crossing count and status
  logic [2:0] hits_done;
  logic [2:0] strip_done;
  logic       crossing_loaded;
  logic       transfer;

  assign crossing_loaded = (hits_done != crossing_number[2:0]) & (strip_done != crossing_number[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits_done       <= '0;
      strip_done      <= '0;
      crossing_number <= '0;
    end else begin
      hits_done       <= hits_done + 3'(hits_complete);
      strip_done      <= strip_done + 3'(strip_complete);
      crossing_number <= crossing_number + 15'(crossing_loaded);
    end
  end

  assign load_partial = (bank_busy[0] & ~bank_loaded[0]) | (bank_busy[1] & ~bank_loaded[1])
                      | strip_loading | (hits_done != strip_done);

  // a word taken in this cycle already makes the engine busy for a BIST start
  assign transfer = |(hit_valid & hit_ready) | (strip_valid & strip_ready);
  assign idle     = ~(|bank_busy) & ~(|bitmap_held) & ~transfer;

  // every dispatch hit read leaves the seed register three cycles later
  for (genvar i = 0; i < 8; i++) begin : g_read_check
    for (genvar k = 0; k < 8; k++) begin : g_tile
      assert property (@(posedge clk) disable iff (!rst_n)
        $past(table_issued[i][1] && table_issued_tag[i] == 3'(k), 3)
        |-> (seed_valid[k] && seed_data[36*k + 34 +: 2] == 2'b01
             && seed_data[36*k +: 34] == $past(ht_rd[64*i +: 34], 2)));
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(g_hit_table[i].request));

    assert property (@(posedge clk) disable iff (!rst_n)
      table_grant[i] == g_hit_table[i].request);
  end

  // both neighbor lists are written and read in the same cycles
  assert property (@(posedge clk) disable iff (!rst_n)
    neighbor_grant[0] == neighbor_grant[1]);

endmodule
